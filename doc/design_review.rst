Design review
=============

The architecture plan was reviewed before design work by readers who had only the requirements and the
plan. They worked concrete cases through it and reported only faults that they could show with a failing
case. The plan was fixed as the tables state, and the specification describes the fixed design. A later
change of the architecture is reviewed the same way and added here.

Each row names the test or run that covers the fault and its present state. "Passes" means that the check
passes on the present RTL and model. "Not yet passing" means that the check exists and fails or stops
before it reaches the case. "Not yet run" means that the check exists but has no recorded result. The
testbench and sign-off results are those of the block at its default of P = 40. Sign-off figures cited
from ``runs/009`` and ``runs/010`` are of the layout of ``4b5b58f``, which the whole sign-off run of
``runs/011`` passed with the same figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Inner parity in fixed lanes of 32-word blocks landed on ODU and OPU overhead in row 2 of a
       multiframe, so the re-encoder overwrote it, and a multiframe had 382 information bits too few.
     - high
     - Information is exactly columns 1 to 3824 of every row and all redundancy lies in columns 3825 to
       4080. A row carries 16 inner codewords, and the outer RS(976,960) code takes lanes 0 to 3059 with
       its parity in the 60-lane outer field.
     - Model tests of the bit mapping and of clean multiframes: passes. Testbench check that every
       information bit leaves unchanged on an error-free line: passes.
   * - R2
     - A Chien pass cost ceil(2040/P) cycles a locator, 7 at P = 320 against one codeword every 6.4
       cycles, so the locator queue grew without bound at the stated load.
     - high
     - The bank runs on from one locator into the next at a boundary of gcd(2040, P) positions, the load
       is defined as evenly spread, and a locator that cannot finish in time is discarded as overload.
     - Model Chien queue tests at P = 320, at P/320 for lower P and beyond it: passes. Testbench
       ``workload`` with ``FIGURE words_per_cycle`` at 1.0 and no overload, and ``burst``: passes.
   * - R3
     - The outer key equation waited for every inner list of its codeword. One list about 158 cycles late
       made every later outer codeword miss its deadline until reset.
     - high
     - The outer key equation runs on a fixed schedule. A list that is late for any codeword it touches is
       refused, applied nowhere and counted as inner overload.
     - Model test of a list later than the start: passes. Testbench ``burst`` with fixed start times,
       bounded overload and outer corrections right after the burst: passes, with its tolerance window
       from two rows ahead of the burst since ``b02e417`` (outer codewords reach back that far), on the
       RTL and on both netlists from sign-off's random starts (``runs/010``).
   * - R4
     - With eight outer syndrome sets, a late inner list for the last block of codeword c arrived after
       c + 8 had taken its set, giving a phantom outer correction or a bit flipped by both codes.
     - high
     - Every outer codeword keeps its own set from its first symbol to its key-equation start. The
       schedule needs 14, which the RTL has.
     - Model tests of the fold and of the set count: passes. Directed case in testbench
       ``uncorrectable``: passes.
   * - R5
     - The outer root count ran over all 1023 positions, so a decode beyond t could accept a root
       outside the shortened code and write into a parity lane.
     - medium
     - The Chien and Forney pass covers only the 976 positions of the code, and every root must lie there.
     - Model tests with a weight-9 pattern from a weight-17 codeword, and the outer unit test with
       roots outside the code: passes. Testbench ``uncorrectable``: passes.
   * - R6
     - Shifting a zero through a reset synchronizer reset its domain, and a zero in a mux select register
       turned ``scan_clk`` off in mid-pattern.
     - high
     - The mux select registers stay off the chains and ``scan_mode`` forces them. Each reset
       synchronizer is bypassed to its pin in scan mode.
     - Four-state scan capture and clock switch runs, entering and leaving scan: passes. Scan shift
       simulation through all sixteen chains of the routed netlist, four-state and two-state, with zeros, ones and alternating bits: passes,
       on the layout of ``c138618`` (``runs/013``, and continuous integration at ``b4c5853``), and in
       continuous integration at ``e954cfa`` on the layout of ``55372c6`` (``runs/runs.rst``, row 21).
       Four-state clock switch run on the final netlist of that layout, the same 36 switches between
       both line clocks and scan, entering and leaving scan at six phases, watched at the three mux
       outputs and at six leaf clock pins after the tree: passes (``runs/runs.rst``, row 23), and fails
       with the core mux's scan-side clock gate held open. Both runs pass again on the final netlist of the
       layout of ``1d70602`` (continuous integration at ``1d70602``, ``runs/016``).
   * - R7
     - After a reset in mid-traffic, open codewords were decoded with their missing symbols taken as
       zero, and a single wrong MFAS moved every open codeword.
     - medium
     - A flywheel that drops the multiframe only after three mismatches, and a validity bit on every
       codeword set only if its first symbol arrived after lock.
     - Model flywheel tests: passes. Testbench ``resets`` (counters zero two multiframes after a
       mid-traffic reset) and ``lock`` (wrong MFAS, displaced ``rx_sof``): passes.
   * - R8
     - A core reset that cleared both mux selects stopped ``core_clk``, so the core's reset synchronizer
       never saw an edge and the core stayed in reset.
     - medium
     - Each mux side is released by its own synchronizer on its own clock from a state that selects no
       clock, and the core synchronizer releases once ``core_clk`` runs. ``rst_n`` has a minimum of
       120 ns.
     - Four-state reset run at exactly the minimum in each mode, alone and together, and from a random
       start state: passes. Whole-block four-state run with ring accesses in the first served cycle
       after each reset in both modes, and the ring unit test with a request in the first ring cycle
       after a core reset: passes. Whole-block reset release run in each functional mode over 25 phases
       of the rise of ``rst_n``, which holds every phase to the last unit reset at the 14th line clock
       edge and the first sampled word at the 15th, one edge later only for a rise in the time step
       of an edge: passes, and fails with either figure one edge lower. Testbench ``resets``: passes.
   * - R9
     - Capture registers clocked 0.4 ns late left no room for the tree's spread within 3.0 ns and 0.6 ns
       of skew, while the store read path needs 7.49 ns against 7.44 ns with balanced clocks.
     - high
     - The store macros are clocked 0.2 ns ahead of the register leaves, which gives about +0.13 ns, and
       the specification states the two budget sums.
     - Slow-corner timing after clock tree synthesis in ``otu3`` and ``otu2`` with the largest latency,
       the spread over every clock pin, and the paths through ``B_DOUT``: run on the final layout
       (``runs/007``). The store read path meets at sign-off with the macros padded to lead by about 0.2 ns;
       the insertion delay is 2.916 ns in ``otu3`` and 2.904 ns in ``otu2`` at the slow corner, within the
       limit, but the spread over every clock pin, macros included, is 0.714 ns, over the 0.6 ns limit.
       On the layout of ``4b5b58f`` (``runs/009``), with the capture registers of each macro 0.5 ns
       behind it by the estimate, sign-off meets every read path (worst +0.147 ns through ``B_DOUT`` at
       the slow corner in ``otu3``); by ``scripts/clock_report.tcl`` on sign-off's parasitics the largest
       latency is 3.977 ns in ``otu3`` and 3.970 ns in ``otu2`` and the spread 1.769 ns in both at the
       slow corner, over the 3.0 and 0.6 ns limits: one register of the key equation 2.2 mm from its
       leaf comes latest, and the macros, ahead for their read path, earliest. On the layout of
       ``c138618`` (``runs/013``), whose route stage balances the tree on its own extraction and clocks
       each store macro 0.5 ns ahead of its earliest capture register (the read path needed that much
       after routing, not 0.2 ns), sign-off meets every path at every corner (worst setup +0.070 ns at
       the slow corner in ``otu3``), and the clock report on sign-off's parasitics gives a largest latency
       of 3.107 ns in ``otu3`` and 3.100 ns in ``otu2`` and a spread of 0.715 ns at the slow corner, over
       the limits by 0.107 and 0.115 ns, while the typical (2.113 and 0.574 ns) and fast (1.513 and
       0.457 ns) corners meet them. On the layout of ``55372c6`` (``runs/014``), where each store macro
       and its capture registers share a branch that parts beside the macro and the macro leads by 0.37
       to 0.42 ns, sign-off meets every path at every corner (worst setup +0.018 ns, the read path of store
       macro 4, slow corner, ``otu3``), and the clock report on sign-off's parasitics gives a largest
       latency of 2.890 ns in ``otu3`` and 2.879 ns in ``otu2`` and a spread of 0.546 ns at the slow
       corner (1.954 and 0.445 ns typical, 1.387 and 0.356 ns fast): within the limits at every corner.
       On the layout of the corrected RTL of ``1d70602`` (``runs/016``), with the same flow, the worst
       read path through ``B_DOUT`` has +0.177 ns at the slow corner in ``otu3`` (store macro 8), and the
       clock report gives 2.864 ns in ``otu3``, 2.863 ns in ``otu2`` and 0.540 ns at the slow corner
       (1.943 and 0.447 ns typical, 1.402 and 0.381 ns fast).
   * - R10
     - The outline was sized before the scan swap, which adds about 0.25 mm2 and raises utilization from
       about 59% to 65.5%.
     - medium
     - The floorplan counts every register at the area of its scan twin.
     - Floorplan stage with the scan swap, and utilization read by the floorplan check: passes at 59.0% outside the macros.
   * - R11
     - P moves only about 31,000 cells between 96 and 320, so a trial count above about 146,000 at
       P = 320 stays above 115,000 at P = 96, and at P = 320 the Chien matrix needs twice the south
       strip.
     - medium
     - P is chosen by the rule of the specification, below 96 only if P = 96 gives more than about
       150,000 synthesized cells. The Chien bank may extend into the south of the west and east
       regions.
     - Trial synthesis of the whole block at P = 320 gave more than twice the sign-off ceiling, which set
       P = 40. Trial synthesis at P = 320 and P = 40 with counts by unit (``runs/001``) and the sign-off size check: run; the size check passes, the count stays over the plan.
   * - R12
     - Macro input hold of about 1.0 ns needs about 1,000 delay cells in channels that admitted only
       registers, and the store stack needed 1,431 x 1,339 um.
     - medium
     - The channels admit the hold delay cells, the store block is 1,431 x 1,340 um, and the fifth row's
       pins face the south strip.
     - Hold into ``A_DIN``, ``A_ADDR`` and ``B_ADDR`` at both corners before and after repair, check
       of the placement, and the floorplan check's keep-outs: run. Check_placement and the keep-outs pass;
       on the final layout hold is met at every corner of ``otu3`` and ``otu2``, the macro inputs included
       (worst +0.021 ns at the fast corner, ``runs/007``). On the layout of ``4b5b58f`` (``runs/009``)
       sign-off's hold at the macro inputs is +0.110 ns at the slow corner and +0.054 ns at the fast one
       (``A_ADDR``), after the flow's repair; before the ECO's repair the flow's route stage read
       +0.011 ns at the worst hold end of the whole block. On the layout of ``c138618`` (``runs/013``),
       with the store macros later by about 0.25 ns, the flow's route stage read -0.188 ns of hold before
       the ECO's repair, and sign-off's hold after it is +0.106 ns at the slow corner and +0.042 ns at the
       fast one (``A_ADDR`` of store macro 9), every end met; sign-off's placement check passes. On the
       layout of ``55372c6`` (``runs/014``) the route stage read -0.075 ns of hold before the ECO's
       repair, and sign-off's hold after it is +0.045 ns at the slow corner, +0.066 ns typical and
       +0.054 ns fast (``A_DIN`` of store macro 3 at the slow corner), every end met; sign-off's placement
       check passes. On the layout of ``1d70602`` (``runs/016``) the route stage read
       +0.020 ns of hold before the ECO, and sign-off's hold at the macro inputs after it is +0.255 ns at
       the slow corner (``A_DIN`` of store macro 3) and +0.067 ns at the fast one (``A_ADDR`` of store
       macro 9), every end met.

