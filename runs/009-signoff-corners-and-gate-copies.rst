Sign-off's corners in the flow, clock nets at the least width, and repeaters to far clock pins
=============================================================================================

Sign-off of the layout of ``27f3221`` (``efec16``, ``runs/008``) in groups found setup at -0.310 ns in
``otu3`` at the slow corner, where the flow's own timing had read 0.00 ns, and hold at -0.007 ns at the fast
corner of ``otu3`` and ``otu2`` at 16 data inputs. This record follows the flow changes of ``d318b63`` and ``4b5b58f`` and
the builds that came after them, all from the RTL of ``a93d744``. The layout under ``build/efec`` is build
``efec23``, the flow of ``4b5b58f``.

Sign-off of the layout of ``27f3221``
-------------------------------------

``signoff run --only`` in groups, each with its own output folder:

* timing (1,648 s to the slack check; the session ended before clocks, sdc, constrained and exceptions):
  parasitics, electrical and corners pass. Slack fails at setup in ``otu3`` at the slow corner, -0.30954 ns
  at 17 of 56,236 ends (TNS -1.541 ns), from ``u_bch_decoder.u_chien.owner_a`` to
  ``u_bch_decoder.u_chien.current[74]``, and at hold at the fast corner, -0.006853 ns in ``otu3`` and
  -0.006628 ns in ``otu2`` at 16 ends from ``rx_data[123]`` into ``u_line_input``. Shift-mode hold passes,
  so its pending row was removed: the RTL of ``a93d744`` cured it.
* rtl (2,638 s): every compare point passes with the error injector under ``[[retimed]]``; 5,529 of
  87,342 points rest on 20,000 random cycles. The pending row for the register comparison was removed.
* routing (1,243 s): passes.

What was found
--------------

* The flow's timing and sign-off's differed by 0.39 ns on the worst path, in two ways. Sign-off times
  its extraction with 1.12 times the capacitance at the slow corner and 0.88 times at the fast one (its
  SPEF carries ``*C_UNIT 1.12 PF``); the flow read its own at 1.0. And sign-off's extraction reads a net
  of the wide non-default rule at the layers' least width: on the trunk, the gates' side root and the
  macro side roots its resistance was 1.5 to 1.6 times the flow's (1,726 against 1,102 ohm on the trunk,
  3,069 against 1,969 on the gates' side root), while a signal net agreed within 1%. The gates' side root
  then took 1.157 ns at sign-off against 0.880 ns in the flow, so the BCH Chien bank's gated registers
  launched 0.29 ns later than the flow had timed them.
* Each stage now reads its extraction as sign-off's two corners do (``extract_corner_parasitics``), and
  the core tree's long nets keep the double spacing but the least width, so both extractions see the same
  wires. The quick clock look on the flow's extraction then came within 0.002 ns of the clock report on
  sign-off's parasitics (3.477 against 3.479 ns).
* The shift-mode hold repair, run after the otu3 ECO, lengthened delay cells on otu3 paths that it cannot
  see: two delay cells at ``u_bch_decoder.u_chien.a_value[42]`` grew from ``dlygate4sd1`` to
  ``dlygate4sd3`` and ``dlygate4sd2``, and setup fell from 0.00 to -0.27 ns (``efec17``). It now runs
  first, and the otu3 ECO, setup then hold, follows it.
* Repeaters every 1.2 mm on the core tree's long wires (``efec17``, 35 repeaters) made the tree later, not
  earlier: each stage of ``sg13g2_buf_16`` driving such a wire took 0.21 to 0.23 ns at the slow corner,
  and the trunk's far branch went from 0.56 to 0.76 ns. They were dropped.
* The key equation's 515 gated registers lie over half the die under one gate. Copies of a clock gate, one
  for every further group of at most 64 of its registers (the 24 gates got 81 copies, 105 gate pins on 16
  feeders and two hubs), brought the latest register from 3.561 ns (``efec19``, without copies) to
  3.477 ns (``efec18``) by the flow's extraction at sign-off's capacitance; moving the original gate
  beside its own group as well made it 3.697 ns (``efec20``). Sign-off's equiv, structure and crossings
  checks passed the copies, but the equivalence checker found no partner for them and gave no answer on
  the final netlist against the synthesized one after 20.6 minutes, where it proves the netlist without
  copies in about a minute. Continuous integration needs that proof, so the copies were taken out again.
