Dispatch tags under inner overload, and the layout of the corrected RTL
=======================================================================

A testbench phase written to reach the surviving mutant 90 (``runs/015``) found a fault in the RTL. The
fault is corrected in ``1d70602``, and this record follows the layout of the corrected RTL to sign-off.

The fault
---------

The overload phase of ``uncorrectable`` gives every inner codeword of eleven consecutive rows errors in
its parity zone only, so that the re-encoder's output stays exact whatever the decoder discards, and checks
that every such codeword leaves exactly one inner log entry (corrected with its own error count,
uncorrectable only beyond t, or discarded as overload) and that the counters agree. Codewords 1 to 14 get
eight errors in their last 40 bits and codeword 0 gets four, so the Chien bank's loads drift later row by
row. Codeword 15 gets a pattern whose locator has degree 8 but only seven roots in the shortened code, so it
is found uncorrectable only at the end of a full pass.

On the RTL of ``a93d744`` the run failed::

    BENCH FAIL overload: unexpected log entry 0x60fe000b (time 328608000, word 44091)
    BENCH FAIL overload: no log entry for row 13 codeword 14 of multiframe 11 (time 329648000, word 44231)
    BENCH FAIL overload: counter 6 is 155, expected 154 (time 341568000, word 45833)

A row's remaining codewords are dropped once the dispatch budget has passed, but each drop waits while the
list unit hands on an event, and the row's late locators leave as events one a cycle. The last drop of row
13 came 105 cycles after the row's end. The inner syndrome unit wrote a bank's row and multiframe tags at
the first word of a row, and the next row but one uses the same bank and began 103 cycles after the end of
row 13, so the last drop took the tags of row 15. The count of discards (155) was right, and the entry
named the wrong row, against the log entry format of the interface document.

The correction writes the tags with the bank's deadline at the row's last word, 204 cycles before the
bank's next rewrite. A second correction, registers that hold the tags for the whole dispatch (30 flops),
was built to a layout as well, since a change of the netlist moves the layout's timing. Both layouts met
the flow's timing after the ECO and sign-off's slack check; the first was kept, with the better margins
and no added cells.

.. list-table:: The two corrections, each built from synthesis by the flow of ``2ec0423``
   :header-rows: 1

   * - Correction
     - Route stage setup WNS (ns)
     - After the ECO
     - Sign-off setup, slow ``otu3`` (ns)
     - Sign-off hold, worst (ns)
     - Clock estimate, slow ``otu3`` (ns)
   * - tags written at the row's last word (kept)
     - -0.056
     - 0.00
     - +0.140
     - +0.064 (fast)
     - 2.872 insertion, 0.540 skew
   * - tags held by the dispatch
     - -0.029
     - 0.00
     - +0.129
     - +0.043 (fast)
     - 2.917 insertion, 0.513 skew

The clock estimate is ``scripts/clock_report.tcl`` on the flow's own extraction read at sign-off's slow
capacitance (1.12), a quick look and no verdict. Each flow took about 10 minutes from synthesis to the
final database at eight threads.

With the correction all eleven runs pass, in Verilator under sign-off's bench and in the four-state
simulator with the internal checks. The overload phase discards 155 of 176 codewords and takes the
``uncorrectable`` run to 45,833 words, 11.7 s in Verilator. It catches mutant 90 through the log check on
the corrected RTL: the mutant hands codewords of the next row to a solver twice (``unexpected log entry
0x60ee000b``).

The same reading found the specification behind the RTL in two places, both corrected in ``1d70602``:
the query delay was still 496 cycles with nine padding registers, where the RTL freeze set 505 with none,
and the list store was described as 16 lists a row, where it holds three at P = 40 and counts a list that
finds no room as overload.

Sign-off run
------------

