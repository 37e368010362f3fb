Clock tree trials on the first placement
========================================

The first placed netlist (175,548 cells without the inner decoder, die 3147 x 2438 um) was given a clock tree
in five ways, to find how the tree meets the 3.0 ns insertion limit, the 0.6 ns skew limit and the store read
path together. Figures are the tree builder's for ``rx3_clk`` behind the muxes, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Latency (ns)
     - Skew (ns)
     - Levels
   * - A
     - clusters of 8 within 80 um, no skew bound
     - 2.13 to 2.95
     - 0.82
     - 13 to 21
   * - B
     - as A, skew bound 0.35 ns, store macros -0.2 ns by pin latency
     - 3.03 to 3.30
     - 0.27
     - 17 to 22
   * - C
     - as B, only buf_8 and buf_16, clusters within 150 um
     - 2.93 to 3.22
     - 0.29
     - 18 to 29
   * - D
     - as B, non-default rules on every level
     - 2.99 to 3.28
     - 0.29
     -
   * - E
     - as A with a skew bound of 0.5 ns, no pin latency
     - 2.25 to 2.67
     - 0.42
     -

A pin latency on the store macros makes the builder pad every other branch, which costs about 0.6 ns of
insertion delay and breaks the 3.0 ns limit (B, C, D). Try E meets both limits with 0.33 ns to spare.
The store's lead is then made after the tree: each store macro clock pin moves from its leaf buffer to that
buffer's input net. On try E this gave a lead of 0.25 ns, and the store read path read -0.20 ns:

::

    7.04    9.38 ^ u_line_store.g_macro[9].u_ram.u_macro/B_DOUT[20]
    0.17    9.55 ^ max_cap50377/X (sg13g2_buf_8)
   -0.41    9.51   library setup time
           -0.20   slack (VIOLATED)

A buffer stood between the macro output and its capture register, and the scan flop's setup (0.41 ns) is
larger than the plain flop's. The flow now fences each macro's capture, address and write-data registers in
the 20 um strip in front of its pins, which removes that wire. Not yet checked: the read path with the
fences, and the tree on the final netlist.
