yachats-tr ports and registers
==============================

This document gives what is seen at the ports of ``yachats_tr`` and ``track_channel`` and in the registers, fully
enough to verify from. Where two requests can meet on one register or resource, it gives the outcome. The data path
behind these ports is described in the design plan.

Top ports
---------

Track t (0 to 3) uses bits ``8t+7:8t`` of ``smp_data``, bit t of ``smp_valid``, bits ``12t+11:12t`` of ``soft_data``
(first of a pair in the low six bits) and bits ``2t+1:2t`` of ``soft_valid`` (bit ``2t`` for the first of the pair).
``prior_data`` and ``rt_data`` each carry two 6-bit values, the earlier in the low half.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
     - Budget (ns)
     - Meaning
   * - West
     - ``smp_data``, ``smp_valid``
     - 32, 4
     - in
     - sclk
     - input 2.9
     - one 8-bit two's-complement sample a track a cycle, with valid
   * - East
     - ``soft_data``, ``soft_valid``
     - 48, 8
     - out
     - dclk
     - output 7.1
     - two soft outputs a track a dclk cycle, sign and magnitude, each with valid
   * - East
     - ``rt_data``, ``rt_valid``
     - 12, 1
     - out
     - dclk
     - output 7.1
     - two re-timing soft outputs a word
   * - East
     - ``prior_data``, ``prior_valid``
     - 12, 1
     - in
     - dclk
     - input 7.1
     - two 6-bit two's-complement priors a word, positive favouring a 1
   * - East
     - ``prior_ready``
     - 1
     - out
     - dclk
     - output 7.1
     - the FIFO takes the word on ``prior_data`` at this dclk edge if ``prior_valid`` is also high
   * - North
     - ``ring_in_data``, ``ring_in_frame``
     - 8, 1
     - in
     - rclk
     - input 22
     - register ring from the previous node
   * - North
     - ``ring_out_data``, ``ring_out_frame``
     - 8, 1
     - out
     - rclk
     - output 22
     - register ring to the next node
   * - North
     - ``rclk``, ``rrst_n``
     - 1, 1
     - in
     -
     -
     - ring clock (20 MHz) and its reset, active low
   * - South
     - ``sclk``, ``dclk``, ``tclk``
     - 1 each
     - in
     -
     -
     - sample clock (140 MHz), decoder clock (70 MHz, sclk divided by two), scan shift clock (25 MHz)
   * - South
     - ``srst_n``, ``drst_n``
     - 1 each
     - in
     -
     -
     - sclk and dclk domain resets, active low, asserted asynchronously
   * - South
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     - in, in, in, out
     - tclk
     -
     - scan test; 16 chains

A transfer on ``prior_data`` takes place at a dclk edge where ``prior_valid`` and ``prior_ready`` are both high.
``prior_ready`` is a register on dclk. ``soft_valid`` and ``rt_valid`` mark each value or word for exactly one dclk
cycle, and the data are 0 when not valid.

A track's soft outputs are its detected symbols and its erasures, in symbol order. An erasure is a valid output of 0
(``000000``) for a symbol instant that fell in a dropout, and leaves at the latency that a detected symbol of that
instant would have had (see the design plan, Erasures, for which instants of a dropout get one). In release 1.0 a lost
symbol gave no output. A soft output is sign and magnitude, and since release 2.1 a detected output never reads
``000000``, so that the erasures of a dropout can be counted at the ports:

.. list-table::
   :header-rows: 1

   * - Code
     - On ``soft_data`` (valid)
     - On ``rt_data``
   * - ``1rrrrr``, ``rrrrr`` of 1 to 31
     - detected bit 0, reliability ``rrrrr``
     - the same, for a pass output
   * - ``0rrrrr``, ``rrrrr`` of 1 to 31
     - detected bit 1, reliability ``rrrrr``
     - the same, for a pass output
   * - ``000000``
     - an erasure
     - an erasure of the pass, or a padding output after a short segment
   * - ``100000``
     - never sent
     - never sent