Second review
-------------

The fixed plan was read again for cases that the first review did not reach.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Full scan had no usable capture cycle. Lowering ``scan_mode`` for capture ended the reset bypass,
       and the mux then passed an uncounted number of line clock cycles.
     - high
     - ``scan_mode`` is static during a test and ``scan_en`` alone stops the shift clock. Each fall of
       ``scan_en`` gives exactly one functional pulse to one domain, chosen by ``mode_otu3``.
     - Four-state scan capture run: passes.
   * - S2
     - The first root of the outer code, the bit order of a symbol, the coefficient order and the
       ``rx_data`` index of row bit 0 were not defined, so a self-consistent design could reject real
       traffic.
     - high
     - :doc:`codes` defines them: roots alpha^0 to alpha^15, symbols MSB first, ``rx_data[319]`` first in
       line order.
     - Model tests that build codewords independently, by generator roots and by evaluation: passes.
   * - S3
     - A ring access ended by a ring reset or a timeout stayed live in the core and could write a wrong
       register with a changed address or data.
     - high
     - The held address and data change only when a new access starts, and after every timeout or ring
       reset no access starts before the recovery rule of :doc:`interface` is met.
     - Ring unit test with ring resets, core resets and timeouts during core writes: passes. Its run
       with the recovery rule disabled fails, as it must.
   * - S4
     - The correction log could be overwritten before the ring had read a bank.
     - medium
     - Two banks swap only on a write to ``LOG_RELEASE``, and entries that find the active bank full are
       dropped and counted.
     - Merge unit test of releases against entry writes, full banks, drops and queue overflow: passes.

