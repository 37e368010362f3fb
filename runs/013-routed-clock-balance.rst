Core clock tree balanced on the routed layout
=============================================

The layout of ``4b5b58f`` (``runs/009``) passed the whole sign-off (``runs/012``), but by
``scripts/clock_report.tcl`` on sign-off's parasitics its clock insertion delay was 3.977 ns and its skew
1.769 ns at the slow corner, against the 3.0 ns and 0.6 ns of the specification (section Clock insertion
and skew). This record follows the flow changes of ``c138618`` and the builds that led to them. Every build
is made from the synthesized netlist, floorplan and placement of ``build/efec`` of ``runs/009`` (the RTL of
``a93d744``; the stages up to placement are unchanged), from the clock tree stage on, at eight threads.

What was found
--------------

Per-pin clock arrivals of the layout of ``4b5b58f`` on sign-off's parasitics (slow corner, ``otu3``, late
arrival with the 5% derate, as the clock report takes insertion):

* main tree: 23,347 registers from 2.323 to 3.237 ns, 98% between 2.33 and 2.82 ns. The spread grows level
  by level: the two half nodes differ by 0.14 ns, the four-way nodes by 0.25 ns, the leaves by 0.64 ns.
  The tree is split by register count, not by delay, so a branch over a sparse area is slower.
* gated registers: the Chien bank's 275 registers at 3.08 to 3.13 ns: its gate's feeder sat in the middle
  of a group of gates 1.1 mm away and reached the gate through three repeaters. The key equation's 515
  registers from 2.75 to 3.98 ns: the median split put window[89] in a leaf 1.9 mm away whose other
  registers lay elsewhere, and its four-way nodes gathered leaves 2.5 mm apart.
* store macros: 2.12 to 2.26 ns, 0.47 to 0.61 ns ahead of their capture registers.
* the placement's estimate reads the leaves 0.08 to 0.30 ns earlier than sign-off's extraction (middle
  0.13 ns), so delay buffers set before routing cannot balance the tree to the 0.1 ns that the skew
  budget leaves.

Changes (``c138618``):

* each gate gets a feeder beside it; a register more than 100 um from its leaf buffer moves to the nearest
  leaf of its own tree with room (122 moves in ``build/efec``, and 2 repeaters to far registers left of
  20); gated subtrees are split at the middle of the span, not at
  the median;
* the route stage times the routed tree on its extraction and pads it in three rounds
  (``balance_routed_clock``): registers more than 0.5 ns before the target (where 99.9% arrive) are padded
  up, the store's capture registers go as near the target as delay buffers and leaf sizes take them, and
  each store macro comes 0.5 ns before its earliest capture register;
* the reset trees are left as built by later repairs (do-not-touch);
* the ECO repairs setup once more on the extraction of its own routed repairs.

Builds
------

