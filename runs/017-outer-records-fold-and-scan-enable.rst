Outer records, fold intake, core read data, scan_en timing and the route check: one new layout
=================================================================================================

Three RTL faults, an untimed scan input and a route check that read the layout before the ECO were mended
together, so that the block was laid out once more. This record follows each fault from its failing test
to the new layout and its sign-off run. The RTL of the layout is that of ``6cb80ae``; later commits change
constraints, scripts, the testbench and documents.

Faults and their tests
----------------------

Each test was written from the specification into the project's testbench and seen to fail on the RTL
before its mend.

**Outer corrections repeated every eighth multiframe.** ``rs_lists`` kept six records tagged with the
codeword and the low three bits of the multiframe count, and a record stayed marked corrected until a
later Chien search reopened it. A codeword with zero syndromes starts no search, so eight multiframes
later the same tag matched the old record and its corrections were applied again. Six records were also
too few: codeword 18 reopened codeword 12's record in the cycle of codeword 12's last parity-lane gather.
The records are now eight, taken in start order, and each is cleared by a countdown loaded at its open
that ends with the last query that reads it (173 to 193 cycles after the open). The schedule model gives
a reuse margin of 64 cycles at codeword 12, where it was 0. The testbench run ``outer`` puts eight data
symbols of codeword 20, and parity symbols 12 to 15 of codeword 12 with a data symbol of codeword 18, into
uncorrectable inner codewords of multiframe 2, and checks the output, counters and log there and eight
multiframes later. On the RTL before the mend::

    BENCH FAIL outer codewords corrected: counter 2 is 33, expected 38 (time 49768000, word 6602)
    BENCH FAIL outer codewords corrected: counter 3 is 37, expected 38 (time 49768000, word 6602)
    BENCH FAIL tx word row 165 word 91 (row bit 29280) is 0, expected 1 (time 124268000, word 16618)

**Inner lists lost at P = 320.** ``bch_lists`` handed one list at a time to ``rs_fold``, which took the
next only after the previous one's position decode and dispatch, 14 to 17 cycles a list, so six or seven
lists of a row reached the fold and the rest backed up and were discarded. The fold now takes a list of n
corrections in 1 + ceil(n/2) cycles, up to four lists wait for their answers in slots, and each set bus
has its own fold engine, since 128 folds a row do not fit into 102 cycles at one a cycle. The run
``capacity`` puts P/320 of the inner codewords in error, 1 to 8 bits and then exactly 8, with the block
built at P = 96 and P = 320 (``make bench-positions``). At P = 320 before the mend::

    BENCH FAIL capacity: counter 6 is 165, expected 0 (time 38408000, word 5075)
    BENCH FAIL 15 failures, 671 mismatched words

.. list-table:: Lists reaching the fold, 30 loaded rows
   :header-rows: 1

   * - Load
     - Lists a row
     - Cycles between lists (mean, least, most)
     - Counter 6
   * - P = 320, every codeword, before
     - about 6.3
     - 17.6, 15, 29
     - 324
   * - P = 320, every codeword, after
     - 16
     - 6.8, 2, 20
     - 0
   * - P = 96, 3 in 10, before and after
     - 4.8
     - 22.8 (after 5 least), 57 most
     - 0

The schedule model now includes the fold: at P = 320 the last list leaves the bank 127 cycles after the
row's end and its last fold is written at 152, 51 cycles before the earliest key-equation start. The
second engine and the slots are built at every P, about 7,000 cells at P = 40, where they are not needed.

**Read data cleared by a core reset.** ``ring_core_access`` reset its read data with ``rst_n`` although
the ring side may take it after a core reset that follows the acknowledge. The read data now has no
reset. The runs ``registers`` and ``otu2`` end with a core reset swept in steps of 10 ns across a ring read
of ``INJ_THRESHOLD_HI``, and accept only the written value, error 0x0003, or the reset value from a read
that the core served after the reset. Before the mend eight reads in each mode answered::

    BENCH FAIL core reset 300 ns into a read: answered 0x1902 0x0000 at ring cycle 11, rst_n rose at 11

Sign-off's bench takes at most twelve runs, so these checks were folded into ``outer`` and the two runs
above, and ``capacity`` runs only at the two sizes. Sign-off's design check also refused a parameter on
the block's instance, so the sizes are built from a copy of ``efec.sv`` with another default. All twelve
runs pass on the RTL of ``6cb80ae`` in the simulator with the internal checks, and in sign-off's bench.

scan_en in the shift mode
-------------------------

The shift mode set case analysis on ``scan_en``, so its paths had no checks. It is now free in ``shift``
with the budget of every scan port (16 ns against the pin, and hold at the pin), which asks for about
3 ns of delay ahead of the shift enables, since ``scan_clk`` reaches the flops 2.9 ns after its pin. The
shift ECO's hold repair placed that delay at the root of the ``scan_en`` tree (a chain of delay cells
behind its first inverter). Its paths to the capture pulse synchronizers of both muxes keep a bound of
26 ns from the edge.

With ``scan_en`` free the timer also saw the line and ring inputs pass their gates to the registers in
``shift``, against the pin with no hold margin: 321 hold misses of up to 1.81 ns at sign-off on a layout
of the RTL before the fixes. The shift ECO then gave those paths about 3 ns of delay, which the ``otu3``
ECO took away again for the inputs' 45% budget, and the layout built with it ended 0.95 ns short of setup
after the ECO. Those paths are false in ``shift``, because ``scan_clk`` clocks the registers only while
``scan_en`` is high, when the gates hold the inputs at 0. The SDC now disables each input's arc through
its gate, found by following the input's buffers and checking that the gate's other input comes from
``scan_en``, and the gates' arcs from ``scan_en`` stay timed.