Review of the changes after trial synthesis
-------------------------------------------

Trial synthesis and the first layout runs changed the plan in nine places (sizing, query delay, outer sets,
fold rate, store clock lead, scan capture, re-encoder validity, power grid and outline). These changes were
reviewed in the same way, from the requirements, the plan and the list of changes alone, with the outer
schedule rebuilt in a short script of the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - ``CHIEN_POSITIONS`` = 40 is below the range of 96 to 320, and still leaves the block above what this
       machine signs off: each position costs about 290 cells, so even P = 0 would give about 258,000 cells.
       The fixed part of the design, not P, is what overran the plan's 115,000.
     - high
     - Open. The units that overran were cut where it kept their function (the inner list store from 46,700
       to 23,300 cells, the outer decoder from 101,000 to 78,000), and P stays at 40, which the requirements
       allow when P = 96 gives more than 150,000 cells. The block is 244,870 cells at the freeze.
     - Trial synthesis records in ``runs/``; sign-off size check.
   * - C2
     - Raising the query delay to 505 in place of padding registers.
     - none
     - Sound: nine stages remain after the query, and five are used.
     - Testbench latency check in every run.
   * - C3
     - The outer schedule has no margin at codewords 19 and 35 when counted at a query delay of 496. One more
       cycle between list and mask would miss them in every multiframe.
     - medium
     - The query delay of 505 gives nine cycles of margin. The offset of 209 cycles is kept, because the
       inner lists of the parity row need it at P = 40.
     - Model schedule test; outer unit bench with the table's start times.
   * - C4
     - One inner list folded at a time, one correction a cycle.
     - none
     - Sound at P = 40: at most two lists a row, about 30 of 102 cycles. A list is refused before any of it
       is folded.
     - Outer unit bench (late list refused, nothing folded).
   * - C5
     - The tree's skew bound of 0.5 ns plus the store macros' lead of about 0.25 ns can reach 0.75 ns, over
       the 0.6 ns limit.
     - high
     - The core tree is now the flow's own, with each store macro on a side root of its own, padded to
       lead the registers' mean by about 0.2 ns after routing. The fence strip lies 20 to 40 um from the
       pins, outside the halo. Still open: the spread over every clock pin is 0.714 ns at the slow corner.
     - Clock latency and skew report on the routed layout (``scripts/clock_report.tcl``, ``runs/007``).
   * - C6
     - With static ``scan_mode`` the plan's forced selects leave no path for the capture pulse. Separately,
       ``rst_n`` clearing a mux enable while the clock is high could cut a pulse short.
     - high, medium
     - The capture pulse passes its own clock gate beside the stopped scan clock, as built. The mux gates are
       latch-based, so an enable that falls while the clock is high takes effect only after the clock falls.
     - Four-state scan capture run (one pulse per capture) and reset runs at several phases: pass.
   * - C7
     - The re-encoder rewrites a codeword's outer parity if all its data left while locked, while the decoders
       need lock from the first symbol to the key-equation start. After a lock the two rules can pick different
       codewords, and uncorrected data then leave with valid parity.
     - medium
     - Open. The decoders' accept bit per codeword should be passed to the re-encoder. On an error-free line
       both rules give the same output.
     - Not yet covered; listed as a weakness.
   * - C8
     - Power grid with rails joined to TopMetal1 by via stacks.
     - none
     - Sound by estimate: under 1% on the rails and straps at 1 W.
     - Sign-off static IR drop.
   * - C9
     - The outline follows a netlist that cannot sign off on this machine, and is 1.7 times the required
       5.9 mm2.
     - high
     - Open, with C1. The outline is derived from the synthesized cell area with every register counted as its
       scan twin, at 58% utilization outside the macros and halos.
     - Floorplan check in CI.

