Interface
=========

The analyzer sits between the line-interface neighbor and the transmit neighbor. It takes one 320-bit
line word per cycle of the selected line clock and drives the corrected, re-encoded word exactly 512
cycles later. Configuration, counters and the correction log are reached through a register ring node,
which runs on its own clock and passes requests to the core through a handshake. This chapter gives
everything that is seen at the ports and registers. The line format and both codes are described in
the chapter Line format and codes.

Ports
-----

Input delays and output delays are budgets of the neighbors' paths, taken against the mean arrival of
the block's clock tree. In the ``shift`` mode every scan port, ``scan_en`` included, is budgeted at 40% of
the ``scan_clk`` period against the clock pin, because the tester times them at the chip's pins. An input
such as ``scan_en`` may therefore change from a rising edge of ``scan_clk`` until 16 ns after it, and must
be stable from 24 ns before the next rising edge until that edge (setup 24 ns, hold 0 ns at the pin).
Every input is driven
as by ``sg13g2_buf_4`` and every output sees 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 7 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and use
   * - ``rx3_clk``
     - in
     - 1
     -
     - west
     - 134.43 MHz (7.4388 ns) line clock of OTU3
   * - ``rx2_clk``
     - in
     - 1
     -
     - west
     - 33.47 to 34.67 MHz line clock of OTU2 and OTU2e, timed at 28.84 ns
   * - ``rx_data``
     - in
     - 320
     - selected line clock
     - west
     - line word, input delay 45% of the period (3.35 ns in OTU3, 12.98 ns in OTU2e)
   * - ``rx_sof``
     - in
     - 1
     - selected line clock
     - west
     - high with word 0 of row 0 of every frame, input delay as ``rx_data``
   * - ``tx_data``
     - out
     - 320
     - selected line clock
     - east
     - output word, output delay 40% of the period (2.98 ns in OTU3, 11.54 ns in OTU2e)
   * - ``tx_sof``
     - out
     - 1
     - selected line clock
     - east
     - ``rx_sof`` delayed with its word, output delay as ``tx_data``
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 25 MHz ring clock, asynchronous to the line clocks
   * - ``ring_rst_n``
     - in
     - 1
     -
     - north
     - ring domain reset, active low, asynchronous assertion
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - north
     - ring flit, input delay 16 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - flit valid, input delay 16 ns
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - north
     - ring flit, output delay 16 ns, zero while ``ring_out_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - flit valid, output delay 16 ns
   * - ``rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asynchronous assertion
   * - ``mode_otu3``
     - in
     - 1
     -
     - north
     - 1 selects ``rx3_clk`` for the core, 0 selects ``rx2_clk``
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - 1 selects ``scan_clk`` for every register, static during a test
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - scan shift enable, held low in functional operation; while it is high the block reads ``rx_data``,
       ``rx_sof``, ``ring_in_data`` and ``ring_in_valid`` as 0
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - 25 MHz scan shift clock
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - north
     - scan chain outputs, low while the chains are not stitched

Line ports
----------

A word sampled from ``rx_data`` at rising edge *t* of the selected line clock is driven on
``tx_data`` from rising edge *t* + 512 and held until edge *t* + 513. ``tx_sof`` follows ``rx_sof``
with the same delay. The latency is the same in every mode, and no other input changes it.

Words pass unchanged until the multiframe flywheel is locked. After lock, the information bits
(row bits 0 to 30,591) leave corrected by both codes, and row bits 30,592 to 32,639 are rewritten by
the re-encoder as the chapter Line format and codes sets out. A codeword whose first symbol arrived
before lock is neither decoded nor counted and leaves unchanged. The error injector then flips bits at
the rate programmed in ``INJ_THRESHOLD`` while ``CONTROL[0]`` is set.

While the core is in reset, ``tx_data`` is zero and ``tx_sof`` is low. A core reset does not flush
the store, so after the release ``tx_data`` is undefined until the first word sampled after the
release leaves, 512 cycles after it arrived.

Resets
------

Each reset acts on its own domain alone. Both are asserted asynchronously and released through a
synchronizer on their own clock. While a reset is low, the clock of its domain is stopped at its mux.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n``
     - 120 ns
     - Every core register returns to its reset value: control, injector and log registers, all
       counters and snapshots, both log bank counts and the flywheels. ``tx_data`` is zero and
       ``tx_sof`` low. The first line word sampled after the rise of ``rst_n`` is the one at the 15th
       rising edge of the selected line clock, or the 16th where the rise falls within the reset
       synchronizers' recovery time of an edge. The ring domain goes on, so its own registers answer and core registers time out as
       described below.
   * - ``ring_rst_n``
     - 160 ns
     - ``SCRATCH`` and ``RING_STATUS`` return to their reset values and recovery starts.
       ``ring_out_valid`` stays low, so nothing is forwarded or answered, and a response that was
       still owed is lost. A packet that was leaving on ``ring_out`` may be cut after its header.
       Core registers keep their values, and a core write already handed to the core is carried out
       exactly once with its own address and data, or not at all.

