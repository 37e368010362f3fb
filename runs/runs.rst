Runs
====

One row for each run that decided something. Slack figures are in ns at the slow corner in ``otu3`` from the
flow's own timing (ideal clocks before the tree, estimated wires before routing), unless the row names the
sign-off run. Records: ``001`` to ``018`` in this folder. ``signoff.csv`` holds the figures that the whole
sign-off run of row 39 wrote (``--record``); rows 20, 24, 28 and 33 wrote those of the layouts before.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Cells
     - Area (mm2)
     - Record
   * - 1 trial synthesis, P = 320, no inner decoder
     - ``5145b9e`` (working tree before it)
     - synthesis
     - -3.34
     - -1453
     -
     -
     -
     - 175,548
     - 4.33 with macros
     - 001
   * - 2 placement and tree trials on run 1
     - as run 1
     - clock tree
     - -1.25
     - -43.4
     - 0.03
     -
     -
     - 175,548
     - die 7.67
     - 001, 002
   * - 3 trial synthesis with the inner decoder, P = 320 and 40
     - as run 1
     - synthesis
     -
     -
     -
     -
     -
     - 352,500 and 270,005
     -
     - 001
   * - 4 full flow, P = 320
     - ``ea4200e`` less P
     - detailed route, stopped at 40,795 violations
     - -0.35 placed
     - -13.2 placed
     -
     - 3% of the die
     - 40,795 (iteration 6)
     - 332,108
     - die 11.7
     - 003
   * - 5 first pass of the frozen RTL, P = 40, 80 um channels
     - ``ea4200e``
     - detailed route, stopped at 62,107 violations
     - -0.78 after the tree
     - -72.4
     -
     - 5% of the die
     - 62,107 (iteration 3)
     - 244,870
     - die 9.43
     - 004
   * - 6 frozen RTL, 120 um channels (built again as ``build/efec2`` at ``f21053f``)
     - ``ea4200e``, comments since
     - final, GDS
     - -0.014 flow; -0.0024 sign-off
     - -0.014 flow
     - +0.040 flow; -0.0052 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 244,870
     - die 9.49, cells 59.0%
     - 005, 006
   * - 7 ECO on run 6 (``flow/eco_shift.tcl``, ``flow/eco.tcl``)
     - as run 6
     - final, GDS
     - 0.00 flow
     - 0.00 flow
     - +0.06 flow (otu3); shift repaired with 4,327 delay buffers
     -
     - 0
     - 244,870 plus about 5,300 buffers
     - as run 6
     - 006
   * - 8 the flow's own clock tree, reset trees, ECO with extracted wires; builds ``efec3`` to ``efec11``
     - ``ea4200e``
     - final, GDS
     - -0.30 to -1.15 sign-off (``efec3``), -0.090 sign-off (``efec8``)
     -
     - met in otu3 and otu2 (``efec8``)
     - none
     - 0
     - 244,870
     - as run 6
     - 007
   * - 9 this commit's flow from scratch (``build/efec``), judged in groups
     - ``ea4200e``
     - final, GDS
     - -0.102 sign-off (18 ends)
     - -0.381 sign-off
     - +0.021 sign-off (fast); shift -2.41 at 340 functional data pins
     - none
     - 0
     - 244,860 synthesized
     - die 9.49
     - 007
   * - 10 inputs held while shifting; wide gated subtrees, capture leaves behind their macro; builds
       ``efec12`` to ``efec16`` (flow of ``27f3221``)
     - ``a93d744``
     - final, GDS
     - 0.00 flow (``efec16``); -0.310 sign-off (17 ends)
     - 0.00 flow; -1.541 sign-off
     - +0.04 flow; -0.007 sign-off (fast, 16 inputs)
     - none beyond raw tracks
     - 0
     - 245,763 synthesized
     - die 9.52
     - 008
   * - 11 sign-off's corners in the flow, clock nets at the least width, shift hold repair first,
       repeaters to far clock pins; builds ``efec17`` to ``efec24``, ``efec23`` now ``build/efec`` (flow of
       ``4b5b58f``)
     - ``a93d744``
     - final, GDS, sign-off by group
     - +0.044 sign-off (-0.01 flow)
     - 0 sign-off (-0.02 flow)
     - +0.054 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 245,750 synthesized, 285,713 placed
     - die 9.52
     - 009
   * - 12 gate-level simulation, mutants and the other function groups on the layout of run 11, with the
       bench of ``b02e417`` to ``594884e``; Liberty timing views (``3f4f183``)
     - ``a93d744``
     - sign-off function groups, mutants included; timing views
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - 010
   * - 13 the first whole sign-off run (``signoff run signoff/efec.toml --record -j 14``) on the layout of
       run 11, at ``efd4e79``: SIGNOFF PASS, 29 checks passed
     - ``a93d744``
     - whole sign-off
     - +0.044 sign-off
     - 0 sign-off (every mode and corner)
     - +0.054 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 285,713 placed
     - die 9.52
     - 011
   * - 14 sign-off's design, bench, coverage and gatesim groups with the bench of ``3ea9374``
       (``so-func30``, ``so-gatesim30``): pass; the mutant group alone (``so-mut30``), stopped after five
       minutes for run 15, no result; continuous integration at ``2f1e29e``: pass
     - ``a93d744``
     - sign-off function groups; continuous integration
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - as run 11
     - 012
   * - 15 the second whole sign-off run, with the bench case of ``3ea9374`` for the second inner solver, on
       the layout of run 11, at ``c889c02``: SIGNOFF PASS, 30 checks passed (record compared), mutants
       29 of 30 and 16 of 20
     - ``a93d744``
     - whole sign-off
     - +0.044 sign-off
     - 0 sign-off (every mode and corner)
     - +0.054 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 285,713 placed
     - die 9.52
     - 012
   * - 16 the core clock tree balanced on the routed layout, gate feeders by their gates, gated subtrees
       split by place, reset trees kept as built, a second ECO pass (builds ``efec25`` to ``efec36``, flow
       of ``c138618``, ``build/efec``)
     - ``a93d744``
     - final layout
     - 0.00
     - 0.00
     - +0.05
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 286,798 placed
     - die 9.52
     - 013
   * - 17 the whole sign-off run (``signoff run signoff/efec.toml --record -j 14``) on the layout of run
       16, at ``b35fab9``: SIGNOFF PASS, 29 checks passed, the record written; clock report: insertion
       3.107 ns and skew 0.715 ns at the slow corner (both met at typical and fast)
     - ``a93d744``
     - whole sign-off
     - +0.070 sign-off
     - 0 sign-off (every mode and corner)
     - +0.042 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 286,798 placed
     - die 9.52
     - 013
   * - 18 sign-off's slack, electrical and clocks groups on the layout of run 16 (``so-pre36``): slack and
       electrical pass, stopped during clocks for run 17; the equivalence of the final netlist with the
       synthesized one and the scan shift simulation: pass; continuous integration at ``b4c5853``: pass,
       final DEF byte for byte equal to that of run 16
     - ``a93d744``
     - sign-off groups; continuous integration
     - as run 17
     - as run 17
     - as run 17
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - 013
   * - 19 store branches, channel trees, drivers of their own for far gates, a balance on the global
       routes, a held target of at most 2.92 ns, a 0.25 ns window, leaf-only and removal-only closing rounds
       and the ECO's clock repair (builds ``efec38`` to ``efec52``; flow of ``55372c6``, ``build/efec``
       rebuilt from the clock tree stage)
     - ``a93d744``
     - final layout
     - 0.00
     - 0.00
     - +0.05
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 286,157 placed
     - die 9.52
     - 014
   * - 20 the whole sign-off run (``signoff run signoff/efec.toml --record -j 12``) on the layout of run 19,
       at ``4c771d2``: SIGNOFF PASS, 29 checks passed, the record written; clock report: insertion 2.890 ns
       and skew 0.546 ns at the slow corner, within the limits at every corner of both functional modes
     - ``a93d744``
     - whole sign-off
     - +0.018 sign-off
     - 0 sign-off (every mode and corner)
     - +0.045 sign-off (slow)
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 286,157 placed
     - die 9.52
     - 014
   * - 21 continuous integration (``.ci/run``) at ``e954cfa`` from a clean checkout with no HOME:
       pass in 29 minutes; its flow built a final DEF and netlist byte for byte equal to those of run
       19, the final netlist is proved equal to the synthesized one, gate-level simulation 22 of 22, and
       the scan shift simulation passes
     - ``a93d744``
     - continuous integration
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 014
   * - 22 the layout scripts of ``36bdd6a`` (the same behaviour in fewer procedures), built from the clock
       tree stage of run 19: final DEF and netlist byte for byte equal to those of run 19, setup 0.00 after
       the ECO
     - ``a93d744``
     - final layout
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 014
   * - 23 the clock switch run on the final netlist of run 19: pass, and fails with the core mux's scan
       clock gate held open; the final netlist against the RTL in one proof: no answer after 40.9 minutes;
       the eleven bench runs with internal checks: pass, and mutants 107 and 109 fail three and nine runs
     - ``a93d744``
     - final netlist; bench
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 015
   * - 24 the whole sign-off run (``signoff run signoff/efec.toml --record -j 12``) on the layout of run 19,
       at ``c002b7d`` with the bench of run 23: SIGNOFF PASS, 29 checks passed, every figure as in run 20;
       continuous integration at ``2ec0423`` with the internal-check runs and the netlist clock switch run:
       pass in 32 minutes, final DEF and netlist byte for byte equal to those of run 19
     - ``a93d744``
     - whole sign-off
     - +0.018 sign-off
     - 0 sign-off (every mode and corner)
     - +0.045 sign-off (slow)
     - none beyond raw tracks
     - 0
     - 245,751 synthesized, 286,157 placed
     - die 9.52
     - 015
   * - 25 the overload phase of ``uncorrectable`` on the RTL of ``a93d744``: fails, a dropped codeword logged
       under the wrong row; passes with the bank tags written at the row's last word
     - ``a93d744``
     - bench
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 016
   * - 26 two corrections of run 25, each built from synthesis by the flow of ``2ec0423``: tags at the row's
       last word (kept, sign-off slack +0.140 ns) and tags held by the dispatch (+0.129 ns)
     - ``1d70602``
     - final layout; sign-off slack
     - +0.140 sign-off
     - 0 sign-off (every mode and corner)
     - +0.064 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 244,661 synthesized
     - die 9.49
     - 016
   * - 27 the whole sign-off run at ``1d70602`` on the kept layout of run 26: 28 checks pass, IR fails on the
       earlier layout's power-sources file (regenerated at ``87c07d2``); continuous integration at
       ``1d70602``: pass in 32.5 minutes, final DEF and netlist byte for byte equal
     - ``1d70602``
     - whole sign-off; continuous integration
     - +0.140 sign-off
     - 0 sign-off (every mode and corner)
     - +0.064 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 244,661 synthesized
     - die 9.49
     - 016
   * - 28 the whole sign-off run at ``87c07d2`` on the layout of run 27 with the regenerated power sources:
       SIGNOFF PASS, 29 checks passed, the record written; IR drop 0.125% ``VDD``, 0.102% ``VSS``
     - ``1d70602``
     - whole sign-off
     - +0.140 sign-off
     - 0 sign-off (every mode and corner)
     - +0.064 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 244,661 synthesized, 285,698 placed
     - die 9.49
     - 016
   * - 29 the layout of the RTL of ``1d70602`` built again on a new machine, its shift ECO run with
       ``scan_en`` free in ``shift`` and the inputs' arcs through their gates timed; sign-off's timing checks
       alone: setup -0.159 ns in ``otu3`` at the inner syndrome unit's dispatch, and 321 shift hold misses of
       up to 1.81 ns from the line inputs
     - ``1d70602``
     - final layout; sign-off timing
     - -0.159 sign-off (-0.22 flow)
     - -14.96 (flow)
     - -1.81 sign-off (shift)
     -
     - 0
     -
     - die 9.49
     - 017
   * - 30 layout of the RTL with the outer records, the pipelined fold and the core read data fixed,
       ``scan_en`` free in ``shift`` with the inputs' arcs through their gates timed; the shift ECO added
       4,908 hold buffers and the ``otu3`` ECO took back their delay on the line inputs
     - ``6cb80ae``
     - final layout
     - -0.95 after the ECO (+0.062 route)
     - -96.1
     - +0.05
     - none beyond raw tracks
     - 0
     - 255,602 synthesized
     - die 9.82
     - 017
   * - 31 the same with each line and ring input's arc through its gate disabled in ``shift`` (kept); rebuilt
       from synthesis by ``make`` with the same figures
     - ``6cb80ae``
     - final layout
     - +0.10 after the ECO (+0.062 route)
     - 0
     - +0.05
     - none beyond raw tracks
     - 0 (final database)
     - 255,602 synthesized
     - die 9.82
     - 017
   * - 32 whole sign-off runs on the layout of run 31 at ``d8f7d38`` (stopped after 14 minutes when ``make``
       rebuilt the layout under it) and at ``6341382`` (stopped after 88 minutes when the shell that started
       it was restarted, with the 21 checks that had ended all passed)
     - ``6cb80ae``
     - whole sign-off, stopped
     - as run 33
     -
     -
     -
     -
     -
     -
     - 017
   * - 33 the whole sign-off run at ``6341382`` on the layout of run 31: SIGNOFF PASS, 29 checks passed, the
       record written; IR drop at most 0.127%, mutants 28 of 30 and 17 of 20
     - ``6cb80ae``
     - whole sign-off
     - +0.113 sign-off
     - 0 sign-off (every mode and corner)
     - +0.043 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 255,590 synthesized, 300,271 placed
     - die 9.82
     - 017
   * - 34 continuous integration at ``6341382`` (``.ci/run`` from a clean checkout with no HOME): pass in 55
       minutes beside the whole sign-off run of row 33, final DEF and netlist byte for byte equal to those of
       ``build/efec``
     - ``6cb80ae``
     - continuous integration
     - +0.10 (flow)
     - 0
     - +0.05 (flow)
     - none beyond raw tracks
     - 0 (final database)
     - 255,602 synthesized
     - die 9.82
     - 017
   * - 35 layout of the RTL with the Chien extraction and fold engine fixes; the read of store macro 9
       crossed the macro twice through a repair buffer outside its fence, and the shift ECO's load repair
       chained small buffers on it
     - ``505e072``
     - final layout
     - -1.20 after the ECO (+0.033 route)
     - -2.92
     - +0.05
     - none beyond raw tracks
     - 0 (final database)
     - 258,882 synthesized
     - die 9.82
     - 018
   * - 36 the same with the store pins' repair buffers placed in their fences (kept)
     - ``505e072``
     - final layout
     - +0.05 after the ECO (+0.033 route)
     - 0
     - +0.06
     - none beyond raw tracks; 5,090 global-route edges over the adjusted capacity by 5,699 tracks, all
       with free tracks
     - 0 (final database)
     - 258,882 synthesized
     - die 9.82
     - 018
   * - 37 sign-off's slack and electrical checks on the layout of run 36 at ``d024223``: both pass,
       ``SIGNOFF PARTIAL``
     - ``505e072``
     - sign-off, slack and electrical
     - +0.071 sign-off
     - 0 sign-off
     - +0.046 sign-off (fast)
     -
     -
     -
     -
     - 018
   * - 38 continuous integration at ``d024223`` (``.ci/run`` from a clean checkout with no HOME): pass in 55
       minutes beside the whole sign-off run of the layout of run 36, final DEF and netlist byte for byte
       equal to those of ``build/efec``
     - ``505e072``
     - continuous integration
     - +0.05 (flow)
     - 0
     - +0.06 (flow)
     - none beyond raw tracks
     - 0 (final database)
     - 258,882 synthesized
     - die 9.82
     - 018
   * - 39 the whole sign-off run at ``d024223`` on the layout of run 36: SIGNOFF PASS, 29 checks passed, the
       record written; IR drop at most 0.136%, mutants 28 of 30 and 15 of 20
     - ``505e072``
     - whole sign-off
     - +0.071 sign-off
     - 0 sign-off (every mode and corner)
     - +0.046 sign-off (fast)
     - none beyond raw tracks
     - 0
     - 258,870 synthesized, 302,464 placed
     - die 9.89
     - 018
   * - 40 trial syntheses of this round, before the layout of run 35: at P = 40 the fold change alone gave
       the same 255,602 cells and a netlist proved equal to the one before, and with the Chien change
       258,882 cells, the bank's worst path no longer among the block's 20 worst (ideal clocks, slack -1.18
       at the block against -1.33 before); at P = 320 the fold change gave 358,196 cells against 344,602
     - ``567f844``, ``34fbe9f``
     - synthesis
     - -1.18 (ideal clocks, P = 40)
     -
     -
     -
     -
     - 258,882 synthesized (P = 40)
     -
     - 018
   * - 41 sign-off's lock and design checks (``--only lock,design``) after the documents-only change of
       the README's outline figure, at ``617216a``, and again with the outline row of the project's own in
       ``signoff/pending``, which sign-off reads without judging it, and at each documents commit after
       it: 2 of 2 and 14 of 14 pass every time
     - ``505e072``
     - sign-off lock and design
     -
     -
     -
     -
     -
     -
     -
     -
   * - 42 continuous integration (``.ci/run``) from a clean clone with no HOME at ``165d499``, the
       outline row in ``signoff/pending``: passed in 52 minutes; bench, coverage, internal checks,
       ``capacity`` at P = 40, 96 and 320, floorplan, early and route checks, both equivalence proofs
       (3.8 and 0.1 minutes), gate-level simulation 24 of 24, scan shift and clock switch runs
     - ``505e072``
     - continuous integration, flow to final views
     - +0.05 flow
     -
     - +0.06 flow
     -
     - 0
     - 258,882 synthesized
     - die 9.89
     -
