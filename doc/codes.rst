Line format and codes
=====================

The analyzer decodes two concatenated codes on a frame-aligned line. The inner code is a binary BCH code
with 16 codewords in every row. The outer code is a Reed-Solomon code over 10-bit symbols whose codewords
are interleaved diagonally across a 16-row multiframe. Both codes place all of their redundancy in
columns 3825 to 4080 of a row, so the information of every row is exactly its columns 1 to 3824. The
reference model in ``model/efec`` implements everything in this chapter, and the tables that the RTL
needs are generated from it.

Line format
-----------

A line word is 320 bits, and ``rx_data[319]`` is its first bit in line order. A row is 102 words
(32,640 bits, 4080 bytes), a frame is 4 rows (408 words), and a multiframe is 4 frames (16 rows,
1632 words). ``rx_sof`` is high with word 0 of row 0 of every frame.

Row bit *b* (0 to 32,639) lies in word *b* / 320 at ``rx_data[319 - b % 320]``. Lane *L* (0 to 3263)
is row bits 10L to 10L + 9, read as a 10-bit number whose most significant bit is the lane's first bit.
A word holds exactly 32 lanes, and lane *l* of a word is ``rx_data[319 - 10l -: 10]``.

.. list-table:: Row layout
   :header-rows: 1

   * - Row bits
     - Lanes
     - Contents
   * - 0 to 30,591
     - 0 to 3058 and the first 2 bits of 3059
     - information (columns 1 to 3824)
   * - 30,592 to 30,599
     - last 8 bits of 3059
     - zero
   * - 30,600 to 31,199
     - 3060 to 3119
     - outer field: outer parity symbols, zero where unused
   * - 31,200 to 32,639
     - 3120 to 3263
     - inner zone: 90 bits for each inner codeword

The row index within the multiframe is *r* = 4 x (frame number) + (row in frame). The frame number is
the two low bits of the MFAS byte, which is column 7 of row 0 of the frame (row bits 48 to 55), so
``rx_data[265]`` and ``rx_data[264]`` of the frame's first word carry it. A multiframe holds
16 x 30,592 = 489,472 information bits.

Inner code
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Field
     - GF(2^11), primitive polynomial x^11 + x^2 + 1, alpha = x
   * - Generator
     - product of the minimal polynomials of alpha^1, alpha^3, ..., alpha^15 (degree 88)
   * - Length
     - n = 2040, k = 1952, t = 8, shortened from the length 2047 of the parent code
   * - Codewords
     - 16 in every row

Inner codeword *k* (0 to 15) sends row bits 1950k to 1950k + 1949 and then row bits 31,200 + 90k to
31,289 + 90k. The first of these 2040 bits is the coefficient of x^2039 and the last is the coefficient
of x^0. The inner zone of a codeword holds two zero bits (x^89 and x^88) and then its 88 parity bits.
The outer field lies in codeword 15, so the inner code protects the outer parity.

The decoder computes S1, S3, ..., S15 (the even syndromes are their squares), finds the error locator
by binary Berlekamp-Massey and searches its roots over the 2040 positions of the shortened code. A list
of up to eight row bit positions is released only if the number of roots found equals the degree of the
locator. Otherwise the codeword is uncorrectable.

Outer code
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Field
     - GF(2^10), primitive polynomial x^10 + x^3 + 1, alpha = x
   * - Generator
     - (x - alpha^0)(x - alpha^1) ... (x - alpha^15)
   * - Length
     - RS(976,960), t = 8, shortened from RS(1023,1007)
   * - Codewords
     - 51 in every multiframe

The outer data symbols are lanes 0 to 3059 of every row. Data symbol *d* = 3060 r + L of a multiframe
lies in block *d* / 960 (51 blocks a multiframe), and block numbers run on from one multiframe to the
next. The interleave has depth 4. The data symbols of block *b* in lanes with L mod 4 = g belong to
codeword *b - g*, so codeword *c* takes its group 0 symbols from block *c*, group 1 from block c + 1,
group 2 from block c + 2 and group 3 from block c + 3. With the quad index *q* = d / 4 counted from the
start of the stream, the data symbol at *q* holds position n = q - 240c of codeword *c*, which is the
coefficient of x^(975 - n).

The 16 parity symbols of a codeword are the coefficients of x^15 down to x^0. They take the first 16
outer-field lanes in line order that come after the codeword's last data symbol and that no earlier
codeword has taken. This assignment repeats every multiframe and uses 816 of the 960 outer-field lanes.
Unused lanes are zero on the line.

