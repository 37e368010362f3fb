Chien root extraction, fold engines by P and the store pin buffers: one new layout
===================================================================================

Two RTL faults kept the block from correcting P/320 of the inner codewords at full rate for every
correctable pattern. Both were mended together, so that the block was laid out once more. The first layout
of the new RTL missed setup after the ECO at a store read, which a change to the placement mended. The RTL
of the layout is that of ``505e072``.

Faults and their tests
----------------------

Each test was written from the specification into the project's testbench and seen to fail on the RTL
before its mend.

**The inner Chien bank fell behind at the promised load.** ``bch_chien`` took the roots of one evaluation
out two a segment each cycle (the lowest and the highest) and stopped the bank while a segment still held
more. At the promised load the bank has no spare cycle: passes that run to the end of the codeword fill a
row's 102 cycles exactly (two of 51 cycles at P = 40, sixteen of 6.375 at P = 320). Each evaluation with
three or more roots in one segment therefore added to a lag that nothing won back, until a locator was too
late for its scan (status 3) or the dispatch budget dropped a waiting codeword. Skipping empty evaluations
would not have been enough, since at P = 320 a placement with roots in most evaluations still needs more
extraction cycles than the row has.

Two register stages now follow the bank. The first cuts the found flags into segments of at most eight
positions inside one group, gives the root of rank r within its segment slot r and counts each owner's
roots in the segments before it. The second writes every slot into its list at once and ends the pass when
the count, with that evaluation's roots, equals the degree. The bank waits only for the list intake. The
pipeline from the last evaluation to the list is one cycle longer, and the scan allowance in the lateness
test grows from ceil(2040/P) + 4 to ceil(2040/P) + 5 cycles.

The testbench's clustered load puts eight errors into each inner codeword that the load picks: seven in
one group of 40 transmitted bits and one on the codeword's last bit. The run ``workload`` ends with a
multiframe of it at the built P = 40, and ``capacity`` has a clustered phase at P = 40, 96 and 320. On the
RTL before the mend::

    BENCH FAIL workload: counter 6 is 2, expected 0 (time 62688000, word 8339)
    BENCH FAIL clustered load: counter 6 is 78, expected 0 (time 67968000, word 9049)   (capacity, P = 320)

``workload`` failed at seeds 1 to 9 in the simulator and in Verilator, always on codeword 7 of rows 9 and
15 of multiframe 3 (log entries 0x60970003 and 0x60f70003). The inner unit test ``grouped`` (the same
placement at full load, ``tests/unit/inner``) failed at P = 40, 64, 96 and 320 with 3, 2, 7 and 102
overloads, and passes at each with none.

**The outer fold could not carry lists of one set parity at P = 320.** Each set bus had one fold engine,
one correction a cycle, and every fold of a list whose corrections all fall into sets of one parity goes
to one bus: 16 x 8 = 128 cycles on that bus against the row's 102. Above P = 160 each bus now has two
engines, each on a lane of its own, and a set adds every lane that addresses it in a cycle. A list of n
folds for one bus takes ceil(n/2) cycles there. At P = 160 and below the fold is the one of before: the
block built at P = 40 synthesizes to the same 255,602 cells, and its netlist was proved equal to the one
before. The one-parity phase of ``capacity`` (eight errors in every picked codeword, within its first 900
bits and each in a data lane of an even outer codeword) failed at P = 320 with codewords 11 to 14 of every
row discarded::

    BENCH FAIL one-parity load: counter 6 is 35, expected 0 (time 61928000, word 8237)

On that load one engine a bus passed at P = 160 and 200 and failed at 240 and 280 (counter 6 at 12 and
44), and two passed at 200 to 320, both with a copy of the testbench that was not kept.

The schedule model now has the five-cycle Chien pipeline, no extraction stall and the fold engines by P.
It gives no overload at P = 320 with every codeword corrected for random and one-parity placements, the
last fold 149 cycles after the row's end and 54 cycles of margin (codes chapter, Inner Chien bank). Its
test fails when the extraction stall is modelled back in (one overload) or with one engine at P = 320
(202 overloads).

.. list-table:: Testbench runs on the RTL before and after the mends
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload`` (P = 40, clustered multiframe)
     - counter 6 at 2
     - pass
   * - ``capacity`` at P = 40, clustered phase
     - counter 6 at 2
     - pass
   * - ``capacity`` at P = 96, clustered phase
     - 4 to 5 codewords discarded
     - pass
   * - ``capacity`` at P = 320, clustered phase
     - counter 6 at 78, 146 wrong words
     - pass
   * - ``capacity`` at P = 320, one-parity phase
     - counter 6 at 35
     - pass

All twelve runs pass in the simulator with the internal checks, and ``capacity`` passes at P = 40, 96
and 320. The twelve runs now take 49 s together in sign-off's bench against its guide of 40 s (46 s
before the clustered multiframe).

Synthesis at P = 40 gives 258,882 cells against 255,602, the Chien bank taking about 2,000 more. The bank's
worst path with ideal clocks went from -1.29 ns to outside the 20 worst paths of the block.

Store read buffers
------------------