* Sign-off's timing group on ``efec18`` passed slack in every mode at every corner (worst setup +0.069 ns
  at the slow corner in ``otu3``, on store macro 1's read path; worst hold +0.042 ns at the fast corner,
  at store macro 8's ``B_ADDR[8]``), electrical limits, parasitics, corners, constraints and exceptions,
  but its clock check failed 8 register clock pins over the 150 ps slew limit at the typical corner
  (332.7 ps at the key equation's ``window[89]``). That register lay 2.2 mm from its leaf buffer: the
  key equation's registers are placed near their logic all over the half die, and a median split leaves
  such a register in a leaf with distant ones. Every register, gate or macro clock pin more than 400 um
  from its driver now gets a repeater for each 400 um (``ct_reach_far_sinks``; 20 in ``efec23``).
* What is left of insertion and skew: by the flow's extraction at sign-off's capacitance (``efec18``),
  98% of the 27,651 sinks of the core tree arrive between 2.37 and 2.90 ns, and 99.9% by 3.07 ns; the
  latest are the key equation's scattered registers, and the store macros, which lead for their read
  path, come earliest (store macro 0 at 2.20 ns). A skew of 0.6 ns with the macros 0.2 ns ahead needs the
  registers within 0.4 ns, which this tree does not give; a tree with matched wire lengths to every leaf,
  and the key equation's registers placed together, are the next changes.
* The ECO's setup repair at 40% of area for 1% of period in place of 20% left -0.05 ns where 20% left
  -0.01 ns (``efec24`` against ``efec23``); the setting stays at 20%.

Builds
------

Figures from the flow's own timing at sign-off's capacitance (slow corner, ``otu3``), and the quick clock
look: ``scripts/clock_report.tcl`` on the flow's extraction, read at 1.12 times its capacitance, at the slow
corner in ``otu3`` alone.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup WNS, TNS (flow)
     - Hold WNS (flow)
     - Insertion, skew (quick look)
   * - ``efec17``
     - corners read as sign-off's; repeaters on long clock wires; shift hold repair after the ECO
     - -0.27, -0.27
     - +0.05
     - 3.957, 1.724
   * - ``efec18``
     - no repeaters; clock nets at the least width; shift hold repair first; gate copies and hubs
     - 0.00, 0.00
     - +0.05
     - 3.477, 1.273
   * - ``efec19``
     - as ``efec18`` without gate copies
     - -0.04, -0.67
     - +0.06
     - 3.561, 1.348
   * - ``efec20``
     - as ``efec18`` with the original gate moved beside its group
     - 0.00, 0.00
     - +0.06
     - 3.697, 1.536
   * - ``efec21``
     - the committed flow of ``d318b63`` from ``efec18``'s placed database: DEF and netlist byte for byte
       ``efec18``'s
     - 0.00, 0.00
     - +0.05
     - as ``efec18``
   * - ``efec22``
     - as ``efec18`` with repeaters to clock pins over 400 um from their driver (32)
     - -0.06, -0.64
     - +0.05
     -
   * - ``efec23`` (``build/efec``)
     - as ``efec22`` without gate copies (20 repeaters), flow of ``4b5b58f``
     - -0.01, -0.02
     - +0.06
     - 3.977, 1.769 (clock report on sign-off's parasitics)
   * - ``efec24``
     - as ``efec23`` with the ECO's setup repair at 40% of area for 1% of period
     - -0.05, -0.06
     - +0.06
     -

Sign-off of the layout of ``4b5b58f``
-------------------------------------

``signoff run --only GROUP``, each with its own output folder, on ``build/efec`` at commits ``4b5b58f`` to
``c57dd2c``:

* timing: slack passes in every mode at every corner, 63 of 63 items, TNS 0 everywhere. Worst setup,
  slow corner: +0.044 ns in ``otu3`` (``u_rs_decoder.u_lists.outer_mask[12]`` from ``slot_record[7]``),
  +4.089 ns in ``otu2``, +5.159 ns in ``shift``; typical +2.627 ns and fast +3.073 ns in ``otu3``. Worst
  hold: +0.110 ns slow, +0.081 ns typical, +0.054 ns fast, the same in every mode (store macro inputs,
  ``A_ADDR``). The store read path, ``B_DOUT`` to the capture registers, has +0.147 ns at the slow corner.
  Electrical, parasitics and corners pass, and so do clocks (worst clock slew 82.5 ps against
  the 150 ps that failed 8 pins of ``d318b63``; mean arrival of ``rx3_clk`` 2.428 ns at the slow corner),
  constraints, exceptions and sdc.
* layout: placement (285,713 cells, 66.6% of the core), macros, grid, antenna, routing (18.31 m of wire,
  2,234,125 vias), power (448.2 mW at the typical corner: 330.1 internal, 118.1 switching, 98.0 in the
  clock network) and static IR drop (0.116% on ``VDD``, 0.135% on ``VSS``) pass.
* logic: size (245,750 synthesized cells), structure, equiv and crossings pass, and so does the RTL comparison (rtl, 2,668 s),
  with the error injector under ``[[retimed]]`` and 5,533 of 87,342 compare points resting on 20,000
  random cycles rather than a proof.
* decks: DRC and LVS pass (the kit's deck without its extra rules, as sign-off runs a design of this size;
  density not checked; the SRAM macros are black boxes). A first run was stopped by the machine running
  out of memory beside the layout, timing and routing groups (the routing check ran twice, in the layout
  group and on its own); the second ran beside the logic group alone.
* lock and design pass on this commit. Bench and coverage passed on the RTL of ``a93d744`` (``runs/008``)
  and were not run again; mutants and gate-level simulation were not run (``signoff/pending``).
* By ``scripts/clock_report.tcl`` on sign-off's parasitics: insertion 3.977 ns (``otu3``) and 3.970 ns
  (``otu2``) at the slow corner, 2.660 ns typical, 1.886 ns fast; skew 1.769, 1.230 and 0.911 ns. The
  latest sink is ``u_rs_decoder.u_key_equation.window[89]``, 2.2 mm from its leaf buffer, now behind five
  repeaters (3.479 ns on the layout of ``d318b63`` without them, where its clock edge broke the slew
  limit); the earliest are the store macros' clock pins.

Also on this layout: the equivalence checker proves the final netlist equal to the synthesized one
(87,430 points, 0.2 minutes), and the scan shift simulation passes through all sixteen chains of the
final netlist, four-state and two-state. The flow's own timing reads -0.01 ns of setup on
``u_bch_decoder.u_chien.result_status[1]``, where sign-off reads +0.062 ns; that miss stands in
``signoff/pending`` as a row of the project's own, which the route check reads.

Next: a core tree with matched wire lengths to every leaf, and placement that keeps the key equation's
registers together, for insertion and skew; the mutants and gate-level simulation need a machine with
more memory, or a smaller block.

Excerpts of the sign-off groups on this layout (``signoff run signoff/efec.toml --only ...``)::

    PASS  electrical   28 of 28 items passed, 1590 s
    PASS  parasitics   3 of 3 items passed, 1593 s
    PASS  corners      15 of 15 items passed, 1598 s
    PASS  slack        63 of 63 items passed, 1599 s
    PASS  exceptions   3 of 3 items passed, 3563 s
    PASS  constrained  26 of 26 items passed, 3564 s
    PASS  clocks       21 of 21 items passed, 3564 s
    PASS  sdc          32 of 32 items passed, 3564 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  antenna      1 of 1 items passed, 405 s
    PASS  grid         7 of 7 items passed, 680 s
    PASS  macros       11 of 11 items passed, 688 s
    PASS  power        5 of 5 items passed, 764 s
    PASS  ir           2 of 2 items passed, 2023 s
    PASS  routing      6 of 6 items passed, 2733 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    11 of 11 items passed, 157 s
    PASS  rtl          7 of 7 items passed, 2668 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    figures: period_ns=7.4388 setup_slack_ns=0.043765 hold_slack_ns=0.054342 timed_endpoints=1.936e+05
    drop/VDD 0.11633 % (at most 3), 1.4 mV at _241979_ (2186.25, 600.74)
    drop/VSS 0.13517 % (at most 3), 1.62 mV at side_macro_5693 (118.32, 1338.51)
    PASS  lvs          11 of 11 items passed, 3497 s
    PASS  drc          3 of 3 items passed, 3632 s

Clock report (``scripts/clock_report.tcl`` on sign-off's parasitics), slow corner: mode, corner, clock, group,
sinks, insertion (ns), skew (ns), latest sink, earliest sink::

    FIGURE otu2 slow_1p08V_125C ring_clk tree 190 1.707 0.014 u_ring_node.response_data[11]$_DFFE_PN0P_/CLK u_ring_node.ring_out_data[8]$_DFF_PN0_/CLK
    FIGURE otu2 slow_1p08V_125C rx2_clk tree 27625 3.970 1.769 u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK u_line_store.g_macro[0].u_ram.u_macro/B_CLK
    FIGURE otu3 slow_1p08V_125C ring_clk tree 190 1.707 0.014 u_ring_node.response_data[11]$_DFFE_PN0P_/CLK u_ring_node.ring_out_data[8]$_DFF_PN0_/CLK
    FIGURE otu3 slow_1p08V_125C rx3_clk tree 27625 3.977 1.769 u_rs_decoder.u_key_equation.window[89]$_DFF_PN0_/CLK u_line_store.g_macro[0].u_ram.u_macro/B_CLK
