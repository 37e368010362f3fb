# Leafhopper-EFEC

Leafhopper-EFEC (block `efec`) is the enhanced-FEC error analyzer of an OTU2/OTU3 transport tester ASIC. It
takes a frame-aligned OTU3, OTU2 or OTU2e line as 320-bit words, one word per cycle, decodes the concatenated
inner BCH(2047,1952) and outer RS(1023,1007) codes of the enhanced FEC, counts and logs what each code
corrected, rebuilds both codes' redundancy, adds errors at a programmed rate and hands every word to the
transmit neighbor exactly 512 cycles after it arrived. It is one flat block on IHP SG13G2 with twelve SRAM
macros, timed at 134.43 MHz at the slow corner (1.08 V, 125 C) in three modes (`otu3`, `otu2`, `shift`).

![layout](doc/layout.png)

## Status

The block is **signed off**: `signoff run signoff/efec.toml --record` gave **SIGNOFF PASS** at `87c07d2`
(29 checks passed; frozen, rebuilt, levels and faults not applicable; the record written to
`runs/signoff.csv`), in every mode (`otu3`, `otu2`, `shift`) at every corner, on the layout that the flow
builds from the RTL of `1d70602` (`build/efec`, `runs/016-dispatch-tags-and-new-layout.rst`). That RTL
corrects the inner syndrome unit, which under sustained inner overload logged a dropped codeword under the
wrong row, a fault that a new overload phase of the testbench found. The project's own clock report
(`scripts/clock_report.tcl` on sign-off's parasitics of this layout) meets the limits of 3.0 ns of
insertion delay and 0.6 ns of skew in both functional modes at every corner: 2.864 ns and 0.540 ns at the
slow corner in `otu3`. `signoff/pending` is empty. The whole run at `1d70602` before it had failed the IR
check alone, on the earlier layout's power-sources file, which `87c07d2` regenerates. The layout of the
RTL of `a93d744` was signed off at `4c771d2` and `c002b7d` (`runs/014`, `runs/015`), and the layouts
before it at `efd4e79`, `c889c02` and `b35fab9` (`runs/011` to `runs/013`).

The figures below are of the corrected RTL's layout, from the whole sign-off run at `87c07d2`, unless a
row says otherwise.

A whole run needs about 97 GB of memory and swap together (peaks of 48.3 GB in memory and 48.6 GB in
swap, measured on an earlier layout): the mutant bench's compile alone takes about 43 GB in one compiler
process, beside the DRC deck and the timing sessions. On this 47 GB machine it ran in 84 to 92 minutes at
`-j 14` with 72 to 76 GB of swap, in 84 minutes at `-j 12` with 64 GB at `4c771d2` (29 GB of it in
use when looked at during the mutants), in 78 minutes at `-j 12` with 68 GB at `c002b7d`, and in 80
minutes at `-j 12` with 78 GB at `87c07d2`, in files under `/var/cache`, which are no part of the
repository.

What the sign-off run leaves out, as its notes say: the DRC deck runs without the kit's extra rules (as
sign-off runs it above 10,000 cells) and density is not checked; the SRAM macros are the kit's black boxes
in DRC and LVS; 5,545 of the RTL comparison's 87,342 compare points rest on 20,000 random cycles, and the
error injector stands under `[[retimed]]`; and glitch power is not in the power figure.

Also run on the corrected RTL's layout: the flow's route check (`make check-route`) passes with an empty
`signoff/pending`, and the nine Liberty timing views, one for each mode and corner, are built by
`make views`.

Continuous integration (`.ci/run`, `make ci`) passed end to end at `1d70602` from a clean checkout with no
HOME in 32.5 minutes: bench (eleven runs) and coverage, the same runs with the internal checks, the
model's tests, the four-state runs, the flow with its floorplan and route checks, the nine timing views,
equivalence of the synthesized netlist with the RTL (2.4 minutes) and of the final netlist with the
synthesized one (0.1 minutes), gate-level simulation of both netlists from every start (22 of 22), the
scan shift simulation through all sixteen chains, and the clock switch run on the final netlist. Its flow
built a final DEF and netlist byte for byte equal to those of `build/efec`, and the same power-sources
file as `87c07d2`. A proof of the final netlist against the RTL in one step gave no answer in 41 minutes,
so the two steps stand (`tools/README.rst`, `runs/015`).

