Specification
=============

Leafhopper-EFEC (block ``efec``) is the enhanced-FEC error analyzer of the transport tester. It takes a
frame-aligned OTU3, OTU2 or OTU2e line as 320-bit words, one word per cycle of the selected line clock. It
decodes the concatenated inner BCH and outer Reed-Solomon codes, counts what each code corrected, logs every
codeword that needed work, rebuilds the redundancy of both codes, adds errors at a programmed rate and drives
each word to the transmit neighbor exactly 512 cycles after it arrived. The block is one flat level on IHP
SG13G2 with twelve SRAM macros, timed at 134.43 MHz at the slow corner (1.08 V, 125 C).

The line format, both codes and the outer schedule table are given in :doc:`codes`. The ports, the ring
protocol, the register map, the counters and the log are given in :doc:`interface`.

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - level and top module
     - ``efec``
   * - timing modes
     - ``otu3`` (main), ``otu2``, ``shift``
   * - SDC clocks, named as their ports
     - ``rx3_clk``, ``rx2_clk``, ``scan_clk``, ``ring_clk``
   * - clock of the core behind the muxes
     - ``core_clk`` (a net, not an SDC clock)
   * - clock of the ring node behind its mux
     - ``ring_domain_clk`` (a net)
   * - sizing parameter
     - ``CHIEN_POSITIONS`` (P)
   * - throughput figure of the testbench
     - ``FIGURE words_per_cycle``

The SDCs create no generated clocks. In each mode, case analysis on the outputs of the closed clock
gates passes exactly one source clock to ``core_clk`` and one to ``ring_domain_clk``.

Normal operation
----------------

After both resets have been released, the core runs on ``rx3_clk`` when ``mode_otu3`` is high and on
``rx2_clk`` when it is low. Every word is sampled, written into the line store and read back 504 cycles
later. While it waits, the inner decoder and the outer decoder compute its corrections from syndromes, so
the store holds the raw stream and nothing is written back. As the word leaves the store the merge applies
both codes' corrections and counts them, the re-encoder rewrites the redundancy, and the injector adds
errors if it is enabled.

Words pass unchanged until the multiframe flywheel is locked. A codeword is decoded, corrected and counted
only if the flywheel was locked from its first symbol to the start of its key equation. Other codewords
pass unchanged and uncounted. On an error-free line the output equals the input in every state of the
flywheel.

The block takes one word per cycle in every mode and never stalls the line. Both decoders correct every
correctable codeword as long as at most P/320 of the inner codewords need correction, spread evenly.
Beyond that load the inner decoder discards codewords as overload and counts them.

Frame and multiframe flywheel
-----------------------------

``line_input`` keeps the position of every word: the row of the multiframe (0 to 15), the word of the row
(0 to 101) and a 16-bit multiframe count. The rules below are those of the RTL, and the model in
``model/efec/framing.py`` follows them.

.. list-table:: Flywheel rules
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - after reset
     - Frame and multiframe unlocked, position row 0 word 0, multiframe count 0.
   * - first ``rx_sof`` while unlocked
     - Frame lock. That word is row 0 word 0. Frame lock then holds until the next core reset.
   * - every word while frame-locked
     - The position advances by one word, and the row wraps from 15 to 0.
   * - ``rx_sof`` on a word that is not a frame start
     - A frame slip (counter 9). The position is kept as a candidate, and a later misplaced ``rx_sof``
       at another position replaces it. If the next frame's ``rx_sof`` falls on the same candidate 408
       words later, that ``rx_sof`` is counted as a frame slip too, the frame realigns on it, multiframe
       lock is lost and the candidate is cleared. A candidate position that arrives without ``rx_sof``
       clears the candidate, so a single misplaced ``rx_sof`` changes nothing but the slip count.
   * - frame start while not multiframe-locked
     - Multiframe lock rises when the previous frame start, 408 words earlier, carried MFAS low bits 3
       and this one carries 0. The lock rises on that word, which is row 0 word 0.
   * - frame start while multiframe-locked
     - The MFAS low bits are compared with the row's frame number. Three mismatches in a row drop
       multiframe lock on the third word (counter 10). One or two mismatches change nothing, and the
       row never follows MFAS while locked.
   * - row 0 word 0 while multiframe-locked
     - The multiframe count increments, also on the word where the lock rises, so the first locked
       multiframe after a reset has count 1. It also increments on a row 0 word 0 on which a third
       mismatch drops the lock, and not on a word that becomes row 0 word 0 by a realignment.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit (module)
     - Function
     - Size driver
   * - ``line_input``
     - pin registers, flywheel, in-side and out-side position buses, ``rx_sof`` delay
     - 2 x 320 registers, 505-bit delay
   * - ``line_store``
     - ten 512x32 two-port macros (``store_ram``), written every cycle, read 504 cycles later
     - macros
   * - ``bch_decoder``
     - inner decoder: ``bch_syndrome``, two ``bch_key_equation``, ``bch_chien``, ``bch_lists``
     - P x 88 Chien matrix, 320 x 88 syndrome matrix
   * - ``rs_decoder``
     - outer decoder: ``rs_syndrome`` with ``rs_fold``, ``rs_key_equation``, ``rs_chien_forney``,
       ``rs_lists``
     - 320 x 160 syndrome matrices, 14 syndrome sets
   * - ``merge_stats``
     - merge, popcounts, counters, event queue, correction log in two 256x32 macros (``log_ram``)
     - popcounts
   * - ``reencoder``
     - ``outer_encoder`` then ``inner_encoder``
     - XOR matrices
   * - ``error_injector``
     - four LFSR slots, at most four flipped bits a word
     - small
   * - ``ring_node``, ``ring_core_access``
     - register ring node on ``ring_domain_clk`` and its core side on ``core_clk``
     - small
   * - ``clock_reset``
     - three glitch-free muxes, capture pulse, core and ring reset synchronizers
     - cells
   * - wrappers
     - ``glitch_free_mux``, ``clock_gate``, ``sync_two_flop``, ``reset_sync``, ``store_ram``, ``log_ram``
     - cells

line_input
   The pin registers take ``rx_data`` and ``rx_sof``, and the in-side bus register follows them. The
   out-side bus shows the position of the word being queried, 505 cycles after it was on the in side.
   Between changes of the count (lock, realignment) the out side advances exactly as the in side did, so
   only the positions that broke the count are queued, each with the cycle at which the out side must load
   it. The queue holds eight entries, and at most six changes fit into one query delay. ``rx_sof`` itself is
   delayed in a 505-bit shift register, because ``tx_sof`` must follow it even where the flywheel ignored
   it.

line_store
   Macro *m* holds word bits 32m to 32m + 31. Each macro has its own write address, read address and write
   data registers at its pins, and its read data go straight into capture registers with no logic between.
   The read pointer is 8 entries ahead of the write pointer, so a word is read 504 cycles after it was
   written.

