First flow through routing at full size
=======================================

The flow ran once from synthesis to detailed routing on the netlist of the integrated RTL with
``CHIEN_POSITIONS`` left at 320 (332,108 cells, 34,354 registers after synthesis), to find what breaks at this
size before the RTL freeze. The die came out at 3891 x 3008 um from 58% utilization outside the macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup WNS -0.35 ns, TNS -13.2 ns, all on the store read path (ideal clocks); reset recovery met after the
       per-unit reset release stages (+1.18 ns)
   * - clock tree
     - latency 3.03 to 4.12 ns, skew 1.09 ns, worst clock slew at a register 361 ps; the builder reported the
       tree as very deep and the register spread with derates as 1.47 ns
   * - global route
     - 3% of the die over capacity, up to 235% of the tracks, at the mouths of the store's pin channels
       (x = 1238 and 2620 um, y = 1317 to 1944 um)
   * - detailed route
     - 62,911, 43,617, 41,525, 57,716, 58,456 and 40,795 violations in the first six iterations; stopped there

Causes. The die is 1.3 times the plan's in each direction, so the tree's longest branches run about 5 mm from the
west clock pins, and the twenty clock gates of the decoders each get a subtree that the builder balances only
coarsely. The pin channels carry, for each pair of macro rows, 128 write-data and 128 read-data bits plus the
addresses through 40 um mouths on two horizontal layers.

What followed. The RTL was frozen at P = 40 (244,870 cells), which shrinks the die, and the next run
takes the tree with the skew bound given as a share of the period. The channel congestion stays to be
judged on that run.
