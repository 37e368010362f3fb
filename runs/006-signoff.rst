Sign-off of the routed layout
=============================

The layout of ``f21053f`` (``make final BUILD=build/efec2``, identical in placement and wiring to run 6 of
the table, whose scan stitching left the constant net under the name of ``scan_out[0]``) was judged by
``signoff run signoff/efec.toml -D build=build/efec2``. A first whole run at once was stopped by the machine
when memory ran out (the compile of the gate-level netlist for the activity and gate simulations took 34 GB),
so the checks ran in groups, each with its own output folder. The whole-run verdict, the goals and the record
could therefore not be judged.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figures and failing items
   * - lock, design, size
     - pass
     - 244,860 synthesized cells
   * - bench (eleven runs), coverage
     - pass
     - ``bench_words_per_cycle`` 1.0
   * - mutants
     - not judged
     - the compile of the mutant bench was stopped when memory ran out
   * - structure, equiv, crossings
     - pass
     - equiv compared with ``scan_en`` at 0 and the scan outputs left out
   * - rtl
     - fail
     - 324 registers of the error injector (``data_out``, ``hit``) differ in the random runs; 5,609 points
       undecided rest on the runs
   * - placement, macros, grid, antenna, parasitics, corners, power, ir
     - pass
     - static drop 0.09% on VDD and 0.07% on VSS at the typical corner, fed over every TopMetal1 strap
   * - electrical
     - fail
     - 59 ports meet logic with no buffer (``ring_in_data`` and others)
   * - slack
     - fail, 56 of 63
     - setup otu3 slow -0.0024 ns at one end; hold otu3 and otu2 fast -0.0052 ns at one end (store write data
       into ``A_DIN``); hold in shift -3.89 ns at 384 ends (``scan_in`` and along chains); recovery in shift
       -2.23 ns (``rst_n`` into the bypassed resets)

::

    fail setup/otu3/slow_1p08V_125C: -0.002398 ns, u_bch_decoder.u_lists.word_q[1] to
         u_bch_decoder.u_lists.inner_mask[63]; 1 of 56207 endpoints miss
    fail hold/otu3/fast_1p32V_m40C: -0.005174 ns, u_line_store.g_macro[6].write_data[31] to
         u_line_store.g_macro[6].u_ram.u_macro/A_DIN[31]; 1 of 56187 endpoints miss
    fail hold/shift/slow_1p08V_125C: -3.8897 ns, scan_in[12] to
         u_bch_decoder.u_lists.stored_positions[707]/SCD; 384 of 56213 endpoints miss

Causes and fixes. The flow repairs hold in ``otu3`` only, so the shift paths from ``scan_in``, whose budget
counts from the pin while ``scan_clk`` arrives about 3 ns later at the flops, were never padded. The ports
were left unbuffered by the flow. The recovery misses in shift come from the reset pins, which the tester holds
high through a pattern: the shift constraints now say so. A scripted ECO on the routed database
(``flow/eco.tcl``) buffers the ports and repairs setup and hold in ``otu3`` and hold in ``shift``, then reroutes
incrementally. Its result is in the runs table; sign-off has not judged it yet.

Not run: gate-level simulation and the activity of the workload on the final netlist (memory), mutants
(memory), the whole-run goals and record. The static drop is measured with the supply fed over every
TopMetal1 strap, not at the chip's TopMetal2 crossings that the plan names, so it reads lower than the chip
will see.

ECO result
----------

``flow/eco_shift.tcl`` read the routed database with the ``shift`` constraints alone and added 4,327 hold
buffers on the paths from ``scan_in`` and along the chains. ``flow/eco.tcl`` then buffered 119 input ports and the
outputs, repaired setup (802 buffers, margin 0.05 ns) and hold (80 buffers) in ``otu3``, and rerouted: 3,873
violations in the first pass of the incremental route, 0 after the sixth, 0 after antenna repair. The flow's
own figures after extraction: setup WNS 0.00 ns, hold WNS +0.06 ns in ``otu3``. A first try read both modes'
constraints into one session; the ``otu3`` false path on ``scan_in`` then hid the shift paths and no buffer was
added, so each mode now has a session of its own.

The clock report ran on the parasitics that sign-off extracted before the ECO (the tree is not changed by it):

::

    FIGURE otu3 slow_1p08V_125C rx3_clk tree 27625 3.725 0.621 u_reencoder.u_inner_encoder.sums_head[55]/CLK
    FIGURE otu2 slow_1p08V_125C rx2_clk tree 27625 3.838 0.621 u_reencoder.u_inner_encoder.sums_head[55]/CLK
    FIGURE otu3 fast_1p32V_m40C rx3_clk tree 27625 1.573 0.249 u_reencoder.u_inner_encoder.sums_word[36]/CLK

The columns are mode, corner, clock, sink group, sinks, latest arrival (ns) and skew (ns). Both the 3.0 ns
insertion limit and the 0.6 ns skew limit are missed at the slow corner.

Equivalence of the ECO'd layout
-------------------------------

The equivalence checker proved the synthesized netlist of ``build/efec2`` equal to the RTL (3,850 points,
2.5 min, with the synthesis stages as hints) and the final netlist after the ECO equal to the synthesized one
(87,430 points, 0.1 min), both with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs left out. Sign-off's
``slack`` and ``electrical`` checks on the ECO'd layout were started but had not finished when this record
was written, so the pending rows for those items still carry the figures from before the ECO.