.. list-table:: Outer parity lanes of a multiframe
   :header-rows: 1

   * - Rows
     - Codewords (mod 51)
     - Lanes used
   * - 0
     - last 4 symbols of 47, then 48, 49, 50 of the previous multiframe
     - 3060 to 3111
   * - 1 to 4
     - three a row, 0 to 11
     - 3060 to 3107
   * - 5
     - 12, 13, 14, first 12 symbols of 15
     - 3060 to 3119
   * - 6
     - last 4 symbols of 15, then 16, 17, 18
     - 3060 to 3111
   * - 7 to 9
     - three a row, 19 to 27
     - 3060 to 3107
   * - 10
     - 28, 29, 30, first 12 symbols of 31
     - 3060 to 3119
   * - 11
     - last 4 symbols of 31, then 32, 33, 34
     - 3060 to 3111
   * - 12 to 14
     - three a row, 35 to 43
     - 3060 to 3107
   * - 15
     - 44, 45, 46, first 12 symbols of 47
     - 3060 to 3119

Within a row, each codeword's parity takes 16 consecutive lanes in codeword order. The full table is
``OUTER_FIELD_CODEWORD``, ``OUTER_FIELD_PARITY``, ``OUTER_FIELD_USED`` and ``OUTER_FIELD_PREVIOUS_MF`` in
``rtl/efec_tables_pkg.sv``, which ``scripts/gen_tables.py`` writes from the model.

The outer decoder sees the data after inner correction. Each accepted inner list is folded into the
syndromes S0 to S15 of every outer codeword that it touches. The key equation is solved by inversionless
Berlekamp-Massey, and the Chien search and Forney evaluation run over the 976 positions of the shortened
code only. A list is released only if every root lies among those positions and the number of roots
equals the degree of the locator. A pattern whose nearest codeword of the parent code has a symbol
outside the 976 positions is therefore uncorrectable, not miscorrected.

Merge and re-encoding
---------------------

The word that leaves is the raw word XOR the inner mask XOR the outer mask. The inner counters count the
corrected bits that were ones and zeros in the raw word, and the outer counters count them in the raw word
after the inner mask.

The re-encoder rebuilds all redundancy of the words that leave with ``mf_locked`` high and never writes
an information bit. Words without ``mf_locked`` pass unchanged. In a locked row it writes zero to bits
30,592 to 30,599, zero to the unused outer-field lanes, the parity of every outer codeword whose data
symbols all left with ``mf_locked`` high, and the inner zone of all 16 inner codewords computed from the row
as it leaves. Outer parity is computed over the data symbols as they leave, with the 8 zero bits of lane
3059 cleared. The parity lanes of any other outer codeword pass unchanged, because the re-encoder has not
seen all of its data. On an error-free line the output therefore equals the input in every state of the
flywheel.

Decode timeline
---------------

A word sampled at rising edge *t* leaves on ``tx_data`` from edge t + 512, in every mode, and ``tx_sof``
follows ``rx_sof`` with the same delay. The in-side position bus shows the word at cycle t + 1, and the
decoders are queried for its masks 505 cycles later (``QUERY_DELAY``), which is the deadline for every
list that touches the word. All cycles below count from word 0 of row 0 of the multiframe on the in-side
bus.

The outer key equation takes a new codeword every 32 cycles on a fixed schedule. Codeword *j* starts at
max(last parity + ``OUTER_WAIT``, start of codeword j - 1 + 32), and its list is usable 53 cycles later
(18 cycles of key equation, 31 of Chien and Forney search at 32 positions a cycle, 4 of pipeline). Because
51 codewords of 32 cycles fill the 1632-cycle multiframe exactly, the steady-state starts are evenly
spaced at 436 + 32j. With ``OUTER_WAIT`` = 209 every list is usable by its deadline, which is the query
of the codeword's first data symbol, at least 9 cycles ahead of it (codewords 19 and 35). A list record opens with the locator, 18 cycles after
the start, and is needed until the query of the codeword's last data symbol or the gather of its last parity
lane, whichever is later. The gather takes the outer field of a row one lane a word while words 0 to 59 of
the row are queried. The records are taken in start order, so a record is opened again 32 cycles times the
number of records later, and that open must come after the last query of the record's previous codeword.
Seven records would leave 32 cycles. Eight are used, because 51 is 3 modulo 8 and the record then follows
from the codeword and the low three bits of the multiframe count.

.. list-table:: Outer schedule
   :header-rows: 1

   * - Figure
     - Value
   * - ``OUTER_WAIT``
     - 209 cycles
   * - key-equation start after last parity symbol
     - 209 to 307 cycles
   * - worst margin to the deadline
     - 9 cycles (codewords 19 and 35)
   * - open syndrome sets (first data symbol to key-equation start)
     - 14
   * - codewords complete and waiting for the key equation
     - 10
   * - starts falling in the next multiframe
     - codewords 38 to 50
   * - list records
     - 8
   * - record open to last query
     - 172 to 192 cycles (longest for codeword 12)
   * - last query to the next open of the record
     - 64 cycles (codeword 12)