The detector's reliability 0 leaves as 1 (``000001`` or ``100001``). Without priors the detector's reliabilities are
even or 31, so on ``soft_data`` reliability 1 is always the detector's 0; on ``rt_data`` a pass with priors can give
a true 1 as well. On ``rt_data`` the last erasures of a short segment that ends in a dropout run into the padding, and the two
read alike. Up to release 2.0 a detected bit 1 of reliability 0 read ``000000`` like an erasure, and bit 0 of reliability 0
read ``100000``.

Partition ports
---------------

All ports are registered inside ``track_channel`` on the rising edge of ``clk``, except ``clk`` and ``rst_n``.
``smp_valid`` also enables the datapath clock gate in the same cycle, so its input budget covers that path too.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Meaning
   * - West
     - ``smp_data``, ``smp_valid``
     - 8, 1
     - in
     - samples
   * - East, middle
     - ``clk``, ``rst_n``
     - 1, 1
     - in
     - sclk (tclk in shift) and the synchronized sclk reset
   * - East
     - ``soft_data``, ``soft_valid``
     - 6, 1
     - out
     - soft output or erasure, at most one a cycle
   * - East
     - ``buf_data``, ``buf_valid``
     - 8, 1
     - out
     - gain-corrected sample for the buffer writer
   * - East
     - ``lp_phase``, ``lp_integ``, ``lp_symbol``
     - 16 each
     - out
     - loop state that applied just before the sample on ``buf_data``
   * - East
     - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 4, 16
     - in
     - register write strobe, address and data
   * - East
     - ``sts_rdata``
     - 16
     - out
     - the register that ``cfg_addr`` selected in the previous cycle
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four scan chains; ``scan_out`` is 0 before the chains are added

Register ring
-------------

A frame is four bytes on ``ring_in_data`` in consecutive rclk cycles with ``ring_in_frame`` high. A request for
this node with ``ring_in_frame`` high for fewer than four cycles is not answered, and bytes after the fourth are
ignored, also in a frame that is forwarded. A short frame for another node is forwarded as it arrives, because
forwarding delays it by one cycle only, and the node it was meant for drops it.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bit 6 = write, bits 5:4 = 0, bits 3:0 = hop count
     - bit 7 = 1, bit 6 = write, bits 5:4 = status, bits 3:0 = 0
   * - 1
     - register address
     - register address
   * - 2
     - write data, bits 7:0
     - read data (or the written data), bits 7:0
   * - 3
     - write data, bits 15:8
     - read data (or the written data), bits 15:8

A request with a hop count other than 0 is forwarded with the hop count less one. A response is forwarded unchanged.
Forwarding delays a frame by one rclk cycle. A request with hop count 0 is for this node: the node performs the access
and then sends a response frame. At the rated clocks the first byte of a response follows the last byte of its request
by at most six rclk cycles. The status is 0 for success, 1 when the sclk domain is or was in reset during the
access (nothing is written, and read data are 0), and 2 for an address with no register (read data are 0). The ring
carries one request at a time: the controller waits for the response before it sends the next request. A frame that
arrives while the node is busy with a request breaks that rule. A request for this node is then dropped, and any other
frame is forwarded or dropped. The response is still sent whole, but it can leave back to back with a forwarded frame,
in either order, and the next node then reads the two as one frame.
A write's response echoes the written data whatever its status, and a read's data are 0 unless the status is 0.
When idle, ``ring_out_data`` and ``ring_out_frame`` are 0.

Writes to a read-only register are ignored and answered with status 0. Partition local addresses 0x6 to 0xF answer
status 2 and write nothing.

Registers
---------