The first layout of the new RTL met setup at the route stage (+0.033 ns), but after the ECO it missed by
1.20 ns at the read of store macro 9 into its capture register. The repair buffer on that read path,
placed before the tree, lay beyond the macro's far edge, so the path crossed the macro twice. The shift
ECO's load repair then split that wire with four small buffers, and the ``otu3`` ECO could not recover
it::

    7.05    9.55 ^ u_line_store.g_macro[9].u_ram.u_macro/B_DOUT[7]
    ... ten buffers, four of them beyond the macro's far edge
    0.04   11.02 ^ u_line_store.g_macro[9].capture[7]$_DFF_P_/D
   -1.20   slack (VIOLATED)

Each macro's address, write data and capture registers are fenced into the strip in front of its pins, but
the buffers that the placement repairs add were not. The placement stage now puts every buffer tree
between a macro pin and registers of its fence into that fence (9 to 28 buffers a macro), and all 1,273
fenced cells lie in their strips.

.. list-table:: The two layouts of the RTL of ``505e072``, flow figures
   :header-rows: 1

   * - Placement
     - Route stage setup (ns)
     - Shift ECO hold buffers
     - Setup after the ECO (ns)
     - Hold after the ECO (ns)
   * - repair buffers outside the fences
     - +0.033
     - 2,598
     - -1.20
     - +0.05
   * - repair buffers of the store pins in their fences (kept)
     - +0.033
     - 2,098
     - +0.05
     - +0.06

The route check reads 0 router violations and 0 unrouted nets on the final database.

Reset release run
-----------------

The whole-block reset release run held every phase of the rise of ``rst_n`` to one limit of 16 edges, so a
design that sampled its first word or released a unit stage one edge late at every phase would have passed.
It now holds each of its 25 phases in each functional mode to the documented figures, the last unit reset
at line clock edge 14 and the first word at edge 15, and allows 15 and 16 only for a rise in the time step
of an edge (phases 0 and 1), since the run has no timing and so no recovery window. Every phase gives 14 and
15 except phase 1, which gives 15 and 16. With either figure one edge lower the run fails at 48 of its 50
releases::

    otu2 phase 10: first word sampled at line clock edge 15, expected 14
    otu3 phase 2: last unit reset released at line clock edge 14, expected 13
    BENCH FAIL: 48 errors

Sign-off run
------------

Sign-off's slack and electrical checks (``--only slack,electrical``, 39 minutes) passed on the layout first,
with setup +0.071 ns and hold +0.046 ns. Then ``signoff run signoff/efec.toml --record -j 12`` at
``d024223``, 129 minutes beside continuous integration::

    PASS  slack        63 of 63 items passed, 3530 s
    PASS  rtl          7 of 7 items passed, 4872 s
    PASS  mutants      2 of 2 items passed, 5863 s
    PASS  ir           2 of 2 items passed, 6217 s
    PASS  routing      6 of 6 items passed, 7708 s
    SIGNOFF PASS efec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_words_per_cycle=1 synth_cells=2.5887e+05 die_area_um2=9.8903e+06 ... power_mw=472.85
    period_ns=7.4388 setup_slack_ns=0.07129 hold_slack_ns=0.045865 timed_endpoints=2.3544e+05 exceptions=19

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``otu3``
     - +0.071 / +2.767 / +3.047
     - +0.181 / +0.088 / +0.046
   * - ``otu2``
     - +4.752 / +5.629 / +6.117
     - +0.181 / +0.088 / +0.046
   * - ``shift``
     - +5.544 / +6.131 / +6.427
     - +0.181 / +0.088 / +0.046

The worst setup path is the read of store macro 1 into its capture register, and the worst hold path the
write data of store macro 4 at the fast corner. The other figures: IR drop at most 0.136%, 472.8 mW
(105.0 mW in the clock network), 302,464 placed cells and 67.4% of the core, 258,870 synthesized, a die of
3575.0 x 2766.5 um, 19.33 m of wire and 2,404,863 vias, worst clock slew 61.0 ps, coverage 98.4% of lines
and 96.2% of branches. The mutant check caught 28 of 30 and 15 of 20 and proved one more equivalent
(101, a start offset of a second locator in the Chien bank, which P = 40 never has). The seven survivors
are listed in the README; two of them (93 and 100) are in the new insertion stage's list of that second
locator, which the runs at P = 40 cannot reach. Applied by hand to a copy of the RTL built at P = 320, both
fail the inner unit test (positions missing from the lists) and ``capacity`` (wrong output words from row
22 and row 32), and survivor 7 (the fold's answer pointer bit 1 stuck at 0 in the refusal) passes
``capacity`` there, since no list in it is refused. The bench's twelve runs took 49 s.

The clock report on this run's parasitics gives 2.866 ns of insertion and 0.581 ns of skew at the slow
corner in ``otu3`` (integration notes, section Clocks). Continuous integration at ``d024223`` passed in 55
minutes beside the run, and its flow built a final DEF and netlist byte for byte equal to those of
``build/efec``.

Not checked, and weaknesses
---------------------------

- The one-engine limit between P = 160 and P = 240 rests on the copy of the testbench that was not kept
  and on the model; the project's runs build P = 40, 96 and 320 only.
- At P = 320 the Chien bank's insertion stage selects among 40 segments of eight slots; its size and timing
  there are not synthesized.
- The twelve bench runs take 49 s together, over sign-off's guide of 40 s.
- Seven mutants survive, three of them in logic that P = 40 never reaches; none got a new test.
- The review of the two changes (design review E1 to E4) ran as probes with a copy of the testbench that is
  not kept; the bound on a set bus's writes in a row is derived, not measured by a project run (the
  probes saw a longest hold of 6 cycles).