bch_decoder
   ``bch_syndrome`` forms lane partial sums of each word through a fixed 320 x 88 matrix and accumulates S1,
   S3, ..., S15 of the 16 codewords of a row by Horner's rule, with a scaling where a codeword ends. Two banks
   of 16 syndrome sets hold the row being received and the row being dispatched. The parity zone of the
   row (words 97 to 101, 1440 bits) is captured, and each codeword's 90 zone bits are added through a
   fixed 90 x 88 matrix as the codeword is dispatched. Dispatch starts in the cycle of the row's last word,
   in the order 15, 0, 1, ..., 14, so that codeword 15, which holds the outer field, goes first to
   whichever of the two key-equation solvers is idle. A
   codeword with zero syndromes or without validity is not dispatched. Each ``bch_key_equation`` runs binary
   Berlekamp-Massey, one iteration a cycle, eight iterations a codeword. ``bch_chien`` queues up to four
   locators and evaluates P positions a cycle in groups of gcd(2040, P) positions (40 at P = 320), so that
   one locator can end and the next begin in the same cycle. Every root of an evaluation enters its
   locator's list within the next two cycles: the first gives each root its slot, and the second writes
   the roots into the list. The bank stops only while ``bch_lists`` holds back a finished list: both
   stages then hold, and the bank's last evaluation waits in a register of its own, so no root is lost. The roots
   of a codeword are counted, and its list is released (status 1) only if their number equals the
   locator's degree and the degree is not zero. Otherwise the codeword is uncorrectable (status 2).
   ``bch_lists`` hands each released list straight to the outer fold and keeps the lists that the fold
   has taken until they are answered and written, up to four, or two with a store row of at most eight lists (P up to 140). It writes an
   accepted list into a store of five rows, which shifts at word 0 of every queried row, and decodes the
   lists of the queried word into ``inner_mask``. A row of the store holds
   min(ceil(16P/320) + 1, 16) lists, three at P = 40, one more than the specified load corrects, and a
   released list that finds no free entry in its row is counted as inner overload (status 3). The mask is
   registered twice, so it is valid two cycles after the query.

rs_decoder
   ``rs_syndrome`` keeps the 16 syndromes S0 to S15 of every outer codeword from its first data symbol
   until its key equation starts, in 14 sets that go round in codeword order. Since 51 is 9 modulo 14,
   the set of codeword c is c plus a base that grows by 9 with every multiframe. Four accumulators, one for
   each codeword open in the word, take that codeword's 8 symbols of the word (one a quad) by Horner's
   rule through 80 x 160 matrices. A closing engine adds a codeword's last data symbols and its 16 parity
   positions. The outer field of a row is buffered at words 95 to 97, and a parity engine adds each used
   lane.

   ``rs_fold`` decodes the positions of an inner list, two a cycle in an eight-step pipeline, into the
   outer codeword, position and bit that each touches, and refuses a list whose codewords start their key
   equation too soon. A list occupies one of four slots from the cycle it is taken until its last fold
   has left, and the next list is taken as soon as the previous one has entered the pipeline, so a list of
   n corrections holds the intake for 1 + ceil(n/2) cycles (five for eight). Lists are answered in the
   order they were taken, ceil(n/2) + 10 cycles after they were taken.

   There are two set buses, one for even and one for odd sets. Each bus has one fold engine for P up to
   160 and two for larger P, and each engine drives its own lane of the bus. A fold engine computes the
   syndrome contribution of one correction a cycle. A bus takes the accepted corrections for its sets
   from the oldest slot that still has any, the lowest waiting ones first and one for each engine, so n
   corrections of a list hold a bus for n cycles with one engine and for ceil(n/2) cycles with two. A set
   adds the values of all lanes that address it in the same cycle. A closing or parity write that wants a
   bus stops the dispatch to all engines of that bus. An engine's result reaches the bus four cycles after
   dispatch, and folds already in the engines take the bus ahead of the write, which goes on lane 0 in the
   first cycle with no fold on that bus. A closing write goes ahead of a parity write. A parity write
   carries all 16 parity lanes of a codeword, and the codewords that close or complete their parity in a
   row alternate between the buses, so a row brings each bus at most two closing and two parity writes.
   Each stops the bus's dispatch for at most five cycles (up to four for the folds in its engines and one
   for the write), 20 cycles a row at most.

   Corrections of one list go to the sets of its outer codewords, which alternate between the buses, but
   a load can send all the corrections of a row to one bus, for example when each of them lies in a data
   lane of an even outer codeword. A load of P/320 of the inner codewords with eight corrections each then
   gives that bus 0.4P folds a row. One engine keeps up with this up to about P = 200, where the folds
   fill the bus's cycles that the closing and parity writes leave free. At P = 320 a row of 16 such lists
   needs 80 cycles of intake and 64 cycles of its bus's two engines, within the row's 102 cycles.

   ``rs_key_equation`` runs inversionless Berlekamp-Massey, one iteration a cycle for 16 cycles, and then
   forms the evaluator Omega = S Lambda mod x^16 in eight more cycles on the same multipliers, while the
   Chien search already runs on the locator. ``rs_chien_forney`` evaluates 32 positions a cycle over
   positions 0 to 975 of the shortened code in 31 cycles, queues the cycles that found roots (eight deep)
   and computes the Forney value of one root a cycle in a six-stage pipeline. The key equation, the Chien
   search and the Forney pipeline each run behind a clock gate.

   ``rs_lists`` holds eight list records, taken in start order. Since 51 is 3 modulo 8, the record of
   codeword c of multiframe m is (c + 3m) mod 8. The unit scatters the corrections of up to five codewords
   into ``outer_mask`` for the queried word, with the outer-field lanes taken from a 60-lane buffer that is
   filled from the records while words 0 to 59 of the row are queried.

merge_stats
   The merged word is the raw word XOR both masks, registered once. The popcounts run in 20 groups of 16
   bits. Decoder events pass through a queue of four entries into the log bank being written.

reencoder
   ``outer_encoder`` regrids the data quads of each multiframe into virtual words of eight quads, on which
   every 960-symbol block is exactly 30 virtual words. Four remainder registers of 160 bits, one for each
   interleave group, hold the parity state of the codewords now open, and a closing codeword's parity is
   written into a 64-lane image of the outer field at its table position. This path is combinational.
   ``inner_encoder`` computes the odd syndromes of the outgoing row through a fixed 320 x 88 matrix and turns
   those of each codeword into its 88 parity bits through a fixed 88 x 88 matrix. Codeword 15 closes in word
   97, and its parity is ready for word 101 with no cycle to spare. The re-encoder has one register on the
   word path.

Latency
-------

