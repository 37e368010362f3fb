The project's own clock tree, reset trees and ECO order
=========================================================

Sign-off of run 7 (``runs/006``) left the clock tree's insertion delay at 3.73 ns against the 3.0 ns of the
specification, its skew at 0.62 ns against 0.6 ns, and slack misses in every mode after the ECO. This
record follows the builds that changed the clock tree, the reset distribution and the ECO, each judged by
the flow's own extraction and some by sign-off. Builds ``efec3`` to ``efec11`` were made from the same
synthesized netlist and placement (the RTL of ``ea4200e``), so they differ only from the clock tree stage
on. Insertion and skew are from ``scripts/clock_report.tcl`` at the slow corner in ``otu3``: "flow" reads
the flow's own extraction of the final layout (a quick look at one mode and corner, no verdict), "sign-off"
reads the parasitics that ``signoff run`` extracted. The flow's figures read about 4% below sign-off's
(3.19 against 3.33 ns on ``efec3``).

What was found
--------------

* The tree builder splits the clock two ways at every level: fourteen buffers below the core mux for
  27,600 sinks. The flow now builds the core tree itself (``flow/clock_tree.tcl``): registers are split
  at the median of their wider span, with a four-way and three eight-way levels under each half and leaf
  buffers of at most eight registers. Gates and store macros hang on side roots of their own and are
  padded with delay buffers in a later step (``flow/cts_balance.tcl``).
* The platform's wire models set every via to 2 ohm, where the technology LEF and sign-off give 20; the
  flow's extraction read the clock tree 1.3 ns faster than sign-off did. The flow now uses the LEF's values.
* The layout tool's extraction does not reach the timer until it is written and read back as SPEF. The
  route and ECO stages had timed with no wires at all, which is why run 7's ECO reported 0.00 ns where
  sign-off found -0.18 ns. Every stage now reads its extraction back.
* Placement's repairs strung the reset synchronizers' outputs through chains of up to 40 buffers, 6.5 ns
  long, which missed recovery by 0.42 ns. Each reset net now gets a balanced tree (``build_reset_trees``).
* The otu3 setup repair removed the shift-mode hold delay on the functional inputs, and the shift-mode
  hold repair, run last, put 5 to 7 ns of delay on them, which broke otu3 input setup by up to 4.46 ns.
  The two cannot both be met with this tree: shift hold at the fast corner needs about 3.6 ns of delay at
  the slow corner on those 340 paths, and the otu3 input budget leaves about 3.5 ns. The flops do not read
  those pins while shifting, so the shift-mode repair now leaves them out, and sign-off's shift-mode hold
  check on them stays a listed miss.
* Padding the main tree's branches to the latest one by the estimate made the routed tree later (the pads
  cost more after routing than estimated), so no branch of the main tree is padded.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Tree and ECO
     - Insertion, skew (flow)
     - Insertion, skew (sign-off)
     - Sign-off slack, slow corner, otu3
   * - ``efec2`` (run 7)
     - tree builder; ECO timed without wires
     -
     - 3.725, 0.621
     - setup -0.18 after the ECO
   * - ``efec3``
     - own tree, root at the middle, gates and macros on side roots, balanced in the tree's own session;
       reset trees
     - 3.192, 0.531
     - 3.332, 0.589
     - setup -1.15 (ECO without wires), recovery -0.30
   * - ``efec8``
     - trunk drives the two halves, wide top nets, halves and branches padded, macros 0.35 ns ahead (by
       estimate), balanced in a fresh session; ECO with wires, otu3 first, shift last
     - 3.319, 0.613
     - not read
     - setup -0.090 (44 ends); hold in otu3 and otu2 met; shift hold -2.72 (340 ends, functional inputs)
   * - ``efec9``
     - line clock pins split for the fanout limit
     - 3.270, 0.625
     -
     -
   * - ``efec9A``
     - only the halves padded
     - 2.849, 0.604
     -
     -
   * - ``efec9B``
     - no branch padded
     - 2.754, 0.600
     -
     -
   * - ``efec10``
     - each store macro on its own side root and feeder
     - 2.744, 0.608
     -
     -
   * - ``efec11``
     - each macro padded against its own capture registers
     - 2.826, 0.657
     -
     -

``efec10``'s tree, with the loads of the last ECO step kept a quarter below their limits, is what the
committed flow builds; ``build/efec`` was built from scratch with it, and its sign-off follows.

Sign-off of ``build/efec``
--------------------------