The inner decoder solves a row's 16 codewords once their parity is in, starting with codeword 15, which
holds the outer field. Its Chien bank scans ``CHIEN_POSITIONS`` (P) positions a cycle and runs on from
one locator into the next at a boundary of gcd(2040, P) positions, and a pass ends once it has found as
many roots as the locator's degree. The model takes the first syndromes six cycles after the row's last
word and one more each cycle, ten cycles a codeword in each of the two key-equation solvers and a queue of
four locators. Root extraction costs the bank no cycle, and a list is released 11 cycles after the last
cycle of its pass, five of them in the Chien pipeline. The outer fold takes a list of n corrections in
1 + ceil(n/2) cycles into one of four slots and answers it ceil(n/2) + 10 cycles after taking it. Each
of the two set buses then writes the list's folds for its own sets, one a cycle with one fold engine (P up
to 160) and two a cycle with two engines (larger P), and a fold is written four cycles after dispatch.
Bus holds for closing and parity writes are left out. The table gives the latest list, answer and fold
after the row's last word over 64 rows. Every correcting pass scans all 2040 positions, the correcting
codewords are spread evenly and each list holds eight corrections. These lie at random positions, or
on one bus, where every correction of a row falls into an outer codeword of even number and so every fold
uses the same set bus.

.. list-table:: Inner Chien bank
   :header-rows: 1

   * - P
     - Codewords corrected
     - Corrections
     - Overloads
     - Latest list after row end
     - Latest answer
     - Latest fold
     - Largest queue
   * - 320
     - all
     - random
     - 0
     - 128 cycles
     - 142 cycles
     - 149 cycles
     - 4
   * - 320
     - all
     - one bus
     - 0
     - 128 cycles
     - 142 cycles
     - 149 cycles
     - 4
   * - 160
     - 1 in 2
     - random
     - 0
     - 128 cycles
     - 142 cycles
     - 153 cycles
     - 4
   * - 160
     - 1 in 2
     - one bus
     - 0
     - 128 cycles
     - 142 cycles
     - 153 cycles
     - 4
   * - 120
     - 3 in 8
     - random
     - 0
     - 128 cycles
     - 142 cycles
     - 152 cycles
     - 4
   * - 96
     - 3 in 10
     - random
     - 0
     - 145 cycles
     - 159 cycles
     - 169 cycles
     - 4
   * - 40
     - 1 in 8
     - random
     - 0
     - 128 cycles
     - 142 cycles
     - 152 cycles
     - 1
   * - 120
     - all
     - random
     - 639 of 1024
     - 145 cycles
     - 159 cycles
     - 169 cycles
     - 4

Since the outer key equation of a codeword starts at least 209 cycles after its last parity symbol, and
that symbol lies in word 95 to 97 of its row, the inner lists of the parity row have at least 203 cycles
after the row's last word to reach the fold. At P = 320 with every codeword corrected the last list leaves
the bank 128 cycles after the row's last word and the last fold is written 149 cycles after it, with the
corrections at random or on one bus, which leaves 54 cycles of margin. The fold refuses a list whose outer
codewords start their key equation less than ``FOLD_MARGIN`` = 64 cycles after it checks the positions. In
both runs at P = 320 every start comes at least 159 cycles after the check of a position that touches its
codeword, so no list is refused. A
larger ``OUTER_WAIT`` would give the inner lists more time, but the outer lists' deadline margin of 9
cycles bounds it, and any cycles that the outer pipeline adds to the 53 above come out of that margin. The figures come from ``python3 -m efec.schedule``, run in
``model``.

Codeword validity
-----------------

A codeword, inner or outer, is decoded, corrected and counted only if ``mf_locked`` was high at every
cycle from its first symbol to the start of its key equation. Otherwise it passes unchanged and
uncounted. ``mf_locked`` rises only at word 0 of row 0 of a multiframe, so every locked row is locked
from its first word. An outer codeword whose data began before the lock, or whose key equation starts
after a loss of lock, is never valid.

Overload
--------

An inner locator whose Chien pass can no longer end within ``INNER_BUDGET`` (150 cycles) of its row's last
word is discarded and counted as inner overload (specification, Inner budgets). An inner list that has not been folded by the key-equation start
of every outer codeword it touches is discarded everywhere: it is neither folded nor applied at the
merge, and it is counted as inner overload. A list whose positions all lie in the inner zone or in unused
outer-field lanes touches no outer codeword and is accepted at once. The outer decoder runs on its fixed
schedule and never overloads.

Reference model
---------------

``model/efec`` holds the reference model. ``analyzer.analyze(words, sofs)`` takes the sampled line words
and frame starts and returns the expected output words, counters, decoder events and log entries. It
returns no word where the result depends on words beyond the end of the stream. The tests in
``tests/model`` run with ``python3 -m pytest tests/model``. ``scripts/gen_vectors.py`` writes the line
stimulus and the expected output of the testbench's vector run into ``tests/cases``.

The inner timing of the model is an estimate of the RTL pipeline. It decides only which lists are late
near a deadline and which inner codewords are valid at an edge of lock, and the model does not claim to
match the RTL cycle by cycle there. Outer overload and a full inner queue are not modelled beyond the rules
above.