A word sampled at rising edge *t* of the line clock leaves on ``tx_data`` from edge t + 512, in every
mode, and ``tx_sof`` takes the same path. The decoders are queried for a word's masks 505 cycles after it
was on the in-side bus (``QUERY_DELAY`` in ``efec_pkg``), and every other stage is fixed, so the
latency does not depend on the mode or on the decoders' load.

.. list-table:: Stage budget
   :header-rows: 1
   :widths: 16 12 72

   * - Edge
     - Cycles
     - Stage
   * - t
     - 
     - pin registers of ``line_input``
   * - t + 1
     - 1
     - in-side bus
   * - t + 2, t + 3
     - 
     - store write registers, macro write
   * - t + 506
     - 505
     - query to both decoders, out-side bus, store read address
   * - t + 507
     - 
     - macro read
   * - t + 508
     - 2
     - capture registers (raw word), ``inner_mask`` and ``outer_mask``
   * - t + 509
     - 1
     - merged word (``MERGE_LATENCY``)
   * - t + 510
     - 1
     - re-encoder output (``REENCODER_LATENCY``)
   * - t + 511
     - 1
     - injector output (``INJECTOR_LATENCY``)
   * - t + 512
     - 1
     - ``tx_data`` and ``tx_sof`` registers, reset to zero

``OUTPUT_PADDING``, the number of data-only registers between the injector and the output registers, is
derived in ``efec_pkg`` from the other stage counts, so the sum stays 512 when a unit's depth changes. At
a query delay of 505 it is zero: the query took the nine cycles that padding held in the first plan, which
gives the outer schedule its margin (Design review, findings C2 and C3).

Decoder timing
--------------

All cycles in this section count on the in-side bus. The deadline of every list is the query of the first
word that it corrects, 505 cycles after that word entered.

Inner decoder
~~~~~~~~~~~~~

A row's 16 codewords complete together at its last word (word 101), which is the reference for the inner
budgets below. The outer fold needs the inner lists of the outer parity row well before the outer key
equation starts, so the inner deadlines are set by the fold, not by the query.

.. list-table:: Inner budgets
   :header-rows: 1
   :widths: 30 14 56

   * - Budget
     - Cycles
     - Rule
   * - ``DISPATCH_BUDGET``
     - 90
     - A codeword that has not entered a key-equation solver 90 cycles after its row's last word is
       dropped as overload. A row still being dispatched when the next row ends drops its remaining
       codewords the same way.
   * - ``INNER_BUDGET``
     - 150
     - A locator whose Chien pass cannot end before its row's last word plus 150 cycles is discarded as
       overload. The pass takes ceil(2040/P) + 5 cycles (12 at P = 320, 56 at P = 40).
   * - locator queue
     - 4 entries
     - A full queue stops the key-equation solvers, and the dispatch budget then drops the codewords
       that wait.

A list is handed to the outer fold by a valid and ready handshake. The fold answers every list that it
has taken with ``fold_done`` and ``fold_accept``, in the order it took them, and the inner side keeps up to
four lists outstanding (two for P up to 140). A list goes to the fold only if its row has a store entry
that no outstanding list has reserved. An accepted list is written into the list store and applied at the
merge. A refused list is neither folded nor applied, and it is counted as inner overload. A list whose
positions all lie in the inner parity zone or in unused outer-field lanes touches no outer codeword and is
always accepted.

Outer decoder
~~~~~~~~~~~~~

The outer key equation runs on a fixed schedule taken from the table in ``efec_tables_pkg``. Codeword *j*
starts at max(last parity symbol + ``OUTER_WAIT``, start of codeword j - 1 + 32) with ``OUTER_WAIT`` =
209, which in steady state is 436 + 32j cycles after word 0 of the codeword's own multiframe. Codewords 38
to 50 therefore start in the following multiframe. The schedule does not wait for inner lists.

.. list-table:: Outer timing in the RTL
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycle, from the in-side cycle S of the start
   * - syndrome set taken by the key equation
     - edge ending S + 1
   * - key equation (16 iterations), Chien search (31 cycles)
     - S + 1 to S + 49
   * - list record opened with the locator, entries and mark cleared
     - S + 18
   * - list marked corrected, visible to a query
     - S + 52
   * - Forney values written
     - one root a cycle, each before the query of its position
   * - last query that reads the record
     - S + 190 to S + 210
   * - mark dropped
     - edge ending the cycle after that query

The model allows 53 cycles from the start to a usable list and finds the worst codewords (19 and 35) 9
cycles inside their deadlines. The RTL marks the list a cycle sooner, which leaves 10 cycles. At most 14
codewords are open at once (first data symbol to key-equation start), which is the number of sets, and at
most 10 are complete and waiting for their start.

A record is read by the data slots while the codeword's data symbols are queried, and by the outer-field
gather while words 0 to 59 of a parity row are queried, one lane a word. Its last query is therefore the
word of its last data symbol or the gather of its last parity lane, whichever is later, and the record is
applied only from its mark until that query. The mark is then dropped, so a codeword of a later multiframe
with the same tag that starts no search (zero syndromes, or not valid) finds no record. A record must not be
opened by the next codeword that takes it before that last query. The number of records follows from this
rule and is derived in :doc:`codes` (Decode timeline).

``rs_fold`` refuses an inner list (``fold_accept`` low) if any outer codeword that it touches starts its key
equation less than ``FOLD_MARGIN`` = 64 cycles after the decode step of the position that touches it.
While the flywheel is unlocked every list is accepted. On a bus with one fold engine the margin covers the
rest of the decode and the answer (4 cycles), the folds of the three older slots (24) and of the list
itself (8), bus holds for closing and parity writes (up to 20) and the fold engine (4), and 4 cycles are
kept in reserve. Two engines on a bus need half the cycles for the folds. The outer decoder itself never
overloads, because the key equation takes a codeword every 32 cycles and codewords complete at the same
mean rate, so the outer overload counter (7) stays at zero. A list is released only if every root lies
within the 976 positions and their number equals the locator's degree. Otherwise the codeword is
uncorrectable.

Inner and outer budgets together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last parity symbol of an outer codeword lies in word 95, 96 or 97 of its row, so its key equation
starts at least 209 - 6 = 203 cycles after that row's last word. An inner list of that row is released
within 150 cycles, and the fold checks its last position at most 12 cycles after taking it. A list taken
as it is released at the budget is therefore checked only 203 - 162 = 41 cycles ahead of the start, less
than ``FOLD_MARGIN``, so the outer fold, not this budget, makes the final decision on a late list.

At P = 40 a load of one codeword in eight gives two correcting codewords a row, and their passes fill
the bank's 102 cycles a row exactly, so the bank never idles and its lag behind the rows stays constant.
The schedule model gives the second list of a row 128 cycles after the row's last word (codes chapter,
Inner Chien bank), 22 cycles inside ``INNER_BUDGET``. The model's inner timing is an estimate of the RTL
pipeline, and the ``workload`` run at P = 40, whose last multiframe makes every correcting pass scan the
whole codeword, is its check.