Quick look: per-pin arrivals on the flow's extraction read at sign-off's capacitance (1.12), slow corner,
``otu3``, late arrival with the derate. "Registers" include the log macros, which are balanced with them. "Skew" here is the
spread of late arrivals over every register and store macro clock pin; the clock report takes the spread of mean arrivals, about 5% less. Slack from the
flow's own timing after the ECO, slow corner, ``otu3``.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Flow setup WNS, TNS (ns)
     - Registers from, to (ns)
     - Store macros from, to (ns)
     - Skew (ns)
   * - ``efec23`` (``runs/009``)
     - count-split tree, pads by the estimate
     - -0.01, -0.02
     - 2.323, 3.977 (sign-off's parasitics)
     - 2.120, 2.264
     - 1.857
   * - ``efec25``
     - leaves reassigned, a feeder by each gate; two rounds of routed balance toward one target, macros
       0.4 ns ahead of it
     - -0.58, -8.53: recovery into the line input through a reset tree of 25 buffers; store read path
       -0.22
     - 2.562, 3.704
     - 2.312, 2.581
     - 1.39
   * - ``efec26``
     - gated subtrees split by place
     - -0.12, -1.25: store read path only
     - 2.368, 3.150
     - 2.357, 2.500
     - 0.79
   * - ``efec27``
     - repeaters on the gates' side root; each macro 0.42 ns before its own capture registers
     - -0.52, -22.45: recovery into the line input and the line store
     - 2.576, 3.236
     - 2.370, 2.525
     - 0.87
   * - ``efec30``
     - the gates' side roots beside the halves' nodes on the trunk; reset trees kept as built; three
       rounds, the first two short of the target; feeder sizes
     - -0.09, -0.19: recovery met by 2.82 ns
     - 2.715, 3.394: the trunk 0.74 mm longer, every register 0.2 ns later
     - 2.261, 2.631
     - 1.13
   * - ``efec31``
     - side root back at the mux; leaf sizes
     - -0.15, -0.92 (BCH lists)
     - 2.470, 3.142
     - 2.289, 2.482
     - 0.85
   * - ``efec32``
     - macros 0.5 ns before their capture registers
     - -0.13, -0.58: read path met (+0.10)
     - 2.460, 3.129
     - 2.208, 2.496
     - 0.92
   * - ``efec35``
     - registers padded only up to 0.5 ns before the target; the four largest gates on the side root
     - -0.06, -0.33
     - to 3.98: a syndrome gate behind the crowded side root
     -
     -
   * - ``efec36``
     - as ``efec35`` with every gate behind hubs, and the target where 99.9% of registers arrive
     - -0.09, -0.09 (one end, after the hold repair)
     - 2.613, 3.115
     - 2.364, 2.563
     - 0.751
   * - ``efec36`` with the second ECO pass (``build/efec``, ``c138618``)
     - a second setup repair on the ECO's own extraction
     - 0.00, 0.00
     - 2.613, 3.115
     - 2.364, 2.563
     - 0.751

Also tried: the ECO's setup repair at 50% of area for 1% of period on ``efec32`` ended at the same -0.111 ns
as at 20%; builds ``efec28``, ``efec29``, ``efec33`` and ``efec34`` were stopped before routing when a
change came that replaced them.

The route stage of ``build/efec`` (``build/efec/logs/5_route.log``): the first round found registers from
2.356 to 3.152 ns, target 3.146 ns, and moved 337 delay buffers (the near half's four-way node, 21 of its
sixty-four-way nodes, two more four-way nodes, two hubs and seven feeders of gates); after it the
registers came from 2.611 to 3.115 ns, and the later rounds moved 36 and 92 (leaf sizes and store macros).
382 delay buffers stand in the final netlist. Global route: none beyond the raw tracks (6,080 edges over
the adjusted capacity by 9,870 tracks, all with free tracks, after the route stage's repairs); the router
ends with no violation.

Sign-off of the layout (``build/efec``)
---------------------------------------

First ``signoff run signoff/efec.toml --only slack,electrical,clocks --out build/so-pre36 -j 8`` on the
same layout: slack (63 of 63) and electrical (28 of 28) passed after 1,739 s; the run was stopped during
the clocks check to give the machine to the whole run, so that group has no verdict of its own.

``signoff run signoff/efec.toml --record -j 14`` at ``b35fab9`` (the flow of ``c138618``), 5,352 s, with
72 GB of swap in files under ``/var/cache`` (41 GB of it in use when looked at during the power and DRC
checks; the peak was not recorded): **SIGNOFF PASS**, 29 checks passed;
frozen, rebuilt, levels and faults not applicable; the record written to ``runs/signoff.csv``, not
compared. Excerpt::

    PASS  bench        17 of 17 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  gatesim      22 of 22 items passed, 829 s
    PASS  placement    3 of 3 items passed, 1532 s
    PASS  power        5 of 5 items passed, 1761 s
    PASS  electrical   28 of 28 items passed, 2398 s
    PASS  slack        63 of 63 items passed, 2423 s
    PASS  lvs          11 of 11 items passed, 2698 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  mutants      2 of 2 items passed, 3300 s
    PASS  rtl          7 of 7 items passed, 3631 s
    PASS  ir           2 of 2 items passed, 4167 s
    PASS  clocks       21 of 21 items passed, 4282 s
    PASS  routing      6 of 6 items passed, 5352 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (``build/signoff/efec/report.json``):

* setup, worst: ``otu3`` +0.070 ns slow, +2.544 ns typical, +2.964 ns fast; ``otu2`` +1.840, +3.834,
  +4.946 ns; ``shift`` +5.242, +5.965, +6.348 ns; no end misses.
* hold, worst: +0.106 ns slow, +0.070 ns typical, +0.042 ns fast (``A_ADDR[7]`` of store macro 9), the
  same in every mode; the route stage had read -0.188 ns before the ECO's repair.
* clocks: worst clock slew 68.9 ps at the typical corner (against 150 ps); mean arrival of ``rx3_clk``
  2.657 ns at the slow corner in ``otu3`` (2.428 ns before); port skew at most 0.166 ns against 0.5 ns.
* placement: 286,798 placed cells, 67.3% of the core; 245,751 synthesized; routing: 18.51 m of wire,
  2,253,400 vias, 0 violations, opens or shorts of 287,829 signal nets.
* power 448.8 mW at the typical corner (330.7 internal, 118.0 switching, 97.7 in the clock network);
  static IR drop 0.099% on ``VDD`` and 0.110% on ``VSS``.
* coverage 98.1% of lines and 95.4% of branches; mutants 29 of 30 and 16 of 20 caught, the same five
  survivors as ``runs/012``; gate-level simulation 22 of 22; equivalence and the RTL comparison pass,
  the latter with 5,547 of 87,342 compare points resting on 20,000 random cycles and the error injector
  under ``[[retimed]]``.

Also on this layout: the equivalence checker proves the final netlist equal to the synthesized one (87,430
points, 0.2 minutes), the scan shift simulation passes through all sixteen chains of the final netlist,
four-state and two-state, the nine timing views are built (``make views``), and the flow's route check
passes with no row of its own in ``signoff/pending``. Continuous integration (``.ci/run``) passed at
``b4c5853`` from a clean checkout with no HOME in 31 minutes, and its flow built a final DEF and netlist
byte for byte equal to those of ``build/efec``.

Clock report (``scripts/clock_report.tcl`` on sign-off's parasitics of this run; mode, corner, clock,
group, sinks, insertion, skew, verdict, latest sink)::

    otu3   slow_1p08V_125C  rx3_clk   tree     27625      3.107    0.715  OVER u_rs_decoder.u_key_equation.previous[81]$_DFFE_PN0P_/CLK
    otu3   typ_1p20V_25C    rx3_clk   tree     27625      2.113    0.574  ok   u_rs_decoder.u_key_equation.previous[81]$_DFFE_PN0P_/CLK
    otu3   fast_1p32V_m40C  rx3_clk   tree     27625      1.513    0.457  ok   u_bch_decoder.u_chien.b_value[49]$_DFFE_PP_/CLK
    otu2   slow_1p08V_125C  rx2_clk   tree     27625      3.100    0.715  OVER u_rs_decoder.u_key_equation.previous[81]$_DFFE_PN0P_/CLK
    otu2   typ_1p20V_25C    rx2_clk   tree     27625      2.109    0.574  ok   u_rs_decoder.u_key_equation.previous[81]$_DFFE_PN0P_/CLK
    otu2   fast_1p32V_m40C  rx2_clk   tree     27625      1.510    0.457  ok   u_bch_decoder.u_chien.b_value[49]$_DFFE_PP_/CLK
    clock report: 2 figures over 3.0 ns insertion or 0.6 ns skew, or not read

Insertion and skew now meet their limits at the typical and fast corners, and at the slow corner miss by
0.107 and 0.115 ns (3.977 and 1.769 ns before).

What limits insertion and skew
------------------------------

* Insertion at the slow corner is set by the key equation's gated registers (to 3.115 ns by the flow's
  quick look, median 3.06 ns): their gate's feeder comes through a hub from the side root at the mux, and
  the subtree below the gate spans half the die; the Chien bank's and the syndrome sets' registers come
  next (to 3.10 and 3.03 ns). The main tree's own latest registers come at about 3.11 ns as the balance
  pads them up to the target, which follows the gated registers; a gated tree reached earlier lowers the
  target and the insertion with it.
* Skew at the slow corner is the store macros' lead and two steps: the latest register (3.115 ns) less
  the earliest store macro (2.364 ns, late arrivals). The macros lead their earliest capture register by
  0.5 ns for the read path, the capture registers come up to 0.15 ns before the target (one delay buffer;
  the leaf sizes were to close that but came out short of their foreseen delays), and the macros land up
  to 0.09 ns before their wanted arrival (the steps of delay buffers and feeder sizes).

Next: the gates' feeders reached earlier (the key equation's gate behind no hub, without crowding the side
root), finer steps of delay for the capture leaves and the macros with calibrated leaf and feeder sizes,
and the balance aimed at the capture registers first.