Registers are 16 bits. Bits not named read 0 and ignore writes. Addresses not listed answer with status 2.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5954
     - constant
   * - 0x01
     - ``RT_REQUEST``
     - write
     - 0
     - bits 1:0 track, bit 2 use priors; each write is a request for ``RT_COUNT`` symbols; reads the last value written
   * - 0x02
     - ``RT_COUNT``
     - read, write
     - 0
     - bits 13:0, the symbol count N of the next request
   * - 0x03
     - ``RT_COMMAND``
     - write
     - 0
     - bit 0 abort the running pass, bit 1 acknowledge an early end; reads 0
   * - 0x04
     - ``RT_STALL_LIMIT``
     - read, write
     - 1024
     - longest stall in sclk cycles before a pass ends early; 0 turns the limit off
   * - 0x05
     - ``RT_STATUS``
     - read, write 1 to clear bits 12:8
     - 0
     - bit 0 pass running, bits 2:1 track of the running or last pass, bit 3 that pass uses priors, bit 4 waiting
       for an acknowledge, bits 7:5 requests queued; sticky: bit 8 request refused, bit 9 short segment (set with the
       first padding output), bit 10 ended by abort, bit 11 ended by the stall limit, bit 12 ended by ``drst_n``
   * - 0x06
     - ``RT_LOOP``
     - read, write
     - 0x00D4
     - bits 3:0 KP, bits 7:4 KI of the engine's loop filter
   * - 0x07
     - ``RT_NOMINAL``
     - read, write
     - 64888
     - the engine's nominal phase advance
   * - 0x08
     - ``RT_OUTPUTS``
     - read
     - 0
     - outputs emitted so far in the running or last pass
   * - 0x10 + 8t
     - ``TRACK_STATE``
     - read
     - 0
     - bit 0 frozen, bit 1 queued, bit 2 its pass is running, bit 3 freeze pending, bits 11:8 real bytes (samples and
       dropout markers) in the segment's last word (1 to 8)
   * - 0x11 + 8t
     - ``SEG_WORDS``
     - read
     - 0
     - segment length in words, latched at the freeze
   * - 0x12 + 8t
     - ``SEG_START``
     - read
     - 0
     - sample index of the segment's first sample
   * - 0x13 + 8t
     - ``SEG_END``
     - read
     - 0
     - sample index that the next sample would have had at the freeze
   * - 0x14 + 8t
     - ``SEG_SYMBOL``
     - read
     - 0
     - symbol number of the segment's first sample
   * - 0x15 + 8t
     - ``TRACK_WORDS``
     - read
     - 0
     - valid words in the buffer now (0 to 768)
   * - 0x16 + 8t
     - ``SEG_VALID``
     - read
     - 0
     - valid soft outputs of the track since ``srst_n``, erasures included, that came before the segment's first
       sample (16 bits, wrapping), latched at the freeze

``RT_STATUS`` bits 7:5 count the requests accepted and not yet started, so the running pass is not among them.
``TRACK_STATE`` bit 3 is set from a request's acceptance to the track's freeze. The segment registers and
``TRACK_STATE`` bits 11:8 keep their values after the track resumes, until its next freeze. ``RT_REQUEST`` reads back
the last value written, even when that request was refused. The queue is served strictly in request order, so a track
whose freeze is still pending holds back the tracks queued behind it. A waiting pass starts within two sclk cycles of
the last of its track's freeze, the end of the pass before it and the acknowledge of an early end, or within seven sclk
cycles of the release of ``drst_n`` if that is later. A pass ends early on the first stalled cycle past
``RT_STALL_LIMIT`` consecutive ones; a cycle without a stall starts the count again. ``RT_OUTPUTS`` counts the outputs
taken into the output packer, so after an early end it may count outputs that never reached ``rt_data``: one after an
abort or the stall limit, and up to seven after ``drst_n``.

The engine uses ``RT_LOOP`` and ``RT_NOMINAL`` as they stand in each cycle, so a write during a pass changes the rest of
that pass.

Sample indices count the valid samples of the track since ``srst_n`` (16 bits, wrapping). Symbol numbers count the
track's interpolants since ``srst_n`` (16 bits, wrapping), so the live soft output of symbol number S is the (S+1)-th
detected soft output of that track after reset, which is the (S+1+E)-th valid soft output when E erasures came before
it. A re-timing pass gives the segment's outputs in the same order as the live stream, erasures included: its k-th
output stands for the live output numbered ``SEG_VALID`` + k among the track's valid soft outputs since ``srst_n``
(from 1, modulo 2^16), and its k-th prior goes with that output. An erasure of a pass is ``000000`` and takes and
discards one prior. The outputs line up as long as the engine's loop stays within half a symbol of the live loop's.
In release 1.1 a pass made no erasures and lined up with the live stream only up to the segment's first dropout.