``make final`` from an empty build folder, then ``signoff run signoff/efec.toml --only ...`` in groups,
each with its own ``--out``: timing, decks, logic, layout and the routing check alone after it had been
stopped for memory (a whole run at once does not fit this machine's 48 GB). The function group (lock,
design, bench, coverage) was run on the same RTL before the layout and passed: eleven runs, coverage, and
``bench_words_per_cycle`` 1.0.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figures and failing items
   * - lock, design, bench, coverage
     - pass
     - ``bench_words_per_cycle`` 1.0
   * - size, structure, equiv, crossings
     - pass
     - 244,860 synthesized cells; equiv with ``scan_en`` at 0 and the scan outputs left out
   * - rtl
     - open (pending)
     - 324 registers of the error injector differ in the check's comparison
   * - placement, macros, grid, antenna, power, ir
     - pass
     - 285,273 placed cells, 66.6% of the core; 446 mW at the typical corner (97 mW in the clock);
       static drop 0.106% on ``VDD`` and 0.099% on ``VSS`` from the chip's TopMetal2 crossings
   * - routing
     - pass
     - run alone with one core after a first run was stopped for memory; 18.1 m of wire, no marker, open or short
   * - parasitics, corners, electrical
     - pass
     - electrical: only the stale pending row for port buffers failed, and is removed
   * - slack
     - fail, listed
     - setup otu3 slow -0.102 ns at 18 ends; hold in otu3 and otu2 met at every corner; shift hold
       -2.41 ns at 340 functional data pins
   * - clocks, sdc, constrained, exceptions
     - pass
     - 18 exceptions, each with its reason; 193,930 timed endpoints
   * - drc, lvs
     - pass
     - the kit's deck without its one-core extra rules, as at a release above 10,000 cells; density not checked; the SRAMs are the kit's black boxes
   * - mutants, gatesim
     - not run
     - the compile of the mutant bench reached 28 GB after an hour and was stopped; gate-level simulation
       needs about 34 GB for each netlist

::

    fail setup/otu3/slow_1p08V_125C: -0.10203 ns (at least 0), u_bch_decoder.u_lists.word_q[3]$_DFF_PN0_/Q
         to u_bch_decoder.u_lists.inner_mask[210]$_DFF_PN0_/D; 18 of 56228 endpoints miss, by 0.3812 ns in all
    fail hold/shift/slow_1p08V_125C: -2.4052 ns (at least 0), rx_data[94] to u_line_input.data_pin[94]$_DFF_P_/D;
         340 of 56213 endpoints miss
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 1782 points of power.sources; VSS at the 1794 points

The clock report on sign-off's parasitics (``scripts/clock_report.tcl``; insertion is the latest arrival
with the late derate, skew the spread of the sinks' mean arrivals):

::

    mode   corner           clock     group    sinks  insertion     skew
    otu3   slow_1p08V_125C  rx3_clk   tree     27625      2.916    0.714  OVER
    otu3   typ_1p20V_25C    rx3_clk   tree     27625      1.981    0.549  ok
    otu3   fast_1p32V_m40C  rx3_clk   tree     27625      1.430    0.446  ok
    otu2   slow_1p08V_125C  rx2_clk   tree     27625      2.904    0.714  OVER
    otu2   typ_1p20V_25C    rx2_clk   tree     27625      1.974    0.549  ok
    otu2   fast_1p32V_m40C  rx2_clk   tree     27625      1.426    0.446  ok
    (ring_clk tree 2.135 ns, 0.023 ns at the slow corner; the muxes' select registers 0.2 to 2.7 ns)

The insertion delay is within 3.0 ns in both functional modes. The skew misses by 0.114 ns at the slow
corner: the latest sinks are the store's capture registers (``g_macro[9].capture``) and the earliest a
store macro's clock pin, which leads the registers' mean by about 0.25 ns so that the read path meets
(the capture registers' setup passes). The equivalence checker proved the synthesized netlist equal to
the RTL (3,850 points, 2.8 min) and the final netlist equal to the synthesized one (87,430 points); the
scan shift simulation through all sixteen chains of the final netlist passes.

What the next run changes: the register leaves spread by about 0.45 ns at the slow corner, most of it from
the far corners of the die, where the upper levels' wires are longest; either a smaller outline (design
review C9) or padding the early branches by the routed, not the estimated, arrival would bring the spread
under 0.35 ns, which leaves room for the macros' lead within 0.6 ns. The 18 setup ends need about 0.1 ns
from one more sizing round on the routed layout.
