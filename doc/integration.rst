Integration
===========

``efec`` is delivered as one flat hard block with twelve SRAM macros. One routed database serves all three
timing modes (``otu3``, ``otu2`` and ``shift``). The ports and registers are specified in :doc:`interface`,
and the floorplan, clocks and resets in :doc:`specification`.

Views
-----

``make final`` builds the layout views from a clean checkout under ``build/efec``. The per-mode
constraints are kept in ``flow``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - State
   * - GDS
     - ``build/efec/6_final.gds``
     - built by ``make final``, cells and macros merged by KLayout
   * - LEF abstract
     - ``build/efec/efec.lef``
     - built by ``make final``
   * - netlist
     - ``build/efec/6_final.v``, with supply pins ``build/efec/6_final_power.v``
     - built by ``make final``
   * - SPEF
     - ``build/efec/6_final.spef``
     - built by ``make final``, from the kit's extraction rules, which are nominal: the timing views and
       sign-off take 1.12 times its capacitance at the slow corner and 0.88 times at the fast one
   * - SDC by mode
     - ``flow/efec_otu3.sdc``, ``flow/efec_otu2.sdc``, ``flow/efec_shift.sdc``
     - kept in the repository. They take ``at_mean_arrival`` from the sign-off installation
       (``/opt/signoff/sdc.tcl``) and are read from the project root.
   * - SDC written from the layout
     - ``build/efec/6_final.sdc``
     - built by ``make final``, ``otu3`` only
   * - Liberty by mode and corner
     - ``build/efec/views/efec_<mode>_<corner>.lib`` for ``otu3``, ``otu2`` and ``shift`` at
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - built by ``make views`` from the final layout by ``flow/views.tcl``, each in a session with only its
       own corner loaded, so that no view takes another corner's delays. The mode's constraints are read
       without their ``set_driving_cell`` line, so no arc counts the block's assumed input driver; the
       chip's own drivers and loads take its place. The constraints that each view was written with lie
       beside it (``.sdc``)
   * - register map
     - :doc:`interface`
     -

Every view is built from the routed database of the flow. ``make views`` on the layout that the flow
builds from the RTL of ``505e072`` (README, section Status; ``runs/018``) gives the views of that layout.
Every figure below that depends on the layout names the run in ``runs/`` that measured it.

The timing views show the block's long clock tree: on the layout of the RTL of ``505e072`` the ``otu3``
view at the slow corner gives ``tx_data`` 3.63 to 5.71 ns after a rising edge at ``rx3_clk`` over its
tables' slew and load range, and a hold requirement of up to 2.49 ns on ``rx_data`` after that edge (1.63
to 2.49 ns and 1.17 ns at the fast corner).
The chip balances its neighbors' trees to the block's insertion delay (section Clocks).

Pins
----

The line bus and both line clocks enter at the west edge, the transmit bus leaves at the east edge, and the
ring, scan, reset and mode pins sit on the north edge. The south edge has no pins. The order on each edge is
given in the specification, section Floorplan, and ``flow/pins.tcl`` places the pins by it. The neighbors
should keep the bit order, so that the 320-bit buses cross the chip without twisting.

Clocks
------

``rx3_clk`` and ``rx2_clk`` come from the line neighbor and are asynchronous to each other. ``ring_clk`` and
``scan_clk`` are 25 MHz and asynchronous to both. ``mode_otu3`` selects the line clock of the core and
``scan_mode`` replaces it with ``scan_clk``.

The insertion delay from a block clock pin to every flop and SRAM clock pin must stay within 3.0 ns in both
functional modes, with a skew of at most 0.6 ns. The neighbors' clock trees launch ``rx_data`` and capture
``tx_data``, so the chip must balance them to the block's insertion delay. The port budgets of the SDCs are
taken against the mean arrival of the block's tree. The insertion delay and skew for each mode are taken
from the signed-off timing and recorded in ``runs/``. The port budgets count from the mean arrival of the
registers, so the chip balances to that mean, not to the latest sink. The table gives the figures of the
layout of the RTL of ``505e072`` (``runs/018``), from ``scripts/clock_report.tcl`` on sign-off's
parasitics. Insertion delay is the latest arrival at a register or SRAM clock pin, and skew the spread of
the sinks' mean arrivals.

.. list-table:: Clock figures
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Mean arrival, line clock (ns)
     - Mean arrival, ``ring_clk`` (ns)
   * - ``otu3``
     - slow
     - 2.866
     - 0.581
     - 2.561
     - 1.541
   * - ``otu3``
     - typical
     - 1.923
     - 0.436
     - 1.678
     - 0.988
   * - ``otu3``
     - fast
     - 1.378
     - 0.351
     - 1.169
     - 0.678
   * - ``otu2``
     - slow
     - 2.852
     - 0.581
     - 2.548
     - 1.541
   * - ``otu2``
     - typical
     - 1.915
     - 0.436
     - 1.671
     - 0.988
   * - ``otu2``
     - fast
     - 1.373
     - 0.351
     - 1.164
     - 0.678

