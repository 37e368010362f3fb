Trial synthesis at full size
============================

The first whole-block synthesis ran on the integrated RTL with ``CHIEN_POSITIONS`` at 320, flat, with every
register kept, against the ``otu3`` constraints at the slow corner. A second run kept the unit boundaries
only to count cells by unit (``build/lead/count``, not part of the flow). The inner decoder joined the top
between the two counts below.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Without the inner decoder, P = 320
     - With it, P = 320
     - With it, P = 40
   * - ``bch_chien``
     - 
     - 72,930
     - 13,843
   * - ``bch_lists``
     - 
     - 48,898
     - 46,659
   * - ``bch_syndrome``
     - 
     - 44,140
     - 37,106
   * - ``bch_key_equation`` (two)
     - 
     - 19,101
     - 19,062
   * - outer decoder (``rs_*``)
     - 103,000
     - 91,358
     - 79,707
   * - re-encoder (both encoders)
     - 51,000
     - 49,794
     - 50,172
   * - ``merge_stats``
     - 10,038
     - 13,729
     - 13,711
   * - the rest
     - 11,000
     - 11,550
     - 8,745
   * - whole block
     - 174,969
     - 352,500
     - 270,005

The flat run without the inner decoder gave 175,548 cells, 22,591 registers and a worst slack of -3.34 ns by
ideal clocks (in the outer syndrome fold). The plan expected about 115,000 cells at the chosen P, and this
machine signs off about 150,000 synthesized cells at 130 nm. P moves only the Chien bank, about 190 cells a
position here (72,930 at 320 against 13,843 at 40), so even P = 40 leaves the block far above both figures.

Decision: P is set below the requirements' range of 96 to 320, as they allow when P = 96 still gives more than
150,000 cells, and every decoder unit was asked to shrink within its function (list storage scaled with P,
smaller syndrome sets, shared multipliers). The outcome is in the next synthesis record.
