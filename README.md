# Leafhopper-EFEC

Leafhopper-EFEC (block `efec`) is the enhanced-FEC error analyzer of an OTU2/OTU3 transport tester ASIC. It
takes a frame-aligned OTU3, OTU2 or OTU2e line as 320-bit words, one word per cycle, decodes the concatenated
inner BCH(2047,1952) and outer RS(1023,1007) codes of the enhanced FEC, counts and logs what each code
corrected, rebuilds both codes' redundancy, adds errors at a programmed rate and hands every word to the
transmit neighbor exactly 512 cycles after it arrived. It is one flat block on IHP SG13G2 with twelve SRAM
macros, timed at 134.43 MHz at the slow corner (1.08 V, 125 C) in three modes (`otu3`, `otu2`, `shift`).

![layout](doc/layout.png)

## Status

The present layout is the one that the flow builds from the RTL of `505e072` (`build/efec`,
`runs/018-chien-extraction-fold-engines-and-store-pin-buffers.rst`). That RTL mends two faults, each found
by a testbench run that fails on the RTL before it: the inner Chien bank stopped while it took the roots of
one evaluation out two a segment each cycle, so at the promised load it fell behind and discarded
codewords (run `workload` with a multiframe of clustered load at the built P = 40, and the clustered phase
of `capacity` at P = 40, 96 and 320); and at P = 320 the fold could not carry lists whose corrections all
fall into sets of one parity, since each set bus had one fold engine (the one-parity phase of `capacity`,
`make bench-positions`). The bank now places every root of an evaluation in its list at once, and above
P = 160 each set bus has two fold engines. The placement keeps the repair buffers of the store macros'
pins inside the pins' fences, without which the first layout of this RTL missed setup by 1.20 ns after
the ECO at a store read.

The block is **signed off**: `signoff run signoff/efec.toml --record` gave **SIGNOFF PASS** at `d024223` (29
checks passed; frozen, rebuilt, levels, faults and record not applicable; the record written to
`runs/signoff.csv`), in every mode (`otu3`, `otu2`, `shift`) at every corner, on this layout. The run took
129 minutes at `-j 12` beside continuous integration. The commits after `d024223` change documents, run
records, the cases that the schedule model reports and the project's own outline row in `signoff/pending`
(Open), nothing that the layout or the testbench reads, and sign-off's lock and design checks pass at the
last of them. `signoff/pending` holds no row of sign-off's own checks. The layouts before it
were signed off at `6341382` (RTL of `6cb80ae`, `runs/017`), `87c07d2` (`runs/016`), `4c771d2` and `c002b7d`
(`runs/014`, `runs/015`), and `efd4e79`, `c889c02` and `b35fab9` (`runs/011` to `runs/013`). The figures
below are of this layout, from the whole run at `d024223`, unless a row says otherwise.

The clock report (`scripts/clock_report.tcl` on sign-off's parasitics of this layout) meets the limits of
3.0 ns of insertion delay and 0.6 ns of skew in both functional modes at every corner: 2.866 ns and
0.581 ns at the slow corner in `otu3`. Its figures, with the registers' mean arrival from which the port
budgets count, are in the integration notes (section Clocks). The flow's route check (`make check-route`)
passes on this layout: 0 router violations and 0 unrouted nets on the final database, setup +0.05 ns and
hold +0.06 ns by the flow's own extraction. The nine Liberty timing views are built by `make views`.

Continuous integration (`.ci/run`, `make ci`) passed end to end at `d024223` from a clean checkout with no
HOME in 55 minutes, beside the whole sign-off run: bench (twelve runs) and coverage, the same runs with the
internal checks, `capacity` with the block built at P = 40, 96 and 320, the model's tests, the four-state
runs with the reset release run, the flow with its floorplan and route checks, the nine timing views, the
injector check on both netlists, equivalence of the synthesized netlist with the RTL (3.9 minutes) and of
the final netlist with the synthesized one (0.2 minutes), gate-level simulation of both netlists (24 of
24), the scan shift simulation through all sixteen chains, and the clock switch run on the final
netlist. Its flow built a final DEF and netlist byte for byte equal to those of `build/efec`. It passed
again at `165d499`, which adds the outline row to `signoff/pending`, in 52 minutes on its own, with the
route check at setup +0.05 ns and hold +0.06 ns by the flow's extraction (runs table, row 42).

A whole sign-off run needs about 97 GB of memory and swap together (the mutant bench's compile alone takes
about 43 GB in one compiler process), so it runs with swap files under `/var/cache`, which are no part of
the repository.

What the sign-off run leaves out, as its notes say: the DRC deck runs without the kit's extra rules (as
sign-off runs it above 10,000 cells) and density is not checked; the SRAM macros are the kit's black boxes
in DRC and LVS; 5,474 of the RTL comparison's 91,962 compare points rest on 20,000 random cycles;
and glitch power is not in the power figure. The comparison pairs the error injector's `hit` registers by
their function, not their names (`[[retimed]]`): its RTL reader flattens that unpacked array with slot 0 at
the top, while synthesis names each flop by its slot, so a pairing by name crosses slots. The project's
own check, `make injector-check` (`scripts/injector_next_state.py`), compares every injector register of
both netlists with the RTL from every state with the slots paired as synthesis names them: 0 of 546
differ.