Codeword validity
~~~~~~~~~~~~~~~~~

An inner codeword is valid if the flywheel was locked at every word of its row up to the dispatch of its
syndromes. An outer syndrome set is valid if the flywheel was locked when its codeword's first symbol
arrived and at every cycle until the key equation takes the set. Multiframe lock rises only at word 0 of
row 0, so every locked row is locked from its first word. A codeword that is not valid passes unchanged,
gives no event and is not counted. When the lock drops within the dispatch budget (90 cycles) after a row's
last word, whether each inner codeword of that row is decoded is left open, and its output, counters and
log entry agree with each other.

Merge, counters and log
-----------------------

The merged word is raw XOR ``inner_mask`` XOR ``outer_mask``. The inner counters count the bits of the
inner mask that were ones and zeros in the raw word, and the outer counters count the bits of the outer mask
against the raw word after the inner mask. A word's corrections reach the counters 9 core cycles before the
word is driven on ``tx_data``. Each decoder reports at most one event a cycle for every valid codeword that
was corrected, uncorrectable or discarded, and the events become log entries. The counters, the snapshot,
the two log banks and their release are specified in :doc:`interface`.

Re-encoder
----------

The re-encoder works only on words that leave with multiframe lock, and words without it pass unchanged. It
never writes an information bit (row bits 0 to 30,591). In a locked row it writes:

* zero to row bits 30,592 to 30,599,
* zero to every outer-field lane that the table leaves unused,
* the parity of every outer codeword whose data symbols all left the re-encoder with multiframe lock,
  computed over the data as they leave,
* the two zero bits and 88 parity bits of all 16 inner codewords, computed over the row as it leaves with
  the new outer field, in a row whose every word from word 0 was locked.

In a row that a realignment cuts short, the words that leave before the cut are written as in a locked
row. The parity lanes of an outer codeword that began before the lock pass unchanged, because the re-encoder has
not seen all of its data. This rule is the re-encoder's own. It agrees with the decoders' validity except
when lock is lost between a codeword's last data symbol and its key-equation start. In that window a
codeword with errors leaves with parity over its uncorrected data, which is still a valid codeword.

Error injector
--------------

The injector follows the re-encoder, so its errors reach the transmit neighbor uncorrected. It is off after
reset and does not depend on frame or multiframe lock.

A word is split into four slots. Slot *s* (0 to 3) covers line bits 80s to 80s + 79 of the word, and its
bit *p* (0 first in line order) is ``rx_data[319 - 80s - p]``. Each slot has a 48-bit LFSR state S, an
element of GF(2)[x]/p(x) with p(x) = x^48 + x^28 + x^27 + x + 1, in which bit *i* is the coefficient of
x^i. One step is S := S x mod p(x) (shift left, and XOR 0x0000_1800_0003 if bit 47 was set), and the state
advances by 48 steps every word.

.. list-table:: Injector definition
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Definition
   * - load value
     - S_s = ((seed XOR K_s) << 16) | (s + 1), with K_s = s x 0x9E3779B9 mod 2^32, so K = 0x00000000,
       0x9E3779B9, 0x3C6EF372 and 0xDAA66D2B. The state is never zero.
   * - decision
     - hit if S[47:16] < ``INJ_THRESHOLD`` (unsigned), position p = (S[15:0] x 80) >> 16, 0 to 79
   * - effect
     - a hit flips ``rx_data[319 - 80s - p]`` of the word, at most one bit a slot
   * - rate
     - probability ``INJ_THRESHOLD`` / 2^32 a slot, bit error rate ``INJ_THRESHOLD`` / (80 x 2^32),
       about ``INJ_THRESHOLD`` x 2.91e-12

.. list-table:: Injector timing (edge e of ``core_clk``, EN = ``CONTROL[0]`` sampled at the edge)
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Action
   * - e0, EN(e0) = 1 and EN(e0 - 1) = 0
     - every slot loads its value from ``INJ_SEED``, with no decision
   * - each later edge with EN = 1
     - S := S x^48, and the decision of the new state is registered. The decision of the k-th state
       after the load is applied to the word that the output register takes at edge e0 + k + 1.
   * - first edge f with EN = 0
     - decisions cleared. The word taken at edge f still carries the last decision, and nothing is
       flipped from edge f + 1 on. The state holds.
   * - core reset
     - state, decisions, output and enable history cleared, so the injector is off

Clocks
------

``core_clk`` is the output of two glitch-free muxes in series inside ``clock_reset``. ``u_line_mux``
selects ``rx3_clk`` when ``mode_otu3`` is high and ``rx2_clk`` when it is low. ``u_core_mux`` selects that
line clock, or ``scan_clk`` when ``scan_mode`` is high. The ring node has its own mux, ``u_ring_mux``,
between ``ring_clk`` and ``scan_clk``, so every register of the block shifts on ``scan_clk``. The muxes are
placed at the west edge beside the clock pins. The roots of the two trees are the OR gates that merge each
mux's sides (``u_core_mux.u_merge`` and ``u_ring_mux.u_merge``), and a trunk takes ``core_clk`` from there
to the die center, where its tree starts.

Each side of a mux has a reset synchronizer on its own clock, a two-flop synchronizer for its select and
for the other side's state, an enable register and an "on" register one cycle behind it, and a clock gate
(``sg13g2_lgcp_1``, latching the enable while its clock is low). The mux gates have no test enable,
because nothing may force both sides of a mux open. An OR gate (``sg13g2_or2_1``) merges the
two gated clocks. A side enables only when it is selected and has seen the other side off, and the other
side sees it off only one cycle after its gate has shut. Both gates therefore never pass a pulse at once,
and every pulse at the output is a whole high phase of one source clock. The reset state of every side
selects no clock, and the select registers wait on no clock but their own, so a mux never waits
on ``core_clk``. ``u_line_mux`` and ``u_core_mux`` are reset by ``rst_n``, ``u_ring_mux`` by
``ring_rst_n``. A change of ``mode_otu3`` or ``scan_mode`` must be made while the clock being left and the
clock being taken both run. The core's data are defined again after a core reset that follows it.

