# Leafhopper-EFEC

Leafhopper-EFEC (block `efec`) is the enhanced-FEC error analyzer of an OTU2/OTU3 transport tester ASIC. It
takes a frame-aligned OTU3, OTU2 or OTU2e line as 320-bit words, one word per cycle, decodes the concatenated
inner BCH(2047,1952) and outer RS(1023,1007) codes of the enhanced FEC, counts and logs what each code
corrected, rebuilds both codes' redundancy, adds errors at a programmed rate and hands every word to the
transmit neighbor exactly 512 cycles after it arrived. It is one flat block on IHP SG13G2 with twelve SRAM
macros, timed at 134.43 MHz at the slow corner (1.08 V, 125 C) in three modes (`otu3`, `otu2`, `shift`).

![layout](doc/layout.png)

## Status

The block is **not signed off**. The whole RTL, its testbench, the reference model, the constraints and the
flow exist at full size, and the layout routes with no router violation. The figures below come from the
layout of commit `f21053f` (RTL frozen at `ea4200e`, with comment-only changes since), built by `make final
BUILD=build/efec2` and judged by `signoff run` in groups (`runs/006-signoff.rst`), because the whole run at
once ran out of memory on this machine. The only whole-run verdict is therefore none: the groups give
SIGNOFF FAIL, and no run has given SIGNOFF PASS. What is open, with its figure and cause, is listed in
`signoff/pending` and below.

Closed: function of both codes against the model and the testbench (eleven runs, throughput 1.0 words a
cycle), equivalence of the synthesized netlist with the RTL and of the final netlist after the ECO with the
synthesized one, scan shift through all sixteen chains on
the routed netlist, clock-domain crossings, structure, placement, routing, antennas and the power grid.

Open: the block is more than twice the planned size (244,870 cells against about 115,000, and
`CHIEN_POSITIONS` is 40, below the range of 96 to 320, because the decoders' fixed part overran); the
outline is 9.49 mm2 against about 5.9 mm2; the clock tree's insertion delay reaches 3.73 ns (otu3) and 3.84 ns (otu2) against 3.0 ns, and its skew 0.621 ns against 0.6 ns; sign-off slack misses
by 2 ps of setup and 5 ps of hold in the functional modes and by 3.9 ns of hold in shift, where the flow did
not repair hold; 59 ports lack a buffer; the RTL comparison differs on the injector's clock-gated registers;
gate-level simulation, mutants, the goals and the record were not judged because of memory. A scripted ECO
(`flow/eco.tcl`) for the slack and port items is written and run, but not yet judged by sign-off. Every open
item stands in `signoff/pending` with its figure.

RTL freeze: the RTL was frozen at `ea4200e` for the layout; the changes since (`1240831`) are comments, table
constants that no logic reads, and the Chien segment rule for other values of P. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Figures from the layout of `f21053f` and its sign-off groups (`runs/006-signoff.rst`), unless noted.

| target | limit | measured | met |
|---|---|---|---|
| clock, slow corner, otu3 (setup) | 7.4388 ns, 3% uncertainty, 5% OCV | WNS -0.0024 ns, one end of 56,207 | no |
| hold, otu3 and otu2, fast corner | 0 ns, 50 ps uncertainty | WNS -0.0052 ns, one end | no |
| shift mode, hold and recovery | 0 ns | hold -3.89 ns (384 ends), recovery -2.23 ns | no |
| otu2 setup, every corner | 28.84 ns | met | yes |
| insertion delay, both functional modes | at most 3.0 ns | 3.725 ns otu3, 3.838 ns otu2 at the slow corner; 1.573 ns at the fast corner (`scripts/clock_report.tcl` on the sign-off parasitics) | no |
| skew over every register and SRAM clock pin | at most 0.6 ns | 0.621 ns at the slow corner in both modes, 0.249 ns at the fast corner | no |
| through latency | fixed, at most 530 cycles | 512 cycles in otu3 and otu2 (testbench) | yes |
| throughput | `bench_words_per_cycle` at least 1.0 | 1.0 | yes |
| static IR drop per rail | at most 3% | 0.09% VDD, 0.07% VSS (typical corner, fed over every TopMetal1 strap) | yes, see note |
| router violations, unrouted nets | 0 | 0, 0 | yes |
| antennas, placement, power grid, macros | clean | clean | yes |
| DRC and LVS | clean | not judged: the deck run had not finished when this landed | open |
| layers | Metal1 to TopMetal1 | signal routing Metal2 to Metal5, supply pins on TopMetal1 | yes |
| cells | about 115,000 (plan), 150,000 that this machine signs off | 244,860 synthesized, `CHIEN_POSITIONS` = 40 | no |
| starting utilization | 58% | 59.0% outside the macros after placement | yes |
| outline | about 5.9 mm2, 1.3:1 | 3503 x 2710 um, 9.49 mm2, 1.29:1 | no |
| pin sides | line west, transmit east, ring, scan and mode north | as required (CI floorplan check) | yes |
| scan | 16 chains | 16 chains of 1,737 flops, shift simulation passes on the routed netlist | yes |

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