Open (`signoff/pending` lists the outline, under a key of the project's own that sign-off does not judge):
- mutant survivors: sign-off's mutant check catches 28 of 30 and 15 of 20 on this RTL, above its bars, with
  one more proved equivalent, and seven survive. Three lie in logic that the built P = 40 never reaches,
  so the twelve runs at P = 40 cannot catch them: the fold's answer pointer bit 1 stuck at 0 (7), which
  matters only with more than two lists waiting, which the fold allows only above P = 140; and two in the
  Chien bank's list of a second locator that starts in the evaluation where the first one ends (93, 100),
  which happens only where a group is smaller than P (the equivalent one, 101, is in the same path). With
  the block built at P = 320, 93 and 100 fail both the inner unit test and `capacity` (wrong output
  words), while 7 passes `capacity` there too, since no list in it is refused. The
  other four are not analysed to the end: `merge_pos` never reset (24), the inner syndrome unit's restart
  condition stuck at 1 (90), the core side's synchronized request inverted at the address capture (105),
  and the outer syndrome unit's `parity_on_bank[1]` stuck at 0 in the fold's hold (109). No test was added
  for them in this round;
- the fold's four slots and an engine on each set bus (two on each above P = 160) are built at every P,
  about 7,000 cells at P = 40, where a single engine would serve;
- the outer records' lifetimes are exact to the cycle, and a record that expired early would show only as
  a missed correction, which `outer` checks at the longest-lived record alone;
- the run `burst` with the block built at P = 320 fails on counter 8 (265 log entries dropped against 0),
  since it expects the log load of P = 40; it is not one of the project's runs;
- the reset release run holds each of its 25 phases to the documented figures (last unit reset at the 14th
  line clock edge, first word at the 15th, one edge later for a rise in the time step of an edge) in a
  simulation without timing, so the synchronizers' recovery window is modelled only by a rise at an edge;
- the review of the Chien and fold changes (design review E1 to E4) was run as probes with a copy of the
  testbench at P = 240 and 320, which passed and is not part of the project, and the bound on a set bus's
  closing and parity writes in a row is derived in the specification, not measured by a project run;
- at P = 320 the Chien bank's insertion stage selects among 40 segments of eight slots, and its size and
  timing there were not synthesized; the one-engine limit of the fold up to P = 160 rests on the model
  and the probes, since the project's runs build P = 40, 96 and 320 only;
- the twelve testbench runs take 49 s together in sign-off's bench, over its guide of 40 s;
- a weakness found by a probe: the RTL bench from random starts (the simulator's random register values)
  failed 17 of 24 runs at an earlier RTL, while both netlists pass from random starts; the simulator
  applies an asynchronous reset low from time zero only at a clock edge (`runs/010`);
- weaknesses found by reading the inner decoder's RTL (`runs/015`), none reached in any run: a Chien bank
  cut that comes while the bank waits is not kept, and a syndrome unit restart in the same cycle as a
  row's last word would be lost;
- the flow's setup after the ECO varies from build to build with small changes of the clock tree
  and placement (`runs/014`, `runs/017`); the first layout of the present RTL missed by 1.20 ns after the
  ECO at a store read until the store pins' repair buffers were kept in their fences (`runs/018`), and a
  change that moves the tree may miss again;
- size: 258,882 synthesized cells against the plan's 115,000 (`CHIEN_POSITIONS` = 40), which sign-off's
  size check passes, and an outline of 3575.0 x 2766.5 um (9.89 mm2, layout of `runs/018`) against about
  5.9 mm2 (design review C1 and C9).

RTL freeze: the RTL was frozen at `ea4200e`; the changes since then, each with the failing test or report
behind it, are listed in the specification (section RTL freeze). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Layout of the RTL of `505e072` (`build/efec`), from the whole sign-off run at `d024223` and from
`scripts/clock_report.tcl` on sign-off's parasitics of this layout (`runs/018`):

| target | limit | measured | met |
|---|---|---|---|
| setup, slow corner | 7.4388 ns, 3% uncertainty, 5% OCV | worst +0.071 ns `otu3` (store macro 1 read data to its capture register), +4.752 ns `otu2`, +5.544 ns `shift`; TNS 0 | yes |
| setup, typical and fast | as above | worst +2.767 ns (typical) and +3.047 ns (fast) in `otu3` | yes |
| hold, every mode | 0 ns, 50 ps uncertainty | worst +0.181 ns slow, +0.088 ns typical, +0.046 ns fast; TNS 0 | yes |
| insertion delay, functional modes | at most 3.0 ns | 2.866 ns `otu3`, 2.852 ns `otu2` (slow); 1.923 (typical); 1.378 (fast) | yes |
| skew over every register and SRAM clock pin | at most 0.6 ns | 0.581 ns (slow), 0.436 ns (typical), 0.351 ns (fast) | yes |
| clock edges, electrical limits | sign-off's limits | clocks passes (worst clock slew 61.0 ps against 150 ps); electrical passes | yes |
| `scan_en` in `shift` | 40% of `scan_clk` against the pin, hold at the pin | timed; met in the slack check above | yes |
| through latency | fixed, at most 530 cycles | 512 cycles in `otu3` and `otu2` (testbench) | yes |
| throughput | `bench_words_per_cycle` at least 1.0 | 1.0 (sign-off's goals check); P/320 of the inner codewords corrected with random, clustered and one-parity loads at P = 40, 96 and 320 (`make bench-positions`) | yes |
| power | | 472.8 mW (typical corner, workload activity; 105.0 mW in the clock network) | |
| static IR drop per rail | at most 3% | at most 0.136%, fed at the 1,902 `VDD` and 1,890 `VSS` TopMetal2 crossings of the assumed chip grid | yes |
| DRC and LVS | clean | clean (the kit's deck without its extra rules; density not checked) | yes |
| router violations, unrouted nets | 0 | 0, 0 on the final database (flow); sign-off's routing check passes | yes |
| overflow | 0 | none beyond the raw tracks; 5,090 global-route edges over the adjusted capacity by 5,699 tracks, all with free tracks, after the route stage's repairs (`build/efec/logs/5_route.log`) | yes |
| utilization, cells | | 67.4% of the core, 302,464 placed cells; 258,870 synthesized (sign-off) | |
| layers | Metal1 to TopMetal1 | signal routing Metal2 to Metal5 (19.33 m, 2,404,863 vias), supply pins on TopMetal1 | yes |
| outline | about 5.9 mm2, 1.3:1 | 3575.0 x 2766.5 um, 9.89 mm2, 1.29:1 | no |
| scan | 16 chains | 16 chains of 1,833 or 1,834 flops; shift simulation passes on the final netlist (continuous integration at `d024223`) | yes |
| gate-level simulation | every bench run on both netlists, three random starts and all ones | 24 of 24 pass | yes |
| coverage | 90% of lines and branches | 98.4% lines, 96.2% branches | yes |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 15 of 20 (one more proved equivalent) | yes |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at `d024223`, 29 checks passed; `signoff/pending` lists only the outline (project's own row) | yes |

Worst slack (WNS) by mode and corner, from the same sign-off run (`report.json` of that run). Total
negative slack is 0 ns in every cell, since no end has negative slack.

| mode | corner | setup WNS (ns) | hold WNS (ns) |
|---|---|---|---|
| `otu3` | slow 1.08 V 125 C | +0.071 | +0.181 |
| `otu3` | typical 1.20 V 25 C | +2.767 | +0.088 |
| `otu3` | fast 1.32 V -40 C | +3.047 | +0.046 |
| `otu2` | slow | +4.752 | +0.181 |
| `otu2` | typical | +5.629 | +0.088 |
| `otu2` | fast | +6.117 | +0.046 |
| `shift` | slow | +5.544 | +0.181 |
| `shift` | typical | +6.131 | +0.088 |
| `shift` | fast | +6.427 | +0.046 |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, the
simulator, the equivalence checker), Verilator, OpenROAD and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`,
the OpenROAD flow platform files under `$FLOW_HOME`, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, the twelve testbench runs and their coverage, the same runs again in the simulator with internal checks bound into the RTL, the `capacity` run with the block built at P = 40, 96 and 320, model tests, four-state runs with the reset release run, the flow at full size to the final views and the timing views, with its floorplan and route checks, early sign-off of the placed design, the injector register check on both netlists, equivalence of the synthesized netlist with the RTL and of the final netlist with the synthesized one, gate-level simulation of both netlists, the scan shift simulation, and the clock switch run on the final netlist. Mutants are left out: their bench compile alone takes about 43 GB of memory |
| `make route` | synthesis, floorplan, placement, clock tree and routing, each stage saving its database under `build/efec/` |
| `make final` | fill, GDS, LEF, netlist and SPEF |
| `make views` | Liberty timing views of the final layout for each mode and corner, under `build/efec/views` |
| `make signoff` | everything from a clean checkout to GDS and the timing views, then `signoff run signoff/efec.toml`, the scan shift simulation, the clock switch run on the final netlist, both equivalence proofs and the clock latency report; the sign-off run needs about 97 GB of memory and swap together (Status) |
| `make model-test`, `make unit-test`, `make sim-clocking` | the model's tests, the unit benches and the clock and reset simulations |
| `make bench-internal`, `make sim-netlist-clocking` | the testbench runs with internal checks, and the clock switch run on the final netlist |
| `make bench-positions`, `make injector-check`, `make check-route` | `capacity` at P = 40, 96 and 320; the injector's registers of both netlists against the RTL from every state; router violations, unrouted nets and slack of the final database |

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