.. list-table:: The two layouts of the RTL of ``6cb80ae``, flow figures
   :header-rows: 1

   * - Shift-mode constraints
     - Route stage setup (ns)
     - Shift ECO hold buffers
     - Setup after the ECO (ns)
   * - ``scan_en`` free, input arcs timed
     - +0.062
     - 4,908
     - -0.95
   * - ``scan_en`` free, input arcs through the gates disabled (kept)
     - +0.062
     - 2,049
     - +0.10

Route check from the final database
-----------------------------------

The final stage now counts router violations with the router's DRC on the final database, and unrouted
nets there, and ``make check-route`` reads them. The DRC of the whole routed die takes about 2.5 s. Moving
one flop of the final database 3 um gave 31 violations (metal spacing on Metal1), and summaries with 3
violations, with 2 unrouted nets or without the unrouted count each fail the check. On the new layout it
reads 0 and 0, with setup +0.10 ns and hold +0.05 ns from the final stage's reports.

Reset release
-------------

A whole-block run counts line clock edges from the rise of ``rst_n``, at its minimum, to the last unit
reset release and to the first sampled word, in OTU3 and OTU2 at 25 phases of the rise, eight of them
within 30 ps of a line clock edge. In both modes ``rst_n_core`` is released at edge 12, the units' reset
stages at 14 and the first word is sampled at 15; a rise that the first synchronizer takes one edge late
moves each by one (13, 15 and 16). The run fails above 16 edges, and failed with 100 errors against the
documents' former figure of 12. It runs in the simulator without timing, so recovery and metastability
are modelled by that late edge alone.

Injector register comparison
----------------------------

Without the ``[[retimed]]`` entry sign-off's register comparison found 324 registers different, the four
``hit`` registers and the 320 ``data_out`` bits they flip (1,940 s). ``hit`` is an unpacked array of
single bits, which the check's RTL reader flattens with slot 0 at the top, while synthesis names each
flop by its slot, so the pairing by name crossed slots 0 and 3 and 1 and 2. ``scripts/injector_next_state.py``
compares every injector register of a netlist with the RTL from every state with the slots paired as
synthesis names them: 0 of 546 differ in the synthesized and the final netlist, and 324 with the check's
pairing, and a mutated comparison in ``hit`` gives 4. The entry now names ``hit`` alone, and the check
passes with it (2,596 s, on the layout of the RTL before the fixes). The positions hold 0 to 79 from
reset, but the netlist flips nothing from 80 to 127 either, so that was not the cause.

A first whole run that was stopped
----------------------------------

The first whole run of the new layout, at ``d8f7d38``, was stopped after 14 minutes: a change to the
Makefile made ``make`` rebuild the layout from synthesis under it. The rebuild gave the same flow figures
as the layout that it replaced (route stage +0.062 ns, 2,049 hold buffers, +0.10 ns and +0.05 ns at the
end). The run had already shown the bench limit of twelve runs, the parameter on the block's instance and
the mutant and gate-level builds failing on it, all mended above.

Sign-off run
------------

``signoff run signoff/efec.toml --record -j 12`` at ``6341382``, 132 minutes beside continuous
integration::

    PASS  slack        63 of 63 items passed, 3502 s
    PASS  rtl          7 of 7 items passed, 5156 s
    PASS  ir           2 of 2 items passed, 6188 s
    PASS  mutants      2 of 2 items passed, 6682 s
    PASS  routing      6 of 6 items passed, 7816 s
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_words_per_cycle=1 synth_cells=2.5559e+05 die_area_um2=9.8167e+06 ... power_mw=466.92
    period_ns=7.4388 setup_slack_ns=0.11278 hold_slack_ns=0.042775 timed_endpoints=2.3429e+05 exceptions=19

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``otu3``
     - +0.113 / +2.562 / +2.921
     - +0.136 / +0.073 / +0.043
   * - ``otu2``
     - +4.507 / +5.461 / +5.969
     - +0.136 / +0.073 / +0.043
   * - ``shift``
     - +5.136 / +5.767 / +6.140
     - +0.136 / +0.073 / +0.043

The worst setup path is the read of store macro 0 into its capture register. The other figures: IR drop
at most 0.127%, 466.9 mW (105.8 mW in the clock network), 300,271 placed cells and 67.7% of the core,
255,590 synthesized, 19.22 m of wire and 2,392,805 vias, worst clock slew 98.8 ps, coverage 98.4% of
lines and 96.3% of branches, mutants 28 of 30 and 17 of 20. The five survivors (7, 24, 104, 108 and 110)
are listed in the README. The clock report on this run's parasitics gives 2.911 ns of insertion and
0.546 ns of skew at the slow corner in ``otu3`` (integration notes, section Clocks).

Continuous integration at ``6341382`` passed in 55 minutes beside it, and its flow built a final DEF and
netlist byte for byte equal to those of ``build/efec``.

Not checked, and weaknesses
---------------------------

- The fold's second engine and slots are built at every P, about 2.8% more cells at P = 40.
- Eight corrections in every inner codeword at P = 320 that all fall into sets of one parity get one
  fold a cycle and cannot be kept up with; the specification says so.
- The records' lifetimes are exact to the cycle and follow from the open delay, the query delay of 505
  and the one-cycle read after the query; a record that expired early would show only as a missed
  correction, which ``outer`` checks at the longest-lived record alone.
- Five mutants survive sign-off's check on this RTL; no test was added for them in this round.
- The run ``burst`` with the block built at P = 320 fails on counter 8 (265 log entries dropped against
  0): the run expects the log load of P = 40. It is not one of the project's runs.
- The reset release figures come from a simulation without timing.