The buffer stores samples clamped to -127..127, so a pass reads a sample of -128 as -127. ``SEG_VALID`` counts the
outputs that left the track's partition, so a decoder that was in reset (``drst_n``) while some left must allow for
the ones it did not receive.

Partition registers
~~~~~~~~~~~~~~~~~~~

Track t's registers are at ``0x40 + 16t`` plus the local address below, which the top passes on ``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - Local address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ``CONTROL``
     - read, write
     - 0x9D43
     - bit 0 timing loop on, bit 1 gain loop on, bit 2 ``TRACK_OFF``, bits 7:4 KP, bits 11:8 KI, bits 15:12 KG
       (gain ``2^(8 - K)``)
   * - 0x1
     - ``GAIN``
     - read, write
     - 256
     - bits 9:0; reads the gain in use, a write loads the gain accumulator
   * - 0x2
     - ``NOMINAL``
     - read, write
     - 64888
     - nominal phase advance
   * - 0x3
     - ``INTEG``
     - read
     - 0
     - loop-filter integrator
   * - 0x4
     - ``PHASE``
     - read
     - 0
     - phase accumulator; it also advances without samples for 64 cycles after the last one
   * - 0x5
     - ``SYMBOLS``
     - read
     - 0
     - symbol counter

While ``TRACK_OFF`` is set, the track takes ``smp_valid`` as 0: no sample enters the channel, ``buf_valid`` stays low,
and the top's buffer records the time as a dropout, at most 64 markers. ``CONTROL`` reads back the bit as written.
Samples resume with the first valid sample after the bit is cleared.

Datapath clock gate
-------------------