``signoff run signoff/efec.toml --record -j 12`` at ``1d70602`` passed 28 checks and failed one::

    PASS  slack        63 of 63 items passed, 1926 s
    PASS  mutants      2 of 2 items passed, 3090 s
    ERROR ir           1 of 2 items passed, 3318 s
            error drop/VDD: power.sources: ['TopMetal1', 1754.96, 725.0] lies on no wire of VDD
    PASS  routing      6 of 6 items passed, 4811 s
    SIGNOFF FAIL efec (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_words_per_cycle=1 synth_cells=2.4466e+05 die_area_um2=9.4938e+06 core_area_um2=9.1103e+06 cell_area_um2=4.5408e+06 wire_length_um=1.8285e+07 power_mw=453.37 period_ns=7.4388 setup_slack_ns=0.13976 hold_slack_ns=0.064267 timed_endpoints=1.936e+05 exceptions=18 excepted_endpoints=580 max_delays_ns=47

The layout was built in a second checkout, whose ``make final`` wrote the power-sources file there, so
this checkout's file was still that of the earlier layout, whose die was 9.52 mm2 against 9.49 mm2 now
(synthesis gives 1,090 fewer cells, and the floorplan follows the count). ``87c07d2`` holds the file
written from the new DEF, 1,782 ``VDD`` and 1,794 ``VSS`` points; continuous integration at ``1d70602``
wrote the same file. ``VSS`` passed on the old points with 0.102%.

The mutant check caught mutant 90 in ``uncorrectable``. Mutant 110 (the inner key equation's
``iteration`` never reset) survives: the solver loads ``iteration`` with 0 whenever it starts, and reads
it only while iterating, so its reset value is never read and no run can see it. The survivors are 25,
104, 107, 109 and 110, with 29 of 30 and 16 of 20 caught as before.

Slack by mode and corner (sign-off's slack check on this layout, its parasitics equal to the whole run's
apart from the date line):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``otu3``
     - +0.140 / +2.327 / +2.873
     - +0.203 / +0.121 / +0.064
   * - ``otu2``
     - +2.775 / +4.423 / +5.334
     - +0.203 / +0.121 / +0.064
   * - ``shift``
     - +5.661 / +6.196 / +6.489
     - +0.203 / +0.121 / +0.064

The worst setup path runs from ``merge_pos[2][17]`` to the inner encoder's ``sums_head[72]``; the worst
read path through ``B_DOUT`` has +0.177 ns (store macro 8), and the worst hold at the macro inputs is
+0.255 ns slow (``A_DIN`` of macro 3) and +0.067 ns fast (``A_ADDR`` of macro 9).

Clock report (``scripts/clock_report.tcl`` on those parasitics)::

    otu3   slow_1p08V_125C  rx3_clk   tree     27625      2.864    0.540  ok   u_line_store.g_macro[9].capture[30]$_DFF_P_/CLK
    otu3   typ_1p20V_25C    rx3_clk   tree     27625      1.943    0.447  ok   u_error_injector.state[2][14]$_DFFE_PN0P_/CLK
    otu3   fast_1p32V_m40C  rx3_clk   tree     27625      1.402    0.381  ok   u_error_injector.state[2][14]$_DFFE_PN0P_/CLK
    otu2   slow_1p08V_125C  rx2_clk   tree     27625      2.863    0.540  ok   u_line_store.g_macro[9].capture[31]$_DFF_P_/CLK
    otu2   typ_1p20V_25C    rx2_clk   tree     27625      1.943    0.447  ok   u_error_injector.state[2][14]$_DFFE_PN0P_/CLK
    otu2   fast_1p32V_m40C  rx2_clk   tree     27625      1.401    0.381  ok   u_error_injector.state[2][14]$_DFFE_PN0P_/CLK
    clock report: insertion within 3.0 ns and skew within 0.6 ns in every mode and corner

Flow figures: router violations 0, unrouted nets 0; global route over the adjusted capacity on 4,608
edges by 5,726 tracks after the route stage's repairs, all with free tracks, and on 2 edges at the last
incremental route; 18.28 m of wire and 2,251,675 vias after the ECO.

Continuous integration at ``1d70602`` (``.ci/run`` from a clean checkout with no HOME) passed in 32.5
minutes, with the internal-check runs and the netlist clock switch run, and its flow built a final DEF
and netlist byte for byte equal to those of ``build/efec``.

The whole run again at ``87c07d2``, with the regenerated file, 80 minutes at ``-j 12``::

    PASS  mutants      2 of 2 items passed, 3055 s
    PASS  clocks       21 of 21 items passed, 3754 s
    PASS  ir           2 of 2 items passed, 3887 s
            note: static, with ideal supplies: VDD at the 1782 points of power.sources; VSS at the 1794 points of power.sources
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup and hold as in the table above, IR drop 0.125% on ``VDD`` and 0.102% on ``VSS``,
453.4 mW (102.2 mW in the clock network), 285,698 placed cells and 67.5% of the core, 244,661
synthesized, 18.28 m of wire and 2,251,675 vias with 0 violations, opens or shorts of 286,727 nets,
worst clock slew 87.4 ps, port skew at most 0.091 ns in the functional modes, coverage 98.3% of lines and
95.9% of branches, mutants 29 of 30 and 16 of 20 (the same survivors as at ``1d70602``). The record is
written to ``runs/signoff.csv``.