Open (none of these is a sign-off check; `signoff/pending` is empty):
- mutant survivors: the mutants pass their bars, 29 of 30 and 16 of 20 caught by sign-off's mutant check,
  in every whole run since `b35fab9`. At `1d70602` the overload phase of `uncorrectable` catches mutant 90
  (the inner dispatch's restart), and five survive, since nothing changes at the block's outputs
  (`runs/016`). Internal checks bound into the RTL, which sign-off's bench may not hold, run the same
  eleven runs again (`make bench-internal`, `runs/015`) and catch two of them, the outer fold's hold for
  parity writes (mutant 107, three runs) and the early end of a Chien pass (mutant 109, nine runs), but
  sign-off's count does not include them. Three stay uncaught, and no run keeping the specification and
  the ring protocol can see them: a position register that is never reset (25), the core side's address
  capture (104), and the inner key equation's step count never reset (110), which the solver loads with
  0 at every start;
- a weakness found by a probe: the RTL bench from random starts (the simulator's random register values
  instead of zeros) failed 17 of 24 runs, while both netlists pass every run from random starts.
  Traced for a ring timeout: the simulator applies an asynchronous reset that is low from time zero only
  at a clock edge, so the ring clock mux's scan side kept a random 1 with `scan_clk` still, and the ring
  clock never started; cells and silicon take the reset as a level. An assertion in the outer decoder's
  Chien and Forney unit is not held off during reset and fires from such a start (`runs/010`);
- weaknesses found by reading the inner decoder's RTL while writing the internal checks (`runs/015`), none
  reached in any run: a Chien bank cut that comes while the bank waits is not kept, so that pass runs its
  full 51 cycles (bank time only, no early end is specified); and in the syndrome unit's restart logic a
  restart that falls in the same cycle as a row's last word would lose that row's restart, which needs a
  dispatch about two rows long;
- a weakness found by running the flow: its setup after the ECO varies from build to build with small
  changes of the clock tree, with where the routed balance's 0.25 ns window puts the two ends of deep BCH
  and line input paths. Of the nine builds from `efec44` to `efec52`, five missed by 0.02 to 0.38 ns
  after the ECO, two of them with its clock repair (`efec51`, and `efec52` before the repair's hold margin
  went from 0.03 to 0.02 ns), and the repairs of their logic did not mend the worst path at any price of
  area (`runs/014`). The signed-off layout met with +0.018 ns, at a store read path, and the corrected
  RTL's layout with +0.140 ns (`runs/016`); a change that moves the tree may miss again;
- size: 244,661 cells against the plan's 115,000 (`CHIEN_POSITIONS` = 40), which sign-off's size check
  passes, and an outline of 9.49 mm2 against about 5.9 mm2 (design review C1 and C9).

RTL freeze: the RTL was frozen at `ea4200e`. Since then `1240831` changed comments, table constants that no
logic reads and the Chien segment rule for other values of P, and `a93d744` holds the line and ring
inputs at 0 while shifting, for sign-off's shift-mode hold report, and `1d70602` writes the inner
syndrome unit's bank tags at the row's last word, for the failing overload phase of `uncorrectable`
(specification, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

Layout of the RTL of `1d70602` (`build/efec`), from the whole sign-off run at `87c07d2` and from
`scripts/clock_report.tcl` on sign-off's parasitics of this layout (`runs/016`):

| target | limit | measured | met |
|---|---|---|---|
| setup, slow corner | 7.4388 ns, 3% uncertainty, 5% OCV | worst +0.140 ns `otu3` (inner encoder input from the merge position), +2.775 ns `otu2`, +5.661 ns `shift`; TNS 0 | yes |
| setup, typical and fast | as above | worst +2.327 ns (typical) and +2.873 ns (fast) in `otu3` | yes |
| hold, every mode | 0 ns, 50 ps uncertainty | worst +0.203 ns slow, +0.121 ns typical, +0.064 ns fast; TNS 0 | yes |
| store read path (`B_DOUT` to capture) | met with the macros ahead | +0.177 ns at sign-off (store macro 8), each macro 0.37 to 0.42 ns ahead on a branch shared with its capture registers | yes |
| insertion delay, functional modes | at most 3.0 ns | 2.864 ns `otu3`, 2.863 ns `otu2` (slow); 1.943 (typical); 1.402 (fast) | yes |
| skew over every register and SRAM clock pin | at most 0.6 ns | 0.540 ns (slow), 0.447 ns (typical), 0.381 ns (fast), both modes | yes |
| clock edges, electrical limits | sign-off's limits | clocks passes (worst clock slew 87.4 ps against 150 ps; port skew at most 0.091 ns in `otu3` against 0.5 ns); electrical passes | yes |
| through latency | fixed, at most 530 cycles | 512 cycles in `otu3` and `otu2` (testbench, `runs/008`) | yes |
| throughput | `bench_words_per_cycle` at least 1.0 | 1.0 (sign-off's goals check) | yes |
| power | | 453.4 mW (typical corner, workload activity; 102.2 mW in the clock network) | |
| static IR drop per rail | at most 3% | 0.125% `VDD`, 0.102% `VSS`, fed at the 1,782 and 1,794 TopMetal2 crossings of the assumed chip grid | yes |
| DRC and LVS | clean | clean (the kit's deck without its extra rules; density not checked) | yes |
| router violations, unrouted nets | 0 | 0, 0 (flow); sign-off's routing check passes (0 violations, opens or shorts of 286,727 nets) | yes |
| overflow | 0 | none beyond the raw tracks; 4,608 global-route edges over the adjusted capacity by 5,726 tracks, all with free tracks, after the route stage's repairs (`build/efec/logs/5_route.log`) | yes |
| utilization, cells | | 67.5% of the core, 285,698 placed cells; 244,661 synthesized (sign-off) | |
| layers | Metal1 to TopMetal1 | signal routing Metal2 to Metal5 (18.28 m, 2,251,675 vias), supply pins on TopMetal1 | yes |
| outline | about 5.9 mm2, 1.3:1 | 3503.5 x 2709.8 um, 9.49 mm2, 1.29:1 | no |
| scan | 16 chains | 16 chains of 1,737 flops; shift simulation passes on the final netlist (continuous integration at `1d70602`, whose final netlist equals that of `build/efec`) | yes |
| gate-level simulation | every bench run on both netlists, three random starts and all ones | 22 of 22 pass | yes |
| coverage | 90% of lines and branches | 98.3% lines, 95.9% branches | yes |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 16 of 20 | yes |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at `87c07d2`, 29 checks passed; `signoff/pending` empty | yes |

Worst slack (WNS) and total negative slack (TNS) by mode and corner, from the same sign-off run
(`report.json` of that run). TNS is 0 ns in every cell, since no end has negative slack.

| mode | corner | setup WNS (ns) | setup TNS (ns) | hold WNS (ns) | hold TNS (ns) |
|---|---|---|---|---|---|
| `otu3` | slow 1.08 V 125 C | +0.140 | 0 | +0.203 | 0 |
| `otu3` | typical 1.20 V 25 C | +2.327 | 0 | +0.121 | 0 |
| `otu3` | fast 1.32 V -40 C | +2.873 | 0 | +0.064 | 0 |
| `otu2` | slow | +2.775 | 0 | +0.203 | 0 |
| `otu2` | typical | +4.423 | 0 | +0.121 | 0 |
| `otu2` | fast | +5.334 | 0 | +0.064 | 0 |
| `shift` | slow | +5.661 | 0 | +0.203 | 0 |
| `shift` | typical | +6.196 | 0 | +0.121 | 0 |
| `shift` | fast | +6.489 | 0 | +0.064 | 0 |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, the
simulator, the equivalence checker), Verilator, OpenROAD and KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`,
the OpenROAD flow platform files under `$FLOW_HOME`, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, the eleven testbench runs and their coverage, the same runs again in the simulator with internal checks bound into the RTL, model tests, four-state runs, the flow at full size to the final views and the timing views, with its floorplan and route checks, early sign-off of the placed design, equivalence of the synthesized netlist with the RTL and of the final netlist with the synthesized one, gate-level simulation of both netlists, the scan shift simulation, and the clock switch run on the final netlist. Mutants are left out: their bench compile alone takes about 43 GB of memory |
| `make route` | synthesis, floorplan, placement, clock tree and routing, each stage saving its database under `build/efec/` |
| `make final` | fill, GDS, LEF, netlist and SPEF |
| `make views` | Liberty timing views of the final layout for each mode and corner, under `build/efec/views` |
| `make signoff` | everything from a clean checkout to GDS and the timing views, then `signoff run signoff/efec.toml`, the scan shift simulation, the clock switch run on the final netlist, both equivalence proofs and the clock latency report; the sign-off run needs about 97 GB of memory and swap together (Status) |
| `make model-test`, `make unit-test`, `make sim-clocking` | the model's tests, the unit benches and the clock and reset simulations |
| `make bench-internal`, `make sim-netlist-clocking` | the testbench runs with internal checks, and the clock switch run on the final netlist |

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