Scan clock and capture
~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` is static during a test. While it is high, ``scan_en`` high lets ``scan_clk`` through both
scan sides (shift). When ``scan_en`` falls, the scan side of each mux shuts within half a ``scan_clk``
period, and the capture controller of one domain gives exactly one functional pulse. The controller runs on
the capture clock, synchronizes ``scan_en`` in two edges, waits eight and opens its functional gate for one
cycle, so the capture pulse is the 11th rising edge of the capture clock after ``scan_en`` falls.
``scan_en`` must stay high for at least two cycles of the capture clock before it falls, since a shorter
high time may not reach the controller, whose count then does not start again.
``mode_otu3`` selects the domain.

.. list-table:: Capture
   :header-rows: 1
   :widths: 20 25 55

   * - ``mode_otu3``
     - Domain
     - Capture pulse
   * - 1
     - core
     - one ``rx3_clk`` pulse, about 75 to 82 ns after ``scan_en`` falls
   * - 0
     - ring
     - one ``ring_clk`` pulse, about 400 to 440 ns after ``scan_en`` falls

``scan_en`` must stay low for at least 16 cycles of the capture clock (120 ns for the core, 640 ns for the
ring domain). The launch is the last shift edge, and the capture pulse passes through the same muxes and tree
as in the ``otu3`` mode (core) or the ``otu2`` mode (ring), so every capture path is timed by the functional
modes, with at least ten capture-clock cycles between launch and capture. The ``shift`` mode holds
``scan_en`` high by case analysis and times shifting only.

Clock gating
~~~~~~~~~~~~

The ``clock_gate`` wrapper holds one ``sg13g2_slgcp_1``, whose test enable is driven by ``scan_en``, so
every gated register shifts. The gates stop the following logic when it is idle:

* the Chien bank of the inner decoder,
* the outer key equation, the outer Chien search and the Forney pipeline,
* the error injector while it is disabled,
* each log macro outside its own accesses.

Resets
------

Each reset acts on its own domain alone. Both are asserted asynchronously and released through a reset
synchronizer on the domain's clock, two edges after that clock runs again. While a reset is low, the
clock of its domain is stopped at its mux, so registers without a reset keep their contents and pipelines
are not flushed.

.. list-table::
   :header-rows: 1
   :widths: 13 12 75

   * - Reset
     - Minimum low
     - Effect of this reset alone
   * - ``rst_n``
     - 120 ns
     - Every core register with a reset returns to its reset value: flywheels, decoder control, counters,
       snapshots, log counts, control and injector registers. ``tx_data`` is zero and ``tx_sof`` low. No
       line word is sampled while the core clock is stopped. Counted in rising edges of the selected line
       clock from the rise of ``rst_n``, ``rst_n_core`` is released at the 12th, the units' own reset
       stages at the 14th, and the first line word is sampled at the 15th. A rise within the reset
       synchronizers' recovery time of an edge moves each by one edge. The store is not flushed, so ``tx_data`` is undefined until the
       first word sampled after the release leaves. The ring domain goes on, ring registers answer, and a
       core register access ends with a timeout error and recovery, as :doc:`interface` states.
   * - ``ring_rst_n``
     - 160 ns
     - The ring node's registers return to their reset values and recovery starts. Nothing is forwarded or
       answered, and a response still owed is lost. The node serves headers sampled from the eighth rising
       ``ring_clk`` edge after the release on, or from the ninth where the release falls within the reset
       synchronizer's recovery time of an edge, and ignores earlier flits. The core goes on decoding and counting, and its registers keep their values.

The minimum of ``rst_n`` covers two cycles of the slowest line clock (29.88 ns at 33.47 MHz), in which the
gates of both muxes shut on a low phase of their clocks, and two more for the core reset synchronizer once
the clock runs again. The minimum of ``ring_rst_n`` is four ``ring_clk`` cycles of 40 ns for the same two
steps. In scan mode the synchronizers are bypassed, and both figures cover two ``scan_clk`` periods for the
gates of the scan sides.

A rise is within the recovery time of an edge when it reaches the first register of the reset synchronizer
on that clock less than the register's recovery time before the edge or less than its removal time after it,
which the kit's slow corner gives as up to 0.80 ns and 0.03 ns, and that edge then counts as the first.

In scan mode the outputs of the core and ring reset synchronizers are bypassed to the ``rst_n`` and
``ring_rst_n`` pins through a mux cell, so a zero shifted through a synchronizer resets nothing. Both pins
are held high during a pattern.

Scan
----

Full scan uses mux-D flops with an asynchronous reset. Synthesis maps the registers to
``sg13g2_dfrbpq_1`` and ``sg13g2_dfrbp_1``, and the flow swaps each for its scan twin
(``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbp_1``) after the floorplan. It stitches sixteen chains by location
after the first global placement, in a serpentine over 60 um bands. Chain lengths differ by one at most.

* Every register under ``u_clock_reset.u_line_mux``, ``u_clock_reset.u_core_mux`` and
  ``u_clock_reset.u_ring_mux`` stays off the chains (select registers, their synchronizers and reset
  synchronizers, capture controllers), since ``scan_mode`` forces the selects and these registers clock
  the chains themselves.
* The core and ring reset synchronizers are on the chains, bypassed as above. No chain ends on the first
  stage of a synchronizer, whose output may be metastable.
* The ring domain's registers close the last chain behind a lockup latch (``sg13g2_dllrq_1``), which is
  transparent while the launching core clock is low.
* ``scan_en`` drives the shift enable of every scan flop and the test enable of every clock gate, through
  its own buffer tree.
* ``scan_out`` is tied low in the RTL and driven by the chains after stitching.
* The line and ring inputs (``rx_data``, ``rx_sof``, ``ring_in_data``, ``ring_in_valid``) pass an AND
  with the inverse of ``scan_en`` before any register. While shifting they are 0 inside the block, so the
  registers that take them shift on ``scan_clk`` through the whole tree, about 2.9 ns after the
  ``scan_clk`` pin against which the tester changes the pins, with no race between pin and shift edge. In
  both functional modes and in capture ``scan_en`` is low and the pins pass unchanged.

Floorplan
---------

The data enter at the west, cross the store in the middle and leave at the east. The flow fixes the
outline, the macros, their keep-outs and the pins, and leaves the standard cells to timing-driven
placement.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - west
     - input registers at the pins, flywheel, inner and outer syndrome units
   * - center
     - the store, two columns of five 512x32 macros, with capture, address and write registers and their
       hold delay cells in the pin channels
   * - north strip
     - key equations, outer fold, outer Chien and Forney, list stores, ring node near the ring pins
   * - south strip
     - the Chien bank, which at P above about 150 extends into the south of the west and east regions
   * - east
     - merge and statistics with the two log macros in the north-east corner, re-encoder, injector,
       output registers at the pins

Outline
~~~~~~~

The outline is derived from the synthesized netlist. Every register is counted at the area of its scan
twin, because the swap follows the floorplan (``sg13g2_sdfrbpq_1`` is 63.5 um2 against 49.0 um2 for
``sg13g2_dfrbpq_1``, 14.5 um2 more).
The core area is the store block, plus the log macros with their halos, plus the cell area divided by the
utilization of 0.58. It is shaped at 1.30:1, rounded to the site and row grid, and placed 30 um inside the
die. With the planned 2.1 mm2 of cells and about 0.25 mm2 added by the swap, the core is 2.35 / 0.58 +
1.918 + 0.145 = 6.11 mm2, or about 2819 x 2168 um, and the die about 2879 x 2228 um (6.4 mm2). The
floorplan stage prints the figure of the actual netlist, and ``runs/`` records it.

Macros
~~~~~~

The store macro (``RM_IHPSG13_2P_512x32_c2_bm_bist``) is 685.49 x 219.77 um with its pins on the bottom
edge. The macros keep R0 or MX, never a rotation, so their poly runs as the cells' poly does.

.. list-table:: Store block
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Derivation
   * - width 1431 um
     - two macros of 685.49 um and a column gap of 60 um (two halos and 20 um)
   * - height 1340 um
     - five macro rows of 219.77 um, two pin channels of 80 um and two back gaps of 40 um
   * - pin channel 80 um
     - two 20 um halos and 40 um of rows for the pin registers and hold delay cells of four macros
   * - back gap 40 um
     - two 20 um halos, no cells
   * - rows from the south
     - R0 (pins face the south strip), MX, R0, MX, R0, so rows 2 and 3 and rows 4 and 5 face each other
       across a pin channel

Slices 0 to 4 (word bits 0 to 159) form the west column from south to north, and slices 5 to 9 the east
column. The two log macros (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um) sit in R0 in the
north-east corner, 10 um inside the core. Every macro has a 20 um halo, which is a hard placement blockage,
and the back gaps and the column gap are blocked as well. The pin channels admit only the macros' own pin
registers and hold delay cells.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Edge
     - Layer
     - Pitch
     - Order
   * - west
     - Metal3
     - 3.36 um
     - ``rx_data[319]`` at the top down to ``rx_data[160]``, then ``rx_sof``, ``rx3_clk``, ``rx2_clk``,
       then ``rx_data[159]`` down to ``rx_data[0]``, centered on the edge
   * - east
     - Metal3
     - 3.36 um
     - ``tx_data[319]`` down to ``tx_data[160]``, ``tx_sof``, ``tx_data[159]`` down to ``tx_data[0]``,
       centered
   * - north
     - Metal2
     - 6.72 um
     - from west to east ``rst_n``, ``mode_otu3``, ``scan_mode``, ``scan_en``, ``scan_clk``, then
       ``scan_in[i]`` and ``scan_out[i]`` alternating for i = 0 to 15, then ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_out_valid``, then ``ring_in_data[i]`` and ``ring_out_data[i]``
       alternating, centered

The west edge carries 323 pins over 1082 um and the east edge 321 pins over 1075 um, about half of an
edge of some 2200 um. The north edge carries 73 pins over 484 um.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. The cell rows have Metal1 rails 0.44 um wide. TopMetal1 straps 3.0 um
wide run north to south at a pitch of 50.16 um (22 TopMetal1 tracks) from an offset of 12 um, and connect
to the rails by via stacks. These straps are the block's supply pins. There are no Metal5 straps over the
cell rows, where a strap of one net would block the via stacks of the other. Over the SRAMs, Metal5
stripes 2.0 um wide at a pitch of 20.16 um cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and connect to the TopMetal1 straps.

Signal routing uses Metal2 to Metal5. TopMetal2 belongs to the chip, which feeds the block from east-west
TopMetal2 straps through vias at their crossings with the TopMetal1 straps. Sign-off takes those crossings
as the sources of its static IR analysis, so the drop is measured as the chip will see it.

Sizes and margins
-----------------

.. list-table:: Clock periods and uncertainty
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period
     - Setup uncertainty (3%)
     - Hold uncertainty
   * - ``rx3_clk``
     - 7.4388 ns
     - 0.223 ns
     - 0.05 ns
   * - ``rx2_clk``
     - 28.84 ns
     - 0.865 ns
     - 0.05 ns
   * - ``scan_clk``, ``ring_clk``
     - 40 ns
     - 1.2 ns
     - 0.05 ns

``rx2_clk`` is timed at 28.84 ns, the period of OTU2e at 34.67 MHz, which also covers OTU2.

Store read path
~~~~~~~~~~~~~~~

The macro gives its read data 6.62 ns after its clock at the slow corner (0.15 ns clock slew, 7.5 fF
load), 6.95 ns with the 5% derate. With the scan flop's setup of about 0.32 ns and 0.223 ns of uncertainty
the path needs 7.49 ns against 7.44 ns, so it fails by 0.05 ns with balanced clocks. Where a macro's clock
and its capture registers' clocks part at the trunk buffer, 1.5 to 2 ns of each is derated by 5% the
opposite way: by the flow's extraction at the slow corner in ``otu3``, a macro 0.42 ns ahead of its earliest
capture register then missed the read path by 0.07 ns, and one 0.52 ns ahead met it by 0.10 ns
(``runs/013``). Each store macro therefore has a branch of its own: a side root beside the core mux drives
a store node beside the macro, which drives the macro's feeder and the leaves of its 32 capture registers,
so that the two clocks part beside the macro and the read path gets most of the derates back. With the
clocks parting there, a macro 0.50 ns ahead met the read path by 0.17 ns (``runs/014``); the clock tree
clocks each macro 0.42 ns ahead of the earliest of its capture registers where the skew limit allows, and
never less than 0.37 ns ahead, by the extraction of the routed layout (section Clock insertion and skew).
The 0.2 ns of the first plan, from a budget without these effects, is not enough.
No logic may sit between a macro's read data and its capture register. Clocking the macros early improves
the hold of the read path and costs setup only on the write and address paths, which are register to macro
with no logic.

The read address and write data are registered at the macro. Hold into the macro is about 1.0 ns at the
slow corner and 0.37 ns at the fast one, against about 0.35 ns and 0.13 ns of clock to output, so each of
the 50 driven inputs of a macro (9 write address, 32 write data, 9 read address bits) needs about two delay
cells, about 1,000 in all. They are placed in the pin channels with the registers. Each macro's share of a
channel is about 40 x 685 = 27,400 um2, against 82 scan registers (about 5,200 um2) and about 100 delay
cells (1,630 um2).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from a block clock pin to every flop and SRAM clock pin must stay within 3.0 ns in both
functional modes, with a skew of at most 0.6 ns. The budget at the slow corner is 0.6 ns through both muxes,
0.4 ns of trunk and 1.6 ns of tree (five levels at a fanout of eight). With a spread s among the register
leaves and the store macros' advance a over their capture registers, two sums must hold at every corner of
both functional modes:

* muxes, trunk, tree and s/2 stay within 3.0 ns, so 2.6 + s/2 <= 3.0,
* a plus the spread of the registers after the earliest capture register stays within 0.6 ns.

The first plan took a = 0.2 ns, which left s <= 0.4 ns. The read path needs a = 0.37 to 0.42 ns after
routing with the store branches below (section Store read path), which leaves about 0.2 ns: the capture
registers must come with the latest registers. The log macros are balanced to the register leaves, not
advanced. The clock muxes' own select registers sit on short local nets at the pins, ahead of the muxes,
and are not balanced to the core tree.

The core tree is built by the flow's own script, not by the tree builder, whose two-way splits put
fourteen buffers below the core mux and reached 3.73 ns. A trunk buffer beside the core mux drives the
wires to the nodes of the two halves of the registers; there is no root at the middle of the die, which
the store macros fill. The registers are split at the median of their wider span at every level, so each
branch of a level holds as many registers as the others: each half splits four ways, then three levels of
eight-way splits end in leaf buffers of at most eight registers (the Liberty fanout limit). That is six
buffers below the core mux, trunk included. A register more than 100 um from its leaf buffer moves to the
nearest leaf of its own tree with room, where that lies at most half as far; a register whose way through
its leaf to the leaf's parent is longer than 300 um moves where that way at least halves; a leaf or a
node of the level above more than 200 um from its parent moves to a nearer parent with room, or trades
parents with a node of a nearer parent, where the longer wire shortens by a quarter. These keep the tree's
wires from crossing the rows of store macros, across which a leaf 567 um from its parent came 0.1 ns after
every other register.

The registers in the two pin channels between rows of store macros get trees of their own, split by
place under a root in the middle of the channel, on the net of the half's node nearest the channel's end
towards the mux. Each store macro has a branch of its own (section Store read path): a side root beside the
trunk buffer, a store node beside the macro, the macro's feeder and the leaves of its 32 capture registers,
so that no other register waits with the capture registers. Clock gates hang their registers under a
subtree split at the middle of the wider span of their registers (not at the median), with a buffer
beside the gate; each gate has a feeder beside it, reached from a side root on the core mux's output
through a driver of its own beside the mux: directly for a gate of at least 200 registers more than 1 mm
from the mux (the key equation, the Forney and Chien bank gates and the error injector), through a hub at
the corner of its gates' feeders nearest the mux for the others. Behind one shared side root net, the key
equation's registers came latest of all, at 3.11 ns. A register, gate or macro clock pin more than 400 um
from the buffer that drives it gets a repeater for each 400 um between them, which keeps its clock edge
within the 150 ps slew limit. A step timed in a session of its own after the tree stage's repairs pads
each gate and each store macro's side root with delay buffers by the placement's estimate, as a start. The
main tree's upper levels, the side roots, the gates' feeders and hubs and every net of a gated subtree
above its leaves are routed at twice the least spacing and the least width: sign-off's extraction reads a
wider net at the least width.

The tree is split by count, not by delay, and the estimate before routing misses the routed arrivals by up
to 0.2 ns, so the route stage balances the tree at the slow corner in ``otu3``: once on the global routes'
estimate, ahead of the repairs, so that they time the paths on about the clock that the routed layout will
have, and then in four rounds on its own extraction, each placed, routed and extracted again. The target is
the arrival by which all but one in a thousand registers arrive, at most 2.92 ns, and is held from the first
routed round on. From the top of the tree down, each node gets the delay buffers that bring its earliest
register to within 0.25 ns of the target without its latest passing it; the wider window of earlier builds
left deep paths between registers at its two ends short of setup. The capture leaves of each store branch
go within 0.03 ns below the target, by delay buffers in front of the branch's side root and of each leaf
and the leaf's size, and each macro comes 0.42 ns before its earliest capture register, no earlier than
0.52 ns before the latest register and no later than 0.37 ns before the capture register, by delay buffers
in front of its feeder and the feeder's size. In the second and third routed rounds only leaves gain delay
buffers, and in the fourth none does: a delay buffer in front of a higher node cuts a long net that the
router lays anew, and moved its branch by up to twice its own delay. The routed ECO then mends setup misses
that remain by the clock where the registers' hold and the launched paths' setup allow: the leaf of a
failing path's capturing register gets one delay buffer, or the launching register's leaf loses one, within
2.96 ns of arrival.

The reset synchronizers' outputs get trees of the same kind as the clock's, eight-way from the leaves up,
which the later repairs leave as built: they had resized those buffers down and strung up to 30 buffers
along them, and recovery into the line input and the line store missed by up to 0.58 ns.

Port budgets
~~~~~~~~~~~~

Input and output delays are taken against the mean clock arrival of the tree, so the insertion delay
cancels and only a register's deviation from the mean, at most 0.3 ns, remains.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Path
     - External budget
     - Left inside the block (period, less budget and setup uncertainty)
   * - ``rx_data`` in ``otu3``
     - 3.35 ns (45%)
     - 3.87 ns for the input wire, the register's setup and its deviation
   * - ``tx_data`` in ``otu3``
     - 2.98 ns (40%)
     - 4.24 ns for clock to output, the output wire and the deviation
   * - ``rx_data`` in ``otu2``
     - 12.98 ns (45%)
     - 15.00 ns
   * - ``tx_data`` in ``otu2``
     - 11.54 ns (40%)
     - 16.44 ns
   * - ring ports
     - 16 ns
     - 22.8 ns
   * - scan ports in ``shift``
     - 16 ns (40%), against the pin
     - 22.8 ns

The line registers sit at the pins, so the 3.87 ns and 4.24 ns of ``otu3`` are spent mainly on the wire
from the pin to the register and back.

Static IR drop
~~~~~~~~~~~~~~

The static drop must stay within 3% of the supply on each rail, ``VDD`` and ``VSS`` alike, measured from
the TopMetal1 crossings. The chip's TopMetal2 grid adds its own drop above the crossings, so the chip must
keep that part within its share of its own limit.

Sizing parameter
----------------

``CHIEN_POSITIONS`` (P) sets the number of positions that the inner Chien bank evaluates a cycle and is the
only sizing parameter. A row needs 16 x 2040 = 32,640 Chien positions in 102 cycles, so P = 320 corrects
every inner codeword and a smaller P corrects P/320 of them at full rate. The bank works in groups of
gcd(2040, P) positions, and values with a larger common divisor need fewer scaling constants. The outer
fold takes a list of eight corrections every five cycles at every P, and the number of its fold engines
follows P (section Units and pipeline), so the path of the lists to the outer fold carries the 16 lists a
row of P = 320 wherever their corrections fall.

P is set by trial synthesis to the value that comes nearest the planned 115,000 placed cells within 96 to
320. It goes below 96 only if P = 96 still gives more than about 150,000 synthesized cells, which this
machine signs off at 130 nm. P moves only about 31,000 cells between 96 and 320 (about 135 XOR2 a
position), so the count of the rest of the block decides. Trial synthesis of the whole block at P = 320
gave more than twice that ceiling, so P goes below 96, and the chosen value is P = 40. At P = 40 a Chien
pass takes exactly 51 cycles (gcd(2040, 40) = 40), and the block corrects at full rate while at most one
inner codeword in eight needs correction, spread evenly.

The counts by unit stand in ``runs/``. The testbench keeps its own copy of P, which must match the value
that the block is built with.

RTL freeze
----------

The RTL is frozen at commit ``ea4200e`` with ``CHIEN_POSITIONS`` = 40. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.

Changes since the freeze:

* ``a93d744``: the line and ring inputs are held at 0 while ``scan_en`` is high (section Scan). Sign-off's
  shift-mode hold check failed at the 340 data pins that these inputs reach, by 2.41 ns at the slow corner.
* the inner syndrome unit writes a bank's row and multiframe tags at its row's last word, with its
  deadline, instead of at its first word. Under sustained inner overload a row's last drops can wait
  behind list events until 105 cycles after the row's end, while the next row but one rewrote the bank's
  tags from its first word, 103 cycles after that end, so a dropped codeword was logged under the wrong
  row. The testbench run ``uncorrectable`` with eleven overloaded rows failed on it (row 13 codeword 14
  logged as row 15 codeword 14).
* the outer fold takes inner lists in a pipeline. A list of eight corrections holds the fold's intake for
  five cycles, four lists can wait in the fold for their answers and folds, and each set bus has its own
  fold engine. The testbench run ``capacity`` with the block built at P = 320 failed without it (counter 6
  at 165 instead of zero).
* the outer list records are eight, taken in start order, and each is cleared after the last query that
  reads it. The testbench run ``outer`` failed without it (a corrected codeword corrected again eight
  multiframes later, and a record opened again before its codeword's last parity lane was gathered).
* the core side's read data for the ring has no reset. The core reset swept across a ring read in the
  testbench runs ``registers`` and ``otu2`` failed without it (a read answered OK with data that the
  register never held).
* above P = 160 each set bus of the outer fold has a second fold engine on a lane of its own. With the
  block built at P = 320 and eight bit errors in every inner codeword, each in a data lane of an even
  outer codeword, the one-parity phase of the testbench run ``capacity`` failed without it (codewords 11 to
  14 of every row discarded). The block built at P = 40 is unchanged, and its synthesized netlist is proved
  equal to the one before.
* the inner Chien bank places every root of an evaluation in its list at once, in two stages behind the
  bank, so a pass takes one more cycle of pipeline and the bank no longer stops while roots are taken out
  two a segment each cycle. With several roots in one 40-bit group at full load those stops added up until
  locators were discarded. The clustered load (seven errors in one group of 40 bits and one on the last
  bit) failed without it in the testbench runs ``workload`` at P = 40 (counter 6 at 2) and ``capacity`` at
  P = 40, 96 and 320, and in the inner unit test ``grouped`` at P = 40, 64, 96 and 320.


Verification
------------

The reference model in ``model/efec`` implements the line format, both codes, the flywheel, the schedules,
the whole analyzer and the injector, and it generates the outer tables of the RTL. The self-checking
testbench (``tb/efec_tb.sv``) is written from this specification and from :doc:`interface`, and checks every
output word and register against its own expectations or against vectors written by the model.

.. list-table:: Checks
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Content
     - How it is run
   * - model tests
     - fields, generators, codewords built by evaluation, round trips and decodes beyond t, a root outside
       the shortened code, layout and interleave, outer schedule, Chien queue, fold, flywheel, injector,
       analyzer, and that the generated package and vectors are current
     - ``make model-test``
   * - testbench runs
     - ``workload`` (``FIGURE words_per_cycle``, activity for power, ending with a multiframe of clustered
       load), ``otu2``, ``uncorrectable`` (with a multiframe of stale outer parity), ``burst``, ``lock``,
       ``slip``, ``registers``, ``log``, ``injector``, ``resets`` (with 32 core timeouts counted),
       ``vectors``, ``outer`` (codewords corrected by the outer code alone, then eight multiframes of clean
       line). ``registers`` and ``otu2`` end with a core reset swept across a ring read in steps of 10 ns.
       ``capacity`` puts P/320 of the inner codewords in error, with random errors, then with clustered
       load and then with one-parity load. A clustered codeword has seven errors in one group of 40
       transmitted bits and one on its last bit. A one-parity codeword has eight errors in its first 900
       bits, each in a lane of an even outer codeword, so that its corrections all go to one set bus of the
       outer fold
     - sign-off ``bench``, in Verilator; ``capacity`` with the block built at P = 40, 96 and 320 (target
       ``bench-positions`` of ``tools/sim.mk``)
   * - unit tests
     - outer decoder against its vectors, re-encoder and injector against the model, ring node and
       merge against their own benches (a run with the recovery rule disabled must fail)
     - ``tests/unit/*/run.sh``
   * - four-state runs
     - clock switches between both line clocks and scan in both directions at six phase offsets, with no
       pulse narrower than 3.72 ns at a mux output, the reset at its minimum length in each mode, each
       reset alone and both together, from a random start state, scan capture, and the whole block with
       no control output unknown after reset. The whole block's reset release, over 25 phases of the rise
       of ``rst_n`` in each functional mode, must give the last unit reset at the 14th line clock edge and
       the first sampled word at the 15th, or one edge later for a rise in the time step of an edge, since the
       zero-delay run has no recovery window. The clock switches run again on the final netlist with the
       kit's cell and SRAM models, watched at the three mux outputs and at six leaf clock pins after the
       tree, each leaf checked for its clock's period after every switch
     - targets ``sim-clocking``, ``sim-xprop`` and ``sim-netlist-clocking`` of ``tools/sim.mk``
   * - scan shift simulation
     - shifting through every chain of the stitched netlist, four-state with the kit's cell models and
       two-state in Verilator
     - ``tests/scan/run.sh`` and target ``scan-sim-four-state`` of ``tools/scan.mk``
   * - equivalence
     - the synthesized netlist against the RTL, then the final netlist against the synthesized one, both
       with ``scan_en`` and ``scan_mode`` held low and the scan outputs left out
     - targets ``equivalence`` and ``equivalence-layout`` of ``tools/equivalence.mk`` (``make
       ci-equivalence``)
   * - sign-off
     - testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in every mode at
       the slow, typical and fast corners with 5% OCV, port budgets, electrical rules, placement, routing,
       power grid and IR drop, DRC and LVS
     - ``make signoff`` by group; in continuous integration the testbench with coverage, the gate-level
       runs on both netlists and the early check of the placed design
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design
     - ``make check-floorplan``
   * - route check
     - router violations (the router's DRC) and unrouted nets of the final database, after every ECO, and
       the flow's own final slack
     - ``make check-route``
   * - injector registers
     - each error injector register's next state in the synthesized and final netlists against the RTL,
       from every state, with the registers paired by slot
     - ``make injector-check`` (``scripts/injector_next_state.py``)

Runs that decide something are recorded in ``runs/``. What each check gives on the present RTL and layout
is kept in the README (section Status, and the table of targets and results) with the run record that
measured it, not here.