A header sampled at the eighth rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, is
served, and flits sampled at earlier edges are ignored. A rise within the reset synchronizer's recovery
time of an edge can move that edge to the ninth. A request to a core register in the first cycles after either reset is delayed
by recovery and then completes, provided the core clock runs.

Ring protocol
-------------

The ring carries packets of two 16-bit flits on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A valid flit that follows a cycle with ``ring_in_valid`` low, or follows a
complete packet, is a header. The second flit carries data.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [15:12]
     - node
     - node number. The analyzer's node number is the parameter ``RING_NODE_ID``, 1 by default.
   * - [11:10]
     - type
     - 00 read request, 01 write request, 10 response, 11 error response
   * - [9:0]
     - address
     - register address

.. list-table:: Data flit
   :header-rows: 1
   :widths: 30 70

   * - Packet
     - Data flit
   * - read request
     - ignored, sent as zero
   * - write request
     - write data
   * - response to a read
     - read data
   * - response to a write
     - the write request's data flit as received, including bits that the register does not hold
   * - error response
     - error code

.. list-table:: Error codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Cause
   * - 0x0001
     - The address is not in the map, the register is read-only and was written, or the register
       is write-only and was read. Nothing changes.
   * - 0x0002
     - The request arrived while a response of this node to an earlier request was still owed. The
       request has no effect, and the earlier response follows as usual.
   * - 0x0003
     - The core did not complete the access within the timeout.

A response carries the analyzer's node number, the response type and the address of its request.
Packets for other node numbers and every response, whatever its node number, are forwarded
unchanged, and a flit on ``ring_in`` in cycle *k* appears on ``ring_out`` in cycle *k* + 3. A header addressed to
this node and followed by a cycle with ``ring_in_valid`` low is dropped without a response.

A request to a ring register, and any request that is refused with error 0x0001 or 0x0002, is
replaced in place by its response, which therefore also leaves three cycles after the request. A
request to a core register is taken off the ring, and both of its slots on ``ring_out`` stay empty.
Its response is inserted later, in the first two consecutive output cycles that no forwarded flit
occupies. With the ring otherwise idle, the response header to an access of ``CONTROL``,
``INJ_THRESHOLD_*`` or ``INJ_SEED_*`` leaves 9 ``ring_clk`` cycles after the request header in OTU3 and 11
cycles in OTU2. Every other core register (``STATUS``, ``COUNTER_*`` and the ``LOG_*`` registers) is
reached through the statistics unit, whose read takes four more core cycles, and answers in 10 and 14
cycles. In OTU3 and in OTU2e these figures are exact at any phase between the clocks, because the core
side's part of an access ends more than a nanosecond before the ``ring_clk`` edge that takes its
acknowledge. In OTU2 (``rx2_clk`` at 33.47 MHz) that margin is gone, and a response can leave one cycle
later. No response leaves later than 132 cycles, which is the error response of a timeout.

The ring master keeps one request outstanding at a time. It must wait for the response before it
sends the next request to this node, or that request is refused with error 0x0002.

Core access and recovery
------------------------

A core register access is passed to the core by a four-phase handshake. The ring side holds the
address, the direction and the write data in registers, raises the request one ``ring_clk`` cycle
later, and waits for the acknowledge through a two-flop synchronizer. The core side synchronizes the
request, performs the access, holds the read data and raises the acknowledge. The ring side then
takes the read data and lowers the request, and the core lowers the acknowledge. The held registers
change only when a new access starts and are never reset, neither by ``ring_rst_n`` nor by a
timeout.

An access that has not completed 128 ``ring_clk`` cycles after the request was taken ends with error
0x0003, and the request is withdrawn. This happens while the core is in reset or while its clock is
stopped or switching. A write that ends this way may still be carried out when the core clock runs
again, once and with its own address and data.

