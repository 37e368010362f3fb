Functional inputs held while shifting, wide gated subtrees and the store capture lead
=====================================================================================

Sign-off of ``build/efec`` at the flow of ``7d4269b`` (``runs/007``) left setup at -0.102 ns in ``otu3`` at
the slow corner, shift-mode hold at -2.41 ns at 340 data pins fed by the functional inputs, and the clock
skew at 0.714 ns. This record follows the RTL change and the flow builds that came after it. Builds
``efec12`` to ``efec16`` are full builds of the RTL of ``a93d744``; their figures are the flow's own timing
(extracted wires read back, slow corner, ``otu3``) and ``scripts/clock_report.tcl`` on the flow's own
extraction at the slow corner in ``otu3`` alone (a quick look, no verdict). The flow's slow corner read
about 0.06 ns better than sign-off's in ``runs/007``.

What was found
--------------

* Shift hold at the functional inputs is not a matter of padding: the registers shift on ``scan_clk``
  through the whole tree, 2.9 ns after the pin, and the otu3 input budget leaves no room for that much
  delay. The RTL now holds ``rx_data``, ``rx_sof``, ``ring_in_data`` and ``ring_in_valid`` at 0 while
  ``scan_en`` is high (``a93d744``, specification section Scan); in shift mode the case analysis on
  ``scan_en`` then leaves those pins no timed path. The bench, lock, design and coverage pass on this RTL
  (``signoff run --only lock,design,bench,coverage``, 1.0 words a cycle).
* The new synthesis placed the key equation's 515 gated registers over half the die. Their subtree's nets
  were routed at the least width, and its registers came 0.75 ns later than the estimate that balanced
  their gate (3.39 ns against a mean of 2.38 ns, ``efec13``). The gates' feeders and the gated subtrees'
  upper nets are now routed wide; the gated registers' latest fell from 3.39 to 3.01 ns (``efec14``).
* The setup repair stopped at the layout tool's default price of area against period with 56% of the core
  free; at 20% of area for 1% of period (``tools/layout_settings.tcl``) it went on, but the worst ends
  were then a store macro's read path, which no repair can shorten.
* Store macro 2's capture registers sat 0.1 ns before the main tree's mean, so its read path kept only
  0.04 ns of the macro's lead after derates and missed by 0.11 ns. Clocking that macro earlier widens the
  skew by as much (``efec14``: skew 1.32 ns). Instead the capture registers' leaf buffers get delay
  buffers until the earliest capture register comes 0.5 ns after its macro by the estimate (118 delay
  buffers in ``efec16``).
* The tree builder's small trees around the muxes were balanced against the core tree behind the core
  mux's gate: it put three buffers in front of that gate (0.33 ns more on every core register) and 2.5 ns
  of delay in front of the mux's select registers (3.17 ns). The gate now takes the line mux's output
  ahead of every buffer, and the builder no longer balances against what lies behind the gates
  (``-no_insertion_delay``): the select registers come at 0.89 ns.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup WNS, TNS (flow)
     - Hold WNS (flow)
     - Insertion, skew (flow, quick look)
   * - ``efec12``
     - RTL of ``a93d744``, flow of ``99209f1``
     - -0.11, -1.02
     - +0.05
     -
   * - ``efec13``
     - ECO setup repair priced at 20% of area for 1% of period
     - -0.11, -0.97 (store macro 2's read path)
     - +0.05
     - 3.559, 1.450 (key equation registers latest)
   * - ``efec14``
     - gated subtrees' upper nets and gate feeders wide; macros aimed 0.5 ns before their capture
       registers
     - -0.02, -0.02
     - +0.06
     - 3.162, 1.317 (store macros earlier)
   * - ``efec16`` (``build/efec``)
     - macros back at 0.35 ns before the mean; capture leaves delayed 0.5 ns behind their macro; core mux
       gate ahead of every buffer; builder trees not balanced behind gates
     - 0.00, 0.00
     - +0.04
     - 3.282, 1.178

Trials that decided nothing kept: the layout tool's own routed clock tree repair, run on ``efec12``'s
routed database, changed 32 clock cells and left the core skew as it was, since it counts the mux select
registers with the core tree; its routed timing repair on ``efec13`` (three rounds, undoing the last) moved
the worst setup from -0.111 to -0.104 ns and no further, the read path having no logic to rebuild. A build
``efec15`` with the builder's trees unbalanced behind the gates put three buffers in front of the core
mux's gate (core registers 0.33 ns later by the estimate) and was stopped at routing; ``efec16`` moves the
gate ahead of all of them.

``efec16`` is the flow of ``27f3221`` built from the placement of ``efec14`` (same RTL, synthesis and
placement scripts), and is the layout now under ``build/efec``: 245,763 synthesized cells, die 3508.8 x
2713.6 um, no router violation, no unrouted net; global route exceeds the adjusted capacity (Metal2 held
to 35%) on 5,050 edges, all within the raw tracks, as in every earlier run.

Open after these builds
-----------------------

* Insertion and skew by the quick look: 3.282 ns and 1.178 ns at the slow corner. The latest register is
  still under the key equation's gate (3.01 ns by the sink dump of ``efec14``), and the earliest sink is a
  store macro. The gate's registers span half the die under one gate cell; the next change is a copy of
  that gate for each of its subtree's top nodes, placed beside the node, so that the gated registers hang
  at the depth of the main tree's leaves. The macros lead the main tree's mean by 0.35 ns by design (the
  store read path), so the skew over every sink cannot come under 0.6 ns until the registers' spread is
  under about 0.3 ns.
* Sign-off of this layout, in groups with their own output folders, as far as it had come at this
  record: size, structure, equiv and crossings pass (``--only logic``; its rtl check was still running);
  placement (285,579 placed cells, 66.6% of the core), macros, grid, antenna, power (448 mW at the
  typical corner, 98 mW of it in the clock) and static IR drop (0.119% on ``VDD``, 0.102% on ``VSS``)
  pass (``--only placement,macros,grid,antenna,power,ir,...``). The timing group (slack, clocks,
  electrical, constraints) and the routing check were still running; the decks had not been started.
  Setup, hold and shift-mode hold of this layout are therefore not yet judged.
* The project's own checks on this layout: the equivalence checker proves the synthesized netlist equal to
  the RTL and the final netlist equal to the synthesized one, and the scan shift simulation passes through
  all sixteen chains (1,737 flops each) of the final netlist.
* The mutant bench's compile was tried alone beside one layout run: one compiler process held 42 GB of the
  machine's 47 after 43 minutes and was stopped.

Excerpts of the sign-off groups on this layout (``signoff run signoff/efec.toml --only ...``)::

    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  crossings    11 of 11 items passed, 180 s
    PASS  antenna      1 of 1 items passed, 269 s
    PASS  placement    3 of 3 items passed, 277 s
    PASS  grid         7 of 7 items passed, 401 s
    PASS  macros       11 of 11 items passed, 411 s
    PASS  power        5 of 5 items passed, 753 s
    PASS  ir           2 of 2 items passed, 1656 s
    drop/VDD 0.1185 % (at most 3), 1.42 mV at rebuffer80314 (2190.31, 600.742)
    drop/VSS 0.10217 % (at most 3), 1.23 mV at side_macro_5703 (118.32, 1330.95)
