# Leafhopper-EFEC

Leafhopper-EFEC (block `efec`) is the enhanced-FEC error analyzer of an OTU2/OTU3 transport tester ASIC. It
takes a frame-aligned OTU3, OTU2 or OTU2e line as 320-bit words, one word per cycle, decodes the concatenated
inner BCH(2047,1952) and outer RS(1023,1007) codes of the enhanced FEC, counts and logs what each code
corrected, rebuilds both codes' redundancy, adds errors at a programmed rate and hands every word to the
transmit neighbor exactly 512 cycles after it arrived. It is one flat block on IHP SG13G2 with twelve SRAM
macros, timed at 134.43 MHz at the slow corner (1.08 V, 125 C) in three modes (`otu3`, `otu2`, `shift`).

![layout](doc/layout.png)

## Status

The block is **not signed off**: no `signoff run` has given SIGNOFF PASS.

The layout under `build/efec` is built by the flow of `27f3221` from the RTL of `a93d744`
(`runs/008-scan-inputs-and-capture-lead.rst`). By the flow's own timing (extracted wires read back, slow
corner, `otu3`) it meets setup (worst 0.00 ns) and hold (+0.04 ns) after the ECO, with no router
violation and no unrouted net. Sign-off of this layout had not finished when this commit was made. Passed
so far, by `signoff run --only` in groups: size, structure, equiv, crossings, placement (285,579 cells,
66.6%), macros, grid, antenna, power (448 mW) and static IR drop (0.119% on `VDD`, 0.102% on `VSS`). Still
running or not started: the rtl comparison, the timing group (slack in every mode, clocks, electrical,
constraints), the routing check and the decks (DRC, LVS). The equivalence checker proves this layout's
synthesized netlist equal to the RTL and its final netlist equal to that, and the scan shift simulation
passes on its final netlist. The tables below say which layout each figure is of. Continuous integration
(`.ci/run`) was not run end to end on these commits; it last passed on the landing before them.

The last layout judged by `signoff run` is that of the flow of `7d4269b` from the RTL frozen at `ea4200e`
(`runs/007-clock-tree.rst`), judged in groups, each with its own output folder, because a whole run at
once runs out of memory on this machine. Closed there: function against the model and the testbench (eleven
runs, 1.0 words a cycle), coverage, equivalence (the final netlist with the synthesized one, and by the
equivalence checker the synthesized netlist with the RTL), structure, clock-domain crossings, size against
the locked ceiling, placement, macros, the power grid, antennas, routing, DRC and LVS, power, static IR
drop, electrical limits, parasitics and corners, constraints, exceptions and clocks, hold in `otu3` and
`otu2` at every corner, the scan shift simulation through all sixteen chains of the final netlist, and the
clock insertion delay (2.916 ns against 3.0 ns). Lock, design, bench and coverage pass again on the RTL of
`a93d744`.

Open (`signoff/pending` holds each with its figure from the last sign-off):
- setup at the slow corner in `otu3`: -0.102 ns at 18 ends on the layout of `7d4269b`; the layout of
  `27f3221` meets it by the flow's own timing, whose slow corner read about 0.06 ns better than sign-off's;
- shift-mode hold at the 340 data pins that the functional inputs reach (-2.41 ns on the layout of
  `7d4269b`): the RTL of `a93d744` holds those inputs at 0 while `scan_en` is high, which leaves them no
  timed path in shift mode; not yet confirmed by sign-off;
- clock insertion and skew on the layout of `27f3221`, by the flow's own extraction: 3.282 ns and 1.178 ns
  at the slow corner against 3.0 and 0.6 ns (0.714 ns skew at sign-off on the layout of `7d4269b`). The
  key equation's clock gate drives registers over half the die and comes latest; the store macros lead
  for their read path and come earliest;
- the RTL comparison differed on the error injector's 324 registers, which the equivalence checker proves
  equal; the module is now listed under `[[retimed]]` with that reason, not yet judged;
- not judged: mutants (their bench compile held 42 GB of the machine's 47 in one process and was stopped)
  and gate-level simulation (about 34 GB for each netlist), the whole-run goals and record;
- size: 245,763 cells against the plan's 115,000 (`CHIEN_POSITIONS` = 40), and an outline of 9.52 mm2
  against about 5.9 mm2 (design review C1 and C9).

RTL freeze: the RTL was frozen at `ea4200e`. Since then `1240831` changed comments, table constants that no
logic reads and the Chien segment rule for other values of P, and `a93d744` holds the line and ring
inputs at 0 while shifting, for sign-off's shift-mode hold report (specification, section RTL freeze).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of the layout of `27f3221` (`build/efec`), by the flow's own timing and by
`scripts/clock_report.tcl` on the flow's extraction at the slow corner in `otu3` alone (a quick look, which
the script itself gives no verdict on):