The ``ring_clk`` tree reaches 190 registers, with a skew of at most 0.027 ns. In ``shift`` every port is
timed against the ``scan_clk`` pin, so no mean arrival applies there.

The budgets that the neighbors must meet at each port are given in :doc:`interface`, section Ports.

Power
-----

The supply pins are the block's own TopMetal1 straps, ``VDD`` and ``VSS``, 3.0 um wide and running north to
south at a pitch of 50.16 um. The chip must feed them from TopMetal2 straps that run east to west across the
block, with vias at every crossing. Static IR drop inside the block is measured from those crossings
against 3% of the supply per rail, so the drop of the chip's own grid down to the crossings comes on top of
it. The figure assumes a chip grid with one ``VDD`` and one ``VSS`` strap of TopMetal2 in every 100 um,
``VDD`` 25 um and ``VSS`` 75 um above each multiple of 100 um from the block's south edge; the feed points
(``signoff/efec_power.toml``, generated from the final layout by ``scripts/power_sources.py``) are the
crossings of those straps with the block's straps of the same net. A coarser chip grid gives more drop.
The block routes no signal on TopMetal2, which stays free for the chip.

Reset and clock switching
-------------------------

At power-up the selected line clock and ``ring_clk`` must run before the resets are released. A clock that
the block is switched to later must run before the switch, and so must the clock being left.

#. Set ``mode_otu3`` and hold ``scan_mode`` and ``scan_en`` low.
#. Hold ``rst_n`` low for at least 120 ns and ``ring_rst_n`` low for at least 160 ns, together or apart.
#. Release them. The core samples its first line word at the 15th rising edge of the line clock after
   the release of ``rst_n``. The ring node serves headers sampled from the eighth rising ``ring_clk`` edge
   after the release of ``ring_rst_n``, and its first core access waits for recovery. A release within the
   synchronizers' recovery time of an edge moves either figure by one edge.
#. The flywheel locks on the line by itself. ``STATUS`` shows frame and multiframe lock.

To change between OTU3 and OTU2, keep both line clocks running, change ``mode_otu3``, and then give a core
reset of at least 120 ns. The mux switches without a glitch, but the analyzer's data are defined again only
after the reset. A core reset does not touch the ring domain, so the ring may stay in service. Core register
accesses made while the core clock switches or the core is in reset end with error 0x0003.

The output is undefined after the release of ``rst_n`` until the first word sampled after it leaves, at the
527th rising edge of the line clock (the 528th for a release within the synchronizers' recovery time of an
edge). From then on a word sampled at rising edge *t* of the selected line clock leaves on
``tx_data`` from edge t + 512, and ``tx_sof`` with it, in both modes.

Scan
----

The block has sixteen scan chains of equal length (within one flop), from ``scan_in[i]`` to
``scan_out[i]``, with the ring domain at the end of the last chain behind a lockup latch. The clock muxes'
select registers and capture controllers are not on the chains.

#. With every clock running, raise ``scan_mode`` and hold it for the whole test. Hold ``rst_n`` and
   ``ring_rst_n`` high. Set ``mode_otu3`` high to capture into the core or low to capture into the ring
   domain, one domain for each pattern.
#. Raise ``scan_en`` and shift on ``scan_clk`` (25 MHz). ``scan_en`` must stay high for at least two cycles
   of the capture clock before it falls, so that the capture controller sees it. The block reads the line
   and ring inputs as 0 while ``scan_en`` is high, so the tester may change them at any time during the
   shift; a pattern's values on them count from the fall of ``scan_en``.
#. Lower ``scan_en`` for at least 16 cycles of the capture clock, 120 ns for the core and 640 ns for the
   ring domain. The block gives itself one capture pulse, the 11th rising edge of ``rx3_clk`` or
   ``ring_clk`` after ``scan_en`` falls. ``scan_en`` may change from a rising edge of ``scan_clk`` until
   16 ns after it, and must be stable from 24 ns before the next rising edge until that edge.
#. Raise ``scan_en`` and shift the response out while the next pattern goes in.
#. To leave scan, lower ``scan_mode`` with every clock running, then reset both domains.

Ring node
---------

The ring node has node number 1 (``RING_NODE_ID`` of ``ring_node``), which this netlist fixes. A ring
master addresses the block by that number in the header flit, as :doc:`interface` describes, and keeps one
request to it outstanding at a time.
