Gate-level simulation, the burst test's tolerance window, timing views and the mutant bench
===========================================================================================

The layout is unchanged: build ``efec23`` under ``build/efec``, the flow of ``4b5b58f`` on the RTL of
``a93d744`` (``runs/009``). This record covers the sign-off groups that had not been judged on it, the
bench change that the first of them asked for, and the Liberty timing views.

Gate-level simulation
---------------------

``signoff run signoff/efec.toml --only gatesim -j 8`` at ``d02d77a`` took 366 s; the machine's memory in
use peaked at 7.8 GB. The earlier figure of about 34 GB for each netlist was read in a whole run, where
the power check's activity build and both gate-level builds compiled side by side; alone, the group fits
easily, and the pending row that kept it open was wrong.

20 of 22 items passed. The burst test failed on both netlists, the synthesized and the final one, from
the starts ``seed2`` and ``seed3`` (three and four mismatched words), and passed from ``seed1`` and all
ones. Sign-off reseeds the bench's ``$urandom`` with each start, so these starts also draw other error
positions. The RTL bench, started from zeros with the same seeds, fails the same way (three and four
words), so the netlists behave as the RTL does and the difference lay in the stimulus.

The first failure of ``seed2``::

    BENCH FAIL tx word row 27 word 43 (row bit 13811) is 0, expected 1 (time 19214000, word 2494)
    BENCH FAIL tx word row 27 word 45 (row bit 14456) is 1, expected 0 (time 19229000, word 2496)
    BENCH FAIL tx word row 27 word 99 (row bit 31833) is 0, expected 1 (time 19630000, word 2550)

Row 27 is the row before the burst (rows 28 to 31). Bits 13,811 and 14,456 are data bits of inner
codeword 7 of that row, and bit 31,833 is one of its parity bits, which the re-encoder rewrites from the
wrong data. Bit 13,811 lies in outer lane 1,381 of multiframe row 11, data symbol 35,041, block 36,
group 1, so it belongs to outer codeword 35 (codes, section Outer code). That codeword takes its group 3
symbols from block 38, symbols 36,480 to 37,439, which end in multiframe row 12, the burst's first row.
An outer codeword spans four blocks of 960 lanes, up to 1.25 rows, so one that the burst leaves
uncorrectable can start up to two rows ahead of the burst, and its symbols there keep the load's errors
that the inner code does not correct. This is the codes' behavior that the specification describes; the
bench's tolerance window started at the burst's first row and was too short.

``b02e417`` starts the window two rows ahead of the burst. Before committing it, the bench built by
Verilator as sign-off builds it passed burst at seeds 1 to 12 and all eleven runs at seeds 2 to 8, from
zeros.

``signoff run --only lock,design,bench,coverage,gatesim -j 8`` at ``b02e417`` (folder ``so-func25``):

* lock, design: pass.
* bench: eleven runs pass (152 s); ``bench_words_per_cycle`` 1.0.
* coverage: lines 98.102% (2,429 of 2,476), branches 95.394% (787 of 825), against 90%.
* gatesim: every run passes on both netlists from ``seed1``, ``seed2``, ``seed3`` and all ones (421 s).
  The only failed item was the pending row ``efec:gatesim``, under which nothing failed any more; the row
  was removed.

A probe: the RTL from random starts
-----------------------------------

Sign-off's gate-level check starts the netlists from random states; its bench check runs the RTL from
zeros. The RTL bench built as above, run with ``+verilator+rand+reset+2`` at seeds 2 to 7 for
``registers``, ``lock``, ``workload`` and ``burst``, failed 17 of 24 runs: no ring response within 150
ring cycles (seeds 2 and 7), ``ring_out_valid`` not low during the ring reset at 48 ns (seed 5), an
assertion in ``rs_chien_forney`` at 198 ns, inside the core reset (seed 4), and the burst test's window
(seed 3, before ``b02e417``). The netlists passed all 88
runs from random and all-ones starts, and the four-state run of the whole block (``make sim-xprop``)
passes.

The ring timeout of ``registers`` at seed 2 was traced in a waveform of the RTL. The ring domain's clock
never ran: in the ring clock mux, the scan side's ``b_on`` started at 1, and its reset ``rst_n_b`` started
at 0, so it had no falling edge, and ``scan_clk``, which the bench never runs, gave no edge either.
``b_on`` therefore stayed 1, the ring side saw the scan side running (``b_running``), and ``a_enable``
never rose. In the simulator an asynchronous reset acts only on its falling edge or on a clock edge; the
library's cells in the netlists, and the silicon, take it as a level, and ``b_on`` is then 0 while
``rst_n_b`` is low. The ring output not low in reset (seed 5) fits the same cause. The assertion in
``rs_chien_forney`` (seed 4) fires inside the core reset, from a random start, because it is not held off
during reset. Neither is a fault of the netlists; both stay listed (README, section Status), since the
block's behavior from a random start is judged on the netlists alone.

Timing views
------------