After every timeout and after every ring reset the node is in recovery, shown by
``RING_STATUS[0]``. The core sends the ring a heartbeat that toggles every 32 core clock cycles and
stops while the core is in reset. Recovery ends after the ring side has seen two transitions of the
heartbeat since recovery began and, after the second, the synchronized acknowledge low in four
consecutive ``ring_clk`` cycles. Two transitions are 32 core cycles apart, and at most 17 core cycles
of 7.44 ns fit into the three ``ring_clk`` cycles by which the first may precede recovery, so the core
has had at least 15 cycles with the request low. It needs at most 9 to see the request fall, finish
an access and lower its acknowledge. No core access starts during recovery, so the held registers
never change while the core could still sample them. A request to a core register that arrives
during recovery waits, and the wait counts towards its timeout. With the core clock running,
recovery ends within 64 core cycles and about seven ``ring_clk`` cycles, about 55 ``ring_clk``
cycles in OTU2, which leaves a waiting access time to complete.

Register map
------------

Registers are 16 bits wide. Bits not listed read as zero and are ignored on write. Ring registers are
answered at once. Core registers are reached through the handshake and are reset by ``rst_n``.
Accesses marked RO or WO are refused with error 0x0001 in the other direction.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xEFEC
     - block identification
   * - 0x001
     - ``VERSION``
     - RO
     - 0x0001
     - register map version
   * - 0x002
     - ``SCRATCH``
     - RW
     - 0x0000
     - free for the ring master
   * - 0x003
     - ``RING_STATUS``
     - RO
     - 0x0001
     - [0] recovery. [15:8] number of core access timeouts since the ring reset, wrapping.

.. list-table:: Core registers
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] injector enable. [1] counter clear, reads 0. [2] counter snapshot, reads 0.
   * - 0x101
     - ``STATUS``
     - RO
     - 0x0000
     - [0] frame locked. [1] multiframe locked.
   * - 0x102
     - ``INJ_THRESHOLD_HI``
     - RW
     - 0x0000
     - injector threshold [31:16]
   * - 0x103
     - ``INJ_THRESHOLD_LO``
     - RW
     - 0x0000
     - injector threshold [15:0]
   * - 0x104
     - ``INJ_SEED_HI``
     - RW
     - 0x0000
     - injector seed [31:16]
   * - 0x105
     - ``INJ_SEED_LO``
     - RW
     - 0x0000
     - injector seed [15:0]
   * - 0x110 + 2n
     - ``COUNTER_n_HI``
     - RO
     - 0x0000
     - snapshot of counter *n* [31:16], *n* = 0 to 10
   * - 0x111 + 2n
     - ``COUNTER_n_LO``
     - RO
     - 0x0000
     - snapshot of counter *n* [15:0]
   * - 0x130
     - ``LOG_READ_COUNT``
     - RO
     - 0x0000
     - [8:0] entries in the released bank, 0 to 256
   * - 0x131
     - ``LOG_ACTIVE_COUNT``
     - RO
     - 0x0000
     - [8:0] entries in the active bank, 0 to 256
   * - 0x132
     - ``LOG_RELEASE``
     - WO
     -
     - any write releases the active bank
   * - 0x133
     - ``LOG_INDEX``
     - RW
     - 0x0000
     - [7:0] index of the next entry to read from the released bank
   * - 0x134
     - ``LOG_DATA_HI``
     - RO
     - 0x0000
     - fetches the entry at ``LOG_INDEX`` and returns its bits [31:16]
   * - 0x135
     - ``LOG_DATA_LO``
     - RO
     - 0x0000
     - returns bits [15:0] of the last fetched entry, then advances ``LOG_INDEX``

Writing 1 to ``CONTROL[1]`` or ``CONTROL[2]`` acts once. Both bits may be set in one write, together
with the injector enable.

The injector flips at most one bit in each 80-bit quarter of a word, with probability
``INJ_THRESHOLD`` / 2\ :sup:`32` per quarter, so the bit error rate is ``INJ_THRESHOLD`` /
(80 x 2\ :sup:`32`). It loads ``INJ_SEED`` when ``CONTROL[0]`` goes from 0 to 1, so the seed must be
written before the injector is enabled. A threshold of zero injects nothing. The specification gives
the injector's sequence.

Counters
--------

The eleven counters are 32 bits wide and wrap. They are cleared by ``rst_n`` and by ``CONTROL[1]``.
They are read only through their snapshot copies. Writing 1 to ``CONTROL[2]`` copies every counter into
its snapshot in one core cycle, so the pair of halves and all counters belong to the same instant.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - *n*
     - Counter
     - Counts
   * - 0
     - inner corrected ones
     - bits set in both the inner mask and the received word
   * - 1
     - inner corrected zeros
     - bits set in the inner mask and clear in the received word
   * - 2
     - outer corrected ones
     - bits set in both the outer mask and the inner-corrected word
   * - 3
     - outer corrected zeros
     - bits set in the outer mask and clear in the inner-corrected word
   * - 4
     - inner uncorrectable
     - inner codewords that could not be corrected
   * - 5
     - outer uncorrectable
     - outer codewords that could not be corrected
   * - 6
     - inner overload
     - inner codewords discarded because their locator or list came too late
   * - 7
     - outer overload
     - outer codewords discarded for the same reason
   * - 8
     - log entries dropped
     - entries lost because the event queue or the active log bank was full
   * - 9
     - frame slips
     - words with ``rx_sof`` high at a position that is not a frame start
   * - 10
     - multiframe lock losses
     - falls of the multiframe lock