Review of the Chien extraction and fold engine changes
------------------------------------------------------

The one-cycle root extraction of the inner Chien bank and the fold engines by P were reviewed from the
requirements and the plan alone. The cases were then run as probes at P = 240 and P = 320 with a copy of
the testbench that adds the review's loads and a monitor of the fold slots, the list intake and the bank
(seeds 1 to 3, 8 to 32 multiframes each, in the simulator). That copy is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Above about P = 215 with two engines a bus, closing and parity writes that come close together on
       one bus could stop the fold's dispatch long enough to fill its four slots, stop the list intake and
       then the bank, which has no spare cycle when every pass runs to the codeword's end.
     - high
     - None needed so far. With every pass full and every fold of a list on one bus, the slots were full
       for 300 to 460 cycles in eight multiframes at P = 320 but never while a list waited, the longest bus
       hold was 6 cycles, and no codeword was discarded. The same load with one engine a bus fails at
       P = 320 (439 codewords dropped).
     - Probe at P = 240 and 320 with full one-bus passes: passes. Not yet a project run.
   * - E2
     - The plan does not state how many closing and parity writes a bus takes in a row or how long each
       holds the dispatch, and the busier bus alternates from row to row, so a load of even sets alone is
       not the worst placement.
     - medium
     - The specification (section Units and pipeline, rs_decoder) now bounds the closing and parity writes
       that a row brings each bus and the dispatch cycles that each stops. Loads that put every row's folds
       on the bus with more writes in that row or in the next, or alternate by row, pass at P = 240, 280,
       300 and 320.
     - Probe: passes. The project's one-parity phase uses even sets only.
   * - E3
     - The bank learns of a held list two cycles late, so lists that end back to back while the fold intake
       is busy must be kept, and the plan gave no depth.
     - medium
     - Both stages behind the bank hold while a finished list waits, and the bank's last evaluation waits
       in a register of its own, so no list or root is lost (specification, Units and pipeline). Eight
       errors in the first 40 bits of every codeword, which ends each pass after one evaluation, pass at
       P = 320.
     - Probe over 32 multiframes at P = 320: passes. Inner unit tests at full load: pass.
   * - E4
     - The codes chapter discarded a locator by the query of its codeword's first word, the specification
       at 150 cycles after its row's last word; a pass that starts inside an evaluation spans one more
       evaluation than ceil(2040/P); and the two documents estimate the last list at P = 40 differently.
     - medium
     - The codes chapter now gives the specification's rule. The lateness allowance covers the extra
       evaluation, because the next locator is taken in the evaluation where the previous pass ends: at
       P = 320 the longest time from taking a locator to its finished list was 10 cycles against an
       allowance of 12. The specification now takes the schedule model's figure for P = 40 (the last
       list 128 cycles after the row's end), which the codes chapter's table gives.
     - Probe at P = 320: passes. ``workload`` at P = 40: passes.
