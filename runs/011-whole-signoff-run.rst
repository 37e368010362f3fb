The first whole sign-off run
============================

The layout is unchanged: build ``efec23`` under ``build/efec``, the flow of ``4b5b58f`` on the RTL of
``a93d744`` (``runs/009``). Until now sign-off had run only in groups (``runs/009``, ``runs/010``), since a
whole run did not fit the machine's memory. This record covers the first whole run.

The run
-------

``signoff run signoff/efec.toml --record -j 14``, from the project's root, on the tree of ``efd4e79``
(the tree of ``b9c2d41`` with the two pending rows below removed; ``runs/signoff.csv`` is what the run
wrote). It started at 03:48 and ended at 05:20 (the routing check, last, ended 5,450 s in).

Memory: the machine has 47 GB and no swap. A swap file of 56 GB, and a second of 20 GB added during the
run, were made under ``/var/cache`` for it; neither belongs to the repository. The machine's memory in use
peaked at 48.3 GB and swap in use at 47.6 GB, at about 04:35, while the mutant bench compiled (one compiler
process of 42.9 GB of virtual memory) beside the DRC deck's two KLayout processes (8.0 and 6.0 GB
resident), the sign-off command itself (about 11 GB resident) and the timing sessions. A whole run thus
needs about 96 GB of memory and swap together on this design.

Verdict: ``SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

