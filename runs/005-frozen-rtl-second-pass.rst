Frozen RTL, second pass: routed clean
=====================================

The same netlist as run 5 (244,870 cells, P = 40) with 120 um pin channels, routability-driven placement and
the tree evened out for skew. The die is 3503 x 2710 um (aspect 1.29), utilization outside the macros 59.0% at
placement. The layout was made at ``1240831``, whose RTL differs from the freeze only in comments, unused
table constants and the Chien segment rule for values of P other than 40.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 5 (80 um channels)
     - This run (120 um channels)
   * - placement, setup WNS / TNS
     - -0.35 / -13.6 ns
     - -0.19 / -8.3 ns
   * - tree latency, builder's figure
     - 2.66 to 3.41 ns
     - 2.89 to 3.22 ns before evening out
   * - tree skew, builder's figure (register spread with derates)
     - 0.75 ns (1.06)
     - 0.34 ns (0.64) before evening out
   * - after the tree, setup WNS / TNS, hold WNS
     - -0.78 / -72.4 ns
     - -0.07 / -0.15 ns, hold +0.04 ns
   * - global route
     - 5% of the die over capacity, up to 237%
     - 3,552 gcell edges over the adjusted capacity, all within the raw tracks
   * - detailed route, violations by iteration
     - 78,904, 63,404, 62,107, stopped
     - 2,113, 486, 169, 71, 19, 3, 3, then 0 after antenna repair
   * - routed, extracted, setup WNS / hold WNS (flow, slow corner)
     - 
     - -0.014 ns / +0.040 ns, no unrouted net

The remaining setup miss is the store read path (macro ``B_CLK`` to its capture register). The flow's own
final report, with both corners loaded after extraction, reads a hold WNS of -0.45 ns, which the sign-off
run judges corner by corner. The tree's insertion delay and skew are judged from the sign-off timing by
``scripts/clock_report.tcl``. Figures of the sign-off run are in the next record.
