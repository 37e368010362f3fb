Store branches, channel trees and closing rounds of the routed clock balance
==========================================================================

The layout of ``c138618`` (``runs/013``) passed the whole sign-off, but by ``scripts/clock_report.tcl`` on
sign-off's parasitics its clock insertion delay was 3.107 ns and its skew 0.715 ns at the slow corner,
against the 3.0 ns and 0.6 ns of the specification (section Clock insertion and skew). This record follows
the flow changes of ``55372c6`` and the builds that led to them. Every build is made from the synthesized
netlist, floorplan and placement of ``build/efec`` (the RTL of ``a93d744``; the stages up to placement are
unchanged), from the clock tree stage on, at eight threads; a build took 10 to 15 minutes to the final
database.

What was found
--------------

On the layout of ``c138618`` (per-pin arrivals on sign-off's parasitics, slow corner, ``otu3``, late arrival
with the derate):

* the latest registers were the key equation's (3.06 ns in the middle, 3.115 at the latest) and the Chien
  bank's (3.095 ns): every gate hung on one side root net at the mux that also carried the hubs' long wires
  (0.54 to 0.92 ns from the side root to a hub), and the Chien bank's hub sat in the middle of feeders
  spread over 1.8 mm, 1.2 mm past the gate;
* the skew came from the store: a macro 0.66 ns before its own capture registers (rounded down by one delay
  buffer and moved 0.1 ns by the last round's routing), capture registers up to 0.15 ns below the latest;
* the capture registers' leaves held other registers, which the routed balance took to the top with them.

Changes, in the order tried:

* a driver of its own beside the mux for each large gate far from the mux and for each hub; hubs at the
  corner of their feeders nearest the mux (``efec38``: the key equation's registers 0.26 ns earlier by the
  placement's estimate, the Chien bank's 0.46 ns);
* the macros placed to the nearest step within a window rather than rounded down; capture leaves sized and
  padded together; registers whose way to their leaf's parent crosses a macro row moved (``efec38`` to
  ``efec43``);
* a first balance round on the global routes' estimate ahead of the route stage's repairs (``efec39``); the
  target of the first routed round held in later rounds, at most 2.92 ns (``efec40``, ``efec45``);
* a branch of its own for each store macro, with a store node beside the macro driving the macro's feeder
  and the leaves of its 32 capture registers (``efec41``), three delay buffers in front of each capture leaf
  at the start (``efec43``);
* leaves and nodes far from their parents moved to parents with room or traded (``efec42`` to ``efec44``);
* a window of 0.25 ns below the target (``efec44``); 0.35 ns and 0.5 ns left deep BCH paths from the late
  end to the early end 0.34 to 1.08 ns short of setup, 0.2 ns missed as well (``efec48``);
* trees of their own for the registers of the two pin channels between macro rows, on the nearer half's
  node (``efec45``, ``efec46``);
* a macro lead of 0.42 ns (at least 0.37), macros within 0.52 ns of the latest register, the store branches
  following the latest register (``efec47`` to ``efec51``);
* closing rounds that add delay buffers only at leaves, then none (``efec49``, ``efec50``), with a tolerance
  of half a delay buffer before a branch loses one (``efec52``);
* in the ECO, setup misses left after the first repair pass mended by the clock: one delay buffer in front
  of the capturing register's leaf, or one fewer in front of the launching register's leaf, where hold and
  the launched paths allow (``efec49`` onwards, hold margin 0.02 ns from ``efec52``).

Builds
------