The run's summary, as it printed it (notes shortened where marked)::

    signoff 1.6d: efec (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  bench        17 of 17 items passed, 148 s
    PASS  structure    7 of 7 items passed, 196 s
            note: latches that are listed: 1
    PASS  placement    3 of 3 items passed, 306 s
    PASS  antenna      1 of 1 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 477 s
            note: 36 points in constant functions, or in code that constants switch off, are not counted
    PASS  equiv        6 of 6 items passed, 534 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  grid         7 of 7 items passed, 647 s
    PASS  gatesim      22 of 22 items passed, 794 s
    PASS  crossings    11 of 11 items passed, 794 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/*
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 1520 s
    PASS  electrical   28 of 28 items passed, 2101 s
    PASS  parasitics   3 of 3 items passed, 2104 s
    PASS  corners      15 of 15 items passed, 2121 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        63 of 63 items passed, 2124 s
    PASS  lvs          11 of 11 items passed, 2775 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2784 s
            note: black boxes, not checked inside: (the same two macros)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  power        5 of 5 items passed, 3328 s
            note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  mutants      2 of 2 items passed, 3476 s
            note: survivor 1, 25, 90, 104, 107, 109 (one note each; table below)
    PASS  rtl          7 of 7 items passed, 3691 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 5533 of 87342 compare points rest on 20000 random cycles (u_bch_decoder.key_equation[0].u_solver.correction[11] and 5532 more)
    PASS  exceptions   3 of 3 items passed, 4118 s
    PASS  constrained  26 of 26 items passed, 4119 s
            note: timed by set_max_delay alone, with no port budget: mode_otu3, ring_rst_n, rst_n
    PASS  clocks       21 of 21 items passed, 4120 s
    PASS  sdc          32 of 32 items passed, 4121 s
            note: the design's flow.sdc names flow/efec_otu2.sdc, flow/efec_shift.sdc, which the main [[mode]] does not list
    PASS  ir           2 of 2 items passed, 4456 s
            note: static, with ideal supplies: VDD at the 1807 points of power.sources; VSS at the 1863 points of power.sources
    PASS  routing      6 of 6 items passed, 5450 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_words_per_cycle=1 synth_cells=2.4575e+05 die_area_um2=9.5213e+06 core_area_um2=9.1373e+06
    cell_area_um2=4.476e+06 wire_length_um=1.8309e+07 power_mw=448.23 period_ns=7.4388 setup_slack_ns=0.043765
    hold_slack_ns=0.054342 timed_endpoints=1.936e+05 exceptions=18 excepted_endpoints=592 max_delays_ns=47
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What the notes leave out, in the project's words: the DRC deck ran without the kit's extra rules and
without density; the SRAM macros are the kit's black boxes in DRC and LVS; glitch power is not in the power
figure; 5,533 of the RTL comparison's 87,342 points rest on random cycles, not on proof; the record check
wrote the figures and compared nothing, so the next whole run is the first that the record check judges.

Figures
-------

Slack, worst of each mode and corner, in ns (``report.json`` of the run). Every end met, so the total
negative slack is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``otu3``
     - +0.044
     - +2.627
     - +3.073
     - +0.110
     - +0.081
     - +0.054
   * - ``otu2``
     - +4.089
     - +5.210
     - +5.825
     - +0.110
     - +0.081
     - +0.054
   * - ``shift``
     - +5.159
     - +5.919
     - +6.323
     - +0.110
     - +0.081
     - +0.054

The worst setup end is ``u_rs_decoder.u_lists.outer_mask[12]`` (from ``slot_record[7]``); the worst hold
ends are the store macros' ``A_ADDR[8]`` (macro 4 at the slow and typical corners, macro 1 at the fast).

Other figures of the run: cell area 4.476 mm2 in a core of 9.137 mm2 and a die of 9.521 mm2; 245,751
synthesized cells; 18.3 m of wire; 0 of 286,747 signal nets open, 0 shorts and 0 rule violations in the
routing check; 448.2 mW at the typical corner on the workload's activity; static drop 0.116% on ``VDD``
(1.40 mV) and 0.135% on ``VSS`` (1.62 mV) against 3%; clock slew at most 82.5 ps against 150 ps over
27,861 clock pins; coverage 98.1% of lines (2,429 of 2,476) and 95.4% of branches (787 of 825); mutants
28 of 30 (93.3%) and 16 of 20 in control logic (80%, 2 more proved equivalent).

Mutants
-------

The draw and the survivors are those of ``runs/010`` (bench of ``594884e``, unchanged since): 1, 25, 90,
104, 107 and 109. For 107, which ``runs/010`` left untraced, a reading of the RTL (no simulation): the
mutant drops the parity write's claim on bank 1 from the fold engine's ``hold``, so the engine may issue a
fold to bank 1 in the cycle that the parity write wants that bank. The parity write then is not granted,
stays requested, and holds its accumulation through ``parity_stall`` until the bus is free; it would change
an output only if folds to bank 1 came back to back until the row's field ended. No bench run makes such a
stream of folds, and none was tried. It stays a survivor.

Pending
-------

The rows ``efec:goals`` and ``efec:record`` waited for a whole run and were removed in ``efd4e79``: the goal
passes and the record was written. ``signoff/pending`` keeps three rows of the project's own, which
sign-off does not read:

* ``clock_insertion``: 3.977 ns in ``otu3`` (3.970 in ``otu2``) at the slow corner against 3.0 ns, by
  ``scripts/clock_report.tcl`` on sign-off's parasitics;
* ``clock_skew``: 1.769 ns at the slow corner against 0.6 ns, by the same script;
* ``flow:slack:setup/otu3/slow_1p08V_125C``: the flow's own timing misses by 0.01 ns on a path that
  sign-off meets.

The clock report was run again on this run's parasitics (below); what limits insertion and skew, and the
changes meant for them, are in ``runs/009`` and the README.

Clock report on this run's parasitics
-------------------------------------

``CLOCK_REPORT_OUT=build/efec/reports/clock_report_whole.txt openroad -no_init -exit
scripts/clock_report.tcl`` read ``build/signoff/efec/parasitics`` of this run and exited 1 (``6 figures over
3.0 ns insertion or 0.6 ns skew``). The core tree's figures equal those of ``runs/009``::

    mode   corner           clock     group    sinks  insertion     skew       latest sink
    otu3   slow_1p08V_125C  rx3_clk   tree     27625      3.977    1.769  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK
    otu3   typ_1p20V_25C    rx3_clk   tree     27625      2.660    1.230  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK
    otu3   fast_1p32V_m40C  rx3_clk   tree     27625      1.886    0.911  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK
    otu2   slow_1p08V_125C  rx2_clk   tree     27625      3.970    1.769  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK
    otu2   typ_1p20V_25C    rx2_clk   tree     27625      2.656    1.230  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK
    otu2   fast_1p32V_m40C  rx2_clk   tree     27625      1.883    0.911  OVER u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK

The ring tree (190 sinks) reads 1.707 ns and 0.014 ns at the slow corner, and every clock-select group is
under 1.3 ns.
