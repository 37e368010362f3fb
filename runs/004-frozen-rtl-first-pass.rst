Frozen RTL, first pass
======================

The RTL frozen at ``ea4200e`` (P = 40) synthesized to 244,870 cells and 27,860 registers, with a worst slack of
-1.18 ns by ideal clocks. The die came out at 3481 x 2695 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup WNS -0.35 ns, TNS -13.6 ns; the worst path is the store read (``B_CLK`` to the capture register)
   * - clock tree, skew bound 5%
     - latency 2.66 to 3.41 ns, skew 0.75 ns, register spread with derates 1.06 ns, clock slew at a register up
       to 360 ps; setup WNS -0.78 ns (store read), TNS -72.4 ns
   * - global route
     - 5% of the die over capacity, up to 237% near (2419, 1238) um, at the east mouth of a pin channel
   * - detailed route
     - 78,904, 63,404 and 62,107 violations in the first three iterations; stopped

The tree builder reports the skew bound as met while the register spread is twice it: the spread comes from the
gated branches, which it balances only coarsely. The congestion sits where each pin channel carries the write
data, read data and addresses of four macros out to the west and east.

Changes for the next pass: pin channels widened from 80 to 120 um (the store grows from 1340 to 1419 um in
height), both global placements routability-driven, and ``repair_clock_tree`` for skew after the tree and before
the store's lead is made.