Quick look: ``scripts/clock_report.tcl`` on the flow's own final extraction read at sign-off's slow
capacitance (1.12), ``otu3`` at the slow corner only, so no verdict; setup from the flow's own timing
after the ECO.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Flow setup WNS (ns)
     - Insertion, skew (ns)
   * - ``efec38``
     - drivers of their own for large gates, hubs at the near corner, macro window
     - -1.08 (deep BCH path across the window)
     - 3.081, 0.763 (a leaf of store macro 7 567 um from its parent)
   * - ``efec39``
     - balance on the global routes, window 0.35 ns, joint capture leaf steps
     - -0.20
     - not read
   * - ``efec40``
     - held target, far large gates only
     - -0.04
     - 2.939, 0.635
   * - ``efec41``
     - store branches
     - -0.46 (the tree stage's repairs stopped on the read path)
     - not read
   * - ``efec43``
     - capture leaves start three delay buffers late; parent trades
     - -0.34
     - 3.142, 0.743
   * - ``efec44``
     - window 0.25 ns; moves to parents with room
     - 0.00
     - 3.021, 0.613
   * - ``efec45``
     - channel trees behind a hub on the trunk
     - 0.00
     - not read; both halves 0.2 ns later (the channel wires beside the trunk's)
   * - ``efec46``
     - channel trees on the half's node; target at most 2.92 ns
     - -0.38
     - not read (the capture limit fell by 0.03 ns for each macro in turn: an error, mended in ``efec47``)
   * - ``efec47``
     - lead 0.42 ns, four routed rounds
     - 0.00
     - 3.024, 0.667
   * - ``efec48``
     - window 0.2 ns, half-buffer tolerance at nodes
     - -0.19
     - not read
   * - ``efec49``
     - leaf-only closing rounds
     - -0.22; -0.12 with the clock repair in the ECO
     - 2.989, 0.657
   * - ``efec50``
     - removal-only last round, macros within 0.52 ns of the latest register, clock repair
     - 0.00
     - 2.951, 0.746 (two store branches lost a delay buffer in the last round)
   * - ``efec51``
     - store branches follow the latest register
     - -0.33 (three ECO passes)
     - 2.932, 0.608
   * - ``efec52``
     - half-buffer tolerance for store branches
     - -0.02; 0.00 with a hold margin of 0.02 ns in the clock repair
     - as ``build/efec`` below
   * - ``build/efec`` (flow of ``55372c6``)
     - the same, rebuilt by ``make final`` from the clock tree stage
     - 0.00 (the clock repair moved 7 leaves in the ECO's second pass)
     - 2.898, 0.543

``efec42`` was stopped during the tree stage when ``efec43`` replaced it. Setup after the ECO varied from
build to build with where the window put the two ends of the deep BCH and line input paths; the repairs of
their logic stopped with the worst path unmended at any price of area (``efec46``: -0.38 ns at 20, 60 and
200), which is why the clock repair was added.

The rebuilt layout reproduced ``efec52`` up to the ECO (the same register arrivals in every round of the
route stage). Its tree stage: 828 registers in two channel trees, 109 registers moved off far leaves, 24
leaves left empty and removed, 12 leaves or nodes moved to nearer parents. Its route stage: the balance on
the global routes moved 395 delay buffers (registers from 2.068 to 2.756 ns by that estimate); the routed
rounds found the registers from 2.522 to 2.879 ns (target 2.869 ns) and moved 113, 58, 16 and 7 delay
buffers, ending at 2.621 to 2.896 ns; 701 delay buffers stand in the final netlist. Global route: none
beyond the raw tracks (5,076 edges over the adjusted capacity by 9,851 tracks, all with free tracks, after
the route stage's repairs); the router ends with no violation. The flow's route check passes with an
empty ``signoff/pending``.

Sign-off of the layout (``build/efec``)
---------------------------------------

``signoff run signoff/efec.toml --record -j 12`` at ``4c771d2`` (the flow of ``55372c6``), 84 minutes,
with 64 GB of swap in files under ``/var/cache`` (29 GB of it in use when looked at during the mutants):
**SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels and faults not applicable; the record written
to ``runs/signoff.csv``, not compared. Excerpt::

    PASS  slack        63 of 63 items passed, 2225 s
    PASS  electrical   28 of 28 items passed, 2205 s
    PASS  lvs          11 of 11 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 2255 s
    PASS  mutants      2 of 2 items passed, 2797 s
    PASS  rtl          7 of 7 items passed, 3242 s
    PASS  clocks       21 of 21 items passed, 3983 s
    PASS  ir           2 of 2 items passed, 4068 s
    PASS  routing      6 of 6 items passed, 5010 s
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (``build/signoff/efec/report.json``):

* setup, worst: ``otu3`` +0.018 ns slow (``B_DOUT[13]`` of store macro 4 to its capture register),
  +2.761 ns typical, +3.163 ns fast; ``otu2`` +5.184, +5.873, +6.266 ns; ``shift`` +5.410, +6.052,
  +6.404 ns; no end misses.
* hold, worst: +0.045 ns slow, +0.066 ns typical, +0.054 ns fast (write data into store macro 3), the same
  in every mode.
* clocks: worst clock slew 79.5 ps at the typical corner (against 150 ps); mean arrival of ``rx3_clk``
  2.576 ns at the slow corner in ``otu3``; port skew at most 0.091 ns in ``otu3`` and ``otu2`` against
  0.5 ns, 0.397 ns in ``shift`` against 1.2 ns.
* placement: 286,157 placed cells, 67.2% of the core; 245,751 synthesized; routing: 18.45 m of wire,
  2,240,540 vias, 0 violations, opens or shorts of 287,189 signal nets.
* power 451.8 mW at the typical corner (333.4 internal, 118.4 switching, 101.0 in the clock network);
  static IR drop 0.144% on ``VDD`` and 0.128% on ``VSS``.
* coverage 98.1% of lines and 95.4% of branches; mutants 29 of 30 and 16 of 20 caught, the same five
  survivors as ``runs/012``; gate-level simulation 22 of 22; the RTL comparison passes with 5,568 of
  87,342 compare points resting on 20,000 random cycles and the error injector under ``[[retimed]]``.

Clock report (``scripts/clock_report.tcl`` on sign-off's parasitics of this run; mode, corner, clock,
group, sinks, insertion, skew, verdict, latest sink)::

    otu3   slow_1p08V_125C  rx3_clk   tree     27625      2.890    0.546  ok   u_rs_decoder.u_key_equation.window[76]$_DFF_PN0_/CLK
    otu3   typ_1p20V_25C    rx3_clk   tree     27625      1.954    0.445  ok   u_rs_decoder.u_key_equation.window[76]$_DFF_PN0_/CLK
    otu3   fast_1p32V_m40C  rx3_clk   tree     27625      1.387    0.356  ok   u_rs_decoder.u_key_equation.window[73]$_DFF_PN0_/CLK
    otu2   slow_1p08V_125C  rx2_clk   tree     27625      2.879    0.546  ok   u_rs_decoder.u_key_equation.window[73]$_DFF_PN0_/CLK
    otu2   typ_1p20V_25C    rx2_clk   tree     27625      1.948    0.445  ok   u_rs_decoder.u_key_equation.window[73]$_DFF_PN0_/CLK
    otu2   fast_1p32V_m40C  rx2_clk   tree     27625      1.383    0.356  ok   u_rs_decoder.u_key_equation.window[76]$_DFF_PN0_/CLK
    clock report: insertion within 3.0 ns and skew within 0.6 ns in every mode and corner

The earliest sink, which sets the skew, is store macro 2's clock pin; the ring clock's tree (190 sinks)
has 1.708 ns and 0.017 ns at the slow corner.

What limits the figures and what is left
----------------------------------------

* The store read path is the worst setup path at sign-off (+0.018 ns) with the macro 0.37 to 0.42 ns ahead
  of its capture registers; a larger lead would widen the skew, whose margin is 0.054 ns.
* Setup after the ECO varied from build to build (see Builds); the clock repair in the ECO closed the last
  two builds, but a change that moves the tree may need its margins again.
* The equivalence checker's proof of the final netlist against the synthesized one and the scan shift
  simulation ran in continuous integration at ``e954cfa`` (``runs/runs.rst``, row 21), whose flow built a
  final DEF and netlist byte for byte equal to those of ``build/efec``: equivalent (0.1 minutes), and the
  scan shift simulation passes; continuous integration passed end to end in 29 minutes.
* The layout scripts of ``36bdd6a`` put the far-leaf sink moves into the near-sink procedure, the
  destruction of cut nets' wires into one helper and drop an argument that every call set alike; a build
  with them from the clock tree stage gave a final DEF and netlist byte for byte equal to those of
  ``build/efec``. Continuous integration was not run again after that commit.