| target | limit | measured (flow) | met |
|---|---|---|---|
| setup, slow corner, otu3 | 7.4388 ns, 3% uncertainty, 5% OCV | WNS 0.00 ns, TNS 0.00 ns | by the flow |
| hold, otu3, after the ECO | 0 ns | +0.04 ns | by the flow |
| insertion delay | at most 3.0 ns | 3.282 ns (slow, otu3) | no |
| skew over every register and SRAM clock pin | at most 0.6 ns | 1.178 ns (slow, otu3) | no |
| router violations, unrouted nets | 0 | 0, 0 | yes |
| cells | about 115,000 (plan) | 245,763 synthesized | no |

Sign-off figures of the layout of `7d4269b` (RTL `ea4200e`), from `signoff run` in groups and from
`scripts/clock_report.tcl` on sign-off's parasitics (`runs/007-clock-tree.rst`):

| target | limit | measured | met |
|---|---|---|---|
| setup, slow corner, otu3 | 7.4388 ns, 3% uncertainty, 5% OCV | WNS -0.102 ns, TNS -0.381 ns, 18 of 56,228 ends | no |
| setup, otu2 and other corners | as above | met (otu2 slow +2.26 ns, otu3 typical +2.72 ns) | yes |
| hold, otu3 and otu2, every corner | 0 ns, 50 ps uncertainty | met, worst +0.021 ns (fast) | yes |
| shift mode | 0 ns | setup met; hold -2.41 ns at 340 functional data pins of scan flops, unread while shifting | no |
| insertion delay, both functional modes | at most 3.0 ns | 2.916 ns otu3, 2.904 ns otu2 (slow); 1.981 (typical); 1.430 (fast) | yes |
| skew over every register and SRAM clock pin | at most 0.6 ns | 0.714 ns (slow), 0.549 ns (typical), 0.446 ns (fast) | no |
| through latency | fixed, at most 530 cycles | 512 cycles in otu3 and otu2 (testbench) | yes |
| throughput | `bench_words_per_cycle` at least 1.0 | 1.0 | yes |
| static IR drop per rail | at most 3% | 0.106% VDD, 0.099% VSS at 446 mW (typical corner, fed at the 1,782 and 1,794 TopMetal2 crossings of the assumed chip grid) | yes |
| DRC and LVS | clean | clean (the kit's deck without its extra rules, as a release run of this size; density not checked) | yes |
| router violations, unrouted nets | 0 | 0, 0 (flow); sign-off routing check: clean | yes |
| antennas, placement, power grid, macros, electrical | clean | clean | yes |
| layers | Metal1 to TopMetal1 | signal routing Metal2 to Metal5, supply pins on TopMetal1 | yes |
| cells | about 115,000 (plan) | 244,860 synthesized, `CHIEN_POSITIONS` = 40 | no |
| outline | about 5.9 mm2, 1.3:1 | 3503 x 2710 um, 9.49 mm2, 1.29:1 | no |
| scan | 16 chains | 16 chains of 1,737 flops, shift simulation passes on the final netlist | yes |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, the
simulator, the equivalence checker), Verilator, OpenROAD and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`,
the OpenROAD flow platform files under `$FLOW_HOME`, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and the eleven testbench runs, model tests, four-state runs, the flow at full size to the final views with its floorplan and route checks, early sign-off of the placed design, equivalence of the synthesized netlist with the RTL and of the final netlist with the synthesized one, and the scan shift simulation. Mutants are left out: their bench compile ran out of memory on this machine beside other work, and no run has given them a verdict |
| `make route` | synthesis, floorplan, placement, clock tree and routing, each stage saving its database under `build/efec/` |
| `make final` | fill, GDS, LEF, netlist and SPEF |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/efec.toml`, the scan shift simulation, equivalence and the clock latency report |
| `make model-test`, `make unit-test`, `make sim-clocking` | the model's tests, the unit benches and the clock and reset simulations |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`); every result is
rebuilt from committed files, and a stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification (function, units, latency, clocks, resets, scan, floorplan, power).
- `doc/codes.rst`: line format, both codes, their layout and the decode timeline.
- `doc/interface.rst`: ports, the register ring protocol and the register map.
- `doc/integration.rst`: views, pins, clocks and procedures for chip integration.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.