``make views`` (``3f4f183``, ``flow/views.tcl``) writes a Liberty view of the routed block for each mode
and corner, nine in all, each in a session with only its own corner loaded and with the mode's
constraints read without their input driver. Each took about 30 s and 2.2 GB. In the ``otu3`` views,
``tx_data[0]`` follows a rising edge at ``rx3_clk`` by 3.49 ns at the slow corner, 2.28 ns typical and
1.58 ns fast (least load), and ``rx_data[0]`` must hold 1.79, 1.19 and 0.83 ns after that edge: the block's
clock insertion delay shows in both. Each view reads back into OpenSTA's ``sta`` as one cell; no chip-level
timing has read them yet.

A probe: a stricter antenna deck
--------------------------------

The kit's antenna deck counts a diode that only a higher metal joins to the gate, so it can pass a net
that breaks the rule while the lower metal is etched. A run-time copy of that deck that counts no such
diode (made outside the repository by a text substitution, and not committed) was run by KLayout on
``build/efec/6_final.gds``, the layout of ``4b5b58f``: 81.7 million polygons, 86 minutes, about 12.7 GB.
It reported no violation. It is a probe, not a check of the project: it was not seen to fail on a bad
input, and sign-off's antenna check stays the one that counts.

Mutants
-------

``signoff run --only mutants -j 8`` with the bench of ``b02e417`` (folder ``so-mut25``) ran alone on the
machine for 3,136 s. Its bench compile took about 40 minutes, and one compiler process, on a file that
holds three functions of 24,614, 62,645 and 32,295 lines of the flattened, mutated design, grew by about
1 GB a minute to a peak of 42.6 GB before it ended; the machine has 47 GB. The earlier tries had been
stopped at 28 and 42 GB beside other work. The pending row ``efec:mutants`` was removed.

* all: 26 of 30 caught (86.7%, bar 85%).
* control: 15 of 20 caught (75%, bar 70%); 2 more proved equivalent (``b_start[2]`` of the Chien bank
  stuck at 1, and the key equation's ``iteration`` never reset).

Survivors, and what keeps each alive:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Number
     - Mutant
     - Why no run catches it
   * - 1
     - ``gf11_pkg.sv:32``, bit 1 of a reduction step stuck at 0 in the second inner key-equation solver's
       ``next_sigma``
     - not traced; the second solver takes a codeword only while the first is busy, so it sees far fewer
       locators than the first
   * - 12, 102
     - the outer encoder's parity lane table: one selected lane, or one codeword's selection, lost
     - the bench's outer codewords were nearly all corrected, so the parity that the re-encoder writes
       equalled the received parity in every lane but those of two codewords. ``93a248f`` adds a
       multiframe of stale outer parity to ``uncorrectable``; a hand-made copy of such a mutant (codeword
       20, parity symbol 5) fails it
   * - 19
     - bit 5 of the ring's timeout count stuck at 0
     - the bench counted one timeout. ``93a248f`` makes 32 time out in ``resets``; a hand-made copy fails it
   * - 25
     - ``merge_pos`` never reset
     - the position pipeline flushes within its length after reset, while ``tx_data`` is still undefined
       until the first word sampled after the release leaves (specification, section Resets), so no run
       can see it
   * - 90
     - ``bch_syndrome.sv:432``, the restart condition of the dispatch stuck at 1, for the bank that the
       dispatch reads
     - the dispatch then reads the next row's bank as soon as that row ends, while the old row may still be
       dispatched; but the old row is then past its dispatch deadline and its remaining codewords are
       dropped (specification, inner budgets), so the wrong bank feeds no solver. Not traced in a waveform
   * - 104
     - ``ring_core_access.sv:81``, the core side takes the held address while the request is low instead
       of high
     - the ring side changes the held address only when an access starts, before it raises the request,
       so the address taken is the same under the handshake; no run that keeps the protocol can tell
   * - 107
     - ``rs_syndrome.sv:419``, ``parity_on_bank[1]`` stuck at 0 in the fold's hold
     - not traced
   * - 109
     - ``bch_chien.sv:395``, bit 56 of the Chien bank's ``current`` (``low_generation``) inverted
     - by reasoning, not traced: the bit is compared with the bank's own generation only to cut a pass
       short once every root is found (``cut_bank``), and with the emitted generation, which it also set,
       for stale flags. Inverted, passes run to their end; at the specified load every pass fits its
       budget without the cut, so the lists stay the same

With the bench of ``93a248f`` (folder ``so-mut27``, 3,259 s, the compile again peaking at 42.6 GB), the
same draw gave 28 of 30 (93.3%) and 16 of 20 (80%) caught: mutants 12, 19 and 102 are caught, and 1, 25,
90, 104, 107 and 109 survive.

``594884e`` adds two pairs of dispatch neighbors with errors to ``uncorrectable`` for mutant 1: in a
waveform of that run the second solver starts twice, where it never started in that run before. The
mutant run with that bench (folder ``so-mut28``, 3,118 s) gave the same figures, 28 of 30 and 16 of 20,
and mutant 1 still survives: the two codewords that the second solver now decodes do not reach the
mutated step of the product, which was not traced further. The six survivors stay listed above.