The partition's datapath runs on a gated clock, which is open while samples arrive, for 64 cycles after the last
one, and then until the last erasure has left, up to 28 cycles more (see the design plan, Datapath clock gate). The
accumulator steps only in the first 64 of those cycles. What is seen at the ports is the same as with a free clock, in
these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Seen at the ports and registers
   * - Samples stop
     - The soft outputs of the samples already taken leave with their usual latency, and so do the erasures of the
       symbol instants that ``PHASE`` steps over. ``PHASE`` goes on advancing by the advance every cycle for 64 cycles
       after the last sample (61 steps after that sample is ``x0``), and then holds, as do ``INTEG``, ``SYMBOLS`` and
       ``GAIN``. After the last erasure ``soft_valid`` and ``buf_valid`` stay low.
   * - Samples resume after the gate has closed
     - The first sample is taken at the edge after it reaches the pins and its soft output leaves after the usual
       latency, 34 cycles to the dclk output register for the first of a pair. The accumulator steps in the three
       cycles before that sample is ``x0``, and a carry in them gives an erasure ahead of the sample's own output.
   * - Samples resume within 64 cycles
     - The gate has not closed, the phase has moved on with the ADC through the gap, and every symbol instant of the
       gap has left as an erasure.
   * - ``TRACK_OFF`` set
     - As if the samples stopped at the write: the last sample taken is the one at the pins in the cycle after the
       write's ``cfg_write`` strobe at the partition.
   * - ``TRACK_OFF`` cleared
     - The first valid sample at the pins from the second cycle after the strobe on is taken, as after a stop.
   * - A ``GAIN`` write while the gate is closed
     - The gate opens for the one edge that loads the gain. ``GAIN`` reads the new value and ``PHASE`` does not move.
   * - A ``NOMINAL`` write while the gate is closed
     - ``NOMINAL`` reads the new value at once. The loop uses it from the first edge that the gate passes, when samples
       resume, or at the next edge while erasures drain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write of ``GAIN`` in the cycle the gain loop updates
     - The write wins; the loop's update of that cycle is lost. The partition registers ``cfg_*``, so a write takes
       effect at the second ``clk`` edge after the strobe.
   * - A sample at the pins in the cycle a write sets ``TRACK_OFF``
     - Samples at the pins up to the cycle after the strobe are taken, and none from the second cycle after it, the
       cycle in which the bit is first set.
   * - A ``GAIN`` write in the cycle the gate would close
     - The gate closes one edge later. That edge loads the gain, and the phase does not move.
   * - A write of 1 to a sticky ``RT_STATUS`` bit in the cycle hardware sets it
     - The bit stays set, so no event is lost.
   * - Two re-timing requests in one cycle
     - Cannot happen: requests are ring writes, and the ring carries one at a time.
   * - A request for a track that is frozen or queued
     - Refused, with ``RT_STATUS`` bit 8 set; the running pass and the queue are unchanged.
   * - A request for a track in the cycle its pass ends
     - The request sees the track as still frozen and is refused.
   * - A request for a track with no sample since it last resumed, or with N odd or 0
     - Refused, with bit 8 set.
   * - An abort, a stall past the limit or ``drst_n`` in the cycle the N-th output is emitted
     - The pass ends normally; the early end is ignored, as is an abort with no pass running. When several causes of an
       early end meet in one cycle, each sets its own flag.
   * - An acknowledge with no early end waiting
     - Ignored.
   * - An abort and an acknowledge in one ``RT_COMMAND`` write while a pass runs
     - The pass ends early and waits for a later acknowledge, since no early end was waiting when the write came.
   * - Priors offered with no pass, or after N priors have been taken
     - ``prior_ready`` is low, so no transfer takes place and ``prior_valid`` is ignored.
   * - Samples while a track is frozen
     - The live channel runs on; the buffer records nothing until the pass ends.
   * - A request while the track's pack register is partly full and no more samples come
     - The dropout's first 64 cycles record markers, which may fill the word, and the track then freezes at that word's
       end. Otherwise, after 64 cycles without a byte, counted from the request, the word is padded with zeros and
       written, the track freezes, and ``TRACK_STATE`` bits 11:8 give the real bytes of that word; the pass stops after
       them.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - Ports while it is asserted
   * - ``srst_n``
     - Resets every sclk register: the partitions, buffer writers, queue, engine, FIFO, registers to their reset values,
       pair registers. Queued requests are lost. After the reset each partition's datapath clock gate stays closed until
       the track's first sample, so ``PHASE`` and ``SYMBOLS`` read 0 until then.
     - ``smp_valid`` ignored; ``soft_valid`` and ``rt_valid`` 0 from the second dclk edge after the assertion;
       ``prior_ready`` 0 from the assertion, at any point of a dclk cycle; a ring access to this node that overlaps the
       reset, from the end of its request frame to the start of its response, is answered with status 1; a reset that
       starts less than two rclk cycles before the response, or ends less than four rclk cycles before the end of the
       request frame, may give either status.
   * - ``drst_n``
     - Resets the dclk registers (soft and re-timing output registers, prior input register, ``prior_ready``). A pass
       in progress ends early with bit 12; the live tracks run on.
     - ``soft_valid``, ``rt_valid`` and ``prior_ready`` 0; ``prior_valid`` ignored.
   * - ``rrst_n``
     - Resets the ring node's request, acknowledge and frame state. A frame in progress is lost; a register access
       already handed to the sclk side completes, and no response is sent for it. Configuration is kept.
     - ``ring_in_frame`` ignored; ``ring_out_frame`` 0.

After each reset ends, the port behind it accepts a transfer in the first cycle: a sample in the first sclk cycle after
``srst_n`` is released at the synchronizer, a prior word at the first dclk edge at which ``prior_ready`` is high, and a
frame starting in the first rclk cycle after the ring node leaves reset. A sample in that first sclk cycle opens the
datapath clock gate for itself, so its soft output leaves with the usual latency. A partition register write whose
``cfg_write`` strobe comes in that cycle takes effect at the second edge, as at any time, and a ``CONTROL`` write that
sets ``TRACK_OFF`` there lets the track take only the samples of the first two cycles. ``rrst_n`` and ``drst_n`` leave
``TRACK_OFF`` and the gates as they are.