Only codewords that are decoded are counted, which requires the multiframe lock from their first
symbol on. A word's corrected bits reach the counters 9 core cycles before the word is driven on
``tx_data``. Uncorrectable and overload codewords are counted when the decoder reports them.

Correction log
--------------

Every decoded codeword that was corrected, uncorrectable or discarded writes one 32-bit entry. The
log has two banks of 256 entries. The active bank is written. The released bank is read through
``LOG_INDEX`` and ``LOG_DATA_HI`` and ``LOG_DATA_LO``. After reset bank 0 is active and both banks
are empty.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [31]
     - code: 0 inner, 1 outer
   * - [30:29]
     - status: 1 corrected, 2 uncorrectable, 3 overload
   * - [28:25]
     - bits corrected (inner) or symbols corrected (outer), 0 to 8, zero unless corrected
   * - [24]
     - zero
   * - [23:16]
     - codeword: inner {row [3:0], codeword *k* [3:0]}, outer {00, codeword [5:0]} with the codeword
       0 to 50 within the multiframe
   * - [15:0]
     - multiframe count of the codeword

A write to ``LOG_RELEASE`` swaps the banks if the active bank holds at least one entry, counting an entry
written in the cycle of the release. The active
bank becomes the released bank with its count, the other bank becomes active and empty, and
``LOG_INDEX`` returns to 0. Entries of the former released bank that were not read are discarded. If
the active bank is empty, the write has no effect.

Software reads an entry by reading ``LOG_DATA_HI`` and then ``LOG_DATA_LO``. The high read fetches
the entry at ``LOG_INDEX`` from the released bank, returns its upper half and keeps its lower half.
The low read returns that lower half and advances ``LOG_INDEX`` by one, from 255 to 0. A fetch at an
index at or above ``LOG_READ_COUNT`` returns zero in both halves. Reads and writes never meet on one
macro, because the writer only writes the active bank and reads come only from the released bank.

Entries pass through a queue of four. When both decoders report in one cycle, the inner entry is
queued first. An entry that finds the queue full, or that leaves the queue while the active bank
holds 256 entries, is dropped and counted in counter 8.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Ring access to a core register while the core is in reset
     - Error 0x0003, 132 ``ring_clk`` cycles after the request header with the ring idle. Recovery
       follows, so later core accesses wait until the core runs again, or time out. Ring registers
       answer as usual.
   * - Ring access to a core register while the core clock switches
     - Completes if the clock returns within the timeout, else error 0x0003. A write that timed out
       may still be carried out once, with its own address and data.
   * - Ring reset during a core access
     - The response is lost. The write is carried out once with its own address and data, or not
       at all. No other register changes. The first core access after the reset waits for recovery
       and then completes.
   * - Core reset during a core access
     - The access completes or ends with error 0x0003. The reset returns every core register to its
       reset value, so a write carried out before the reset is lost. A write whose request is still
       up when the reset ends is carried out after it. A request in the first cycle after the reset
       is served after recovery.
   * - Two requests from a master that does not wait for the response
     - The second is refused with error 0x0002 and has no effect.
   * - Two writes to one register
     - They are served in the order of arrival, and the later value stays.
   * - Counter snapshot in the cycle of an increment
     - The increment is included in the snapshot.
   * - Counter clear in the cycle of an increment
     - The increment is discarded and the counter is zero after the clear.
   * - Snapshot and clear in one write
     - The snapshot holds the counts before the clear, including the increments of that cycle.
   * - Log release while entries are being written
     - The banks swap in one core cycle. An entry written in that cycle belongs to the released bank
       and is included in ``LOG_READ_COUNT``. Later entries go to the new active bank. No entry is
       lost or written twice.
   * - Log release between ``LOG_DATA_HI`` and ``LOG_DATA_LO``
     - ``LOG_DATA_LO`` returns the lower half fetched before the release and advances the new
       ``LOG_INDEX`` from 0 to 1.
   * - Log release with an empty active bank
     - No effect. The released bank and ``LOG_INDEX`` stay.
   * - Log events while the active bank is full
     - Dropped and counted in counter 8 until a release.
