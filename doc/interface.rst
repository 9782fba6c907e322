Perlis-CORR interface
=====================

This document gives what you see at the ports of ``corr_top`` and ``corr_part``, the configuration registers, and the packet formats.
It gives enough detail to write a bench and a reference model from it.
Numbers are decimal unless written with a ``0x`` prefix.
Bit 0 is the least significant bit of every field.

Top ports
---------

All inputs except ``rst_n`` are sampled on the rising edge of ``clk``.
All outputs are driven from flip-flops clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock ``core``, 81.84 MHz
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous
   * - ``sample_i``, ``sample_q``
     - in
     - 2 each
     - Front-end sample, one per cycle
   * - ``cfg_valid``, ``cfg_first``, ``cfg_data``
     - in
     - 1, 1, 32
     - Configuration words
   * - ``cfg_ready``
     - out
     - 1
     - Configuration port ready
   * - ``meas_valid``, ``meas_first``, ``meas_data``
     - out
     - 1, 1, 32
     - Measurement words
   * - ``meas_ready``
     - in
     - 1
     - Measurement sink ready
   * - ``snap_in_valid``, ``snap_in_addr``, ``snap_in_data``
     - in
     - 1, 16, 128
     - Snapshot bus from the acquisition engine, west edge
   * - ``snap_out_valid``, ``snap_out_addr``, ``snap_out_data``
     - out
     - 1, 16, 128
     - Snapshot bus to the east neighbour
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - Scan chains; bits 4p to 4p+3 belong to partition ``u_partp``, bits 16 to 19 to the top logic

Partition ports
---------------

Every partition port is registered inside the partition, and every top signal that drives or receives one is registered in the top.
There is no combinational path from a partition input to a partition output.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset from the top's reset distribution register, active low
   * - ``snap_in_valid``, ``snap_in_addr``, ``snap_in_data``
     - in
     - 1, 16, 128
     - Feedthrough in, west edge
   * - ``snap_out_valid``, ``snap_out_addr``, ``snap_out_data``
     - out
     - 1, 16, 128
     - Feedthrough out, east edge, one flip-flop stage later, never reset
   * - ``sample_i``, ``sample_q``, ``epoch_tick``
     - in
     - 2, 2, 1
     - Sample and epoch start, aligned
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 32
     - Configuration words of packets addressed to this partition, header included
   * - ``meas_valid``, ``meas_data``
     - out
     - 1, 32
     - Measurement words, one per credit
   * - ``meas_credit``
     - in
     - 1
     - One credit returned for each word that the merge has read from this partition's FIFO
   * - ``tbl_gps_req``, ``tbl_gps_addr``
     - out
     - 1, 9
     - GPS table read request pulse and word address
   * - ``tbl_gps_rvalid``, ``tbl_gps_rdata``
     - in
     - 1, 32
     - GPS table response pulse and word
   * - ``tbl_bds_req``, ``tbl_bds_addr``, ``tbl_bds_rvalid``, ``tbl_bds_rdata``
     - out, out, in, in
     - 1, 9, 1, 32
     - BeiDou primary table port, as the GPS port
   * - ``tbl_sec_req``, ``tbl_sec_addr``, ``tbl_sec_rvalid``, ``tbl_sec_rdata``
     - out, out, in, in
     - 1, 10, 1, 8
     - BeiDou secondary table port, byte wide
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

A table port has at most one request in flight.
A request is a one-cycle pulse on ``tbl_*_req`` with the address.
The response is a one-cycle pulse on ``tbl_*_rvalid`` with the word, driven from a top register, so the partition's input register captures it on the fourth rising edge after the one that launched the request without contention, and on the fifth or later with it.
Responses return in request order.

Reset
-----

``rst_n`` is asynchronous at the top and reaches only the reset synchronizer.
Its falling edge asserts the synchronizer output at once.
Its rising edge is released through two synchronizer stages, one distribution register and the partition's own input register, so the logic of the top and of every partition leaves reset on the same rising edge.
The snapshot feedthrough has no reset and passes every beat during a reset.

``rst_n`` must be held low across at least two rising edges of ``clk``.
The synchronizer then holds every reset flip-flop in reset for at least three rising edges, and every channel's clock gate is open for the last two of them, so gated flip-flops are cleared too.
Every valid flag, credit counter, table request and response flag, FIFO pointer and packet framing state has a reset, so no transfer that was in flight survives a reset.

While the logic is in reset, ``cfg_ready`` and ``meas_valid`` are low and no port accepts a transfer.
In the first cycle out of reset, ``cfg_ready`` is high and the configuration port accepts a word.
Tables are not cleared by a reset.

Samples and epochs
------------------

Each sample is two bits of sign and magnitude.
Bit 1 is the sign (1 for negative) and bit 0 the magnitude (0 for 1, 1 for 3), so a sample value is one of -3, -1, +1 and +3.

Samples are numbered from reset.
Sample 0 is the sample presented in the first cycle in which ``cfg_ready`` is high after reset, and sample ``k`` is presented ``k`` cycles later.
Samples are grouped in epochs of ``P`` samples, where ``P`` is the epoch period register plus one (81,840 after reset, or 1 ms).
Epoch 0 starts at sample 0.
Every partition receives ``epoch_tick`` with the first sample of every epoch, and every channel sees that sample in the same cycle.

A write to the epoch period register ends the current epoch early.
The sample presented in the cycle after the one in which the packet's last word is accepted starts the next epoch, and every later epoch has the new length.
Until that restart, epochs keep the old length.
Epoch numbers keep counting across this restart.
Epoch numbers in packets are 12 bits and wrap.

Configuration port
------------------

A word is accepted in a cycle in which ``cfg_valid`` and ``cfg_ready`` are both high.
``cfg_ready`` is high whenever the logic is out of reset, so the port accepts one word per cycle.
A packet is a header word, with ``cfg_first`` high, followed by ``count`` data words with ``cfg_first`` low.
A word without ``cfg_first`` between packets is dropped, and the router is between packets after reset.
The router takes a word as a header only when it expects one, so a word with ``cfg_first`` high inside a packet is taken as data.
This keeps the partitions, which see no ``cfg_first``, in step with the router.

.. list-table:: Configuration header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:28
     - target
     - 0 to 3 partition ``u_part0`` to ``u_part3``, 4 GPS table, 5 BeiDou primary table, 6 BeiDou secondary table, 7 top registers, 8 to 15 dropped
   * - 27:25
     - channel
     - Channel within the partition, for targets 0 to 3
   * - 24:15
     - address
     - First register or table word
   * - 14:10
     - reserved
     - Write 0
   * - 9:0
     - count
     - Number of data words that follow

Data word ``i`` of the packet (from 0) is written to address ``address + i``.
A register address with no register behind it, a channel number not below ``CHANNELS``, and a table address past the table's last word are ignored.

Table loads
~~~~~~~~~~~

A GPS or BeiDou primary table packet writes each data word to the same word of both copies of that table in the same cycle (``u_gps_a`` and ``u_gps_b``, or ``u_bds_a`` and ``u_bds_b``).
A secondary table packet writes bits 7:0 of each data word to ``u_sec``.
Bit ``t`` of a Legendre sequence is stored in bit ``t mod 32`` of word ``t / 32`` (bit ``t mod 8`` of byte ``t / 8`` for the secondary table).
Unused bits of the last word are don't care.

.. list-table:: Tables
   :header-rows: 1

   * - Table
     - Length N
     - Words
     - Bits used in the last word
   * - GPS L1C Legendre sequence
     - 10,223
     - 320 of 32 bits
     - 15
   * - BeiDou B1C primary Legendre sequence
     - 10,243
     - 321 of 32 bits
     - 3
   * - BeiDou B1C secondary Legendre sequence
     - 3,607
     - 451 of 8 bits
     - 7

While the loader writes a copy, no read is issued to either port of that copy.
A read of the word being written therefore returns the new word.
The loader takes priority, so a read waits for as long as the load lasts.
Load tables while every channel that reads them is disabled, since a channel that waits too long for a word correlates a stale word and sets its late flag.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Description
   * - 0
     - EPOCH_PERIOD
     - 19:0
     - 81,839
     - Epoch length in samples, minus one; see samples and epochs

Channel registers
~~~~~~~~~~~~~~~~~

Each channel has the registers below.
Registers 2 to 13 are written only while the channel is disabled, and a write to them while it is enabled is ignored.
Registers 1 and 3 can be written at any time and take effect as given under code and carrier below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Description
   * - 0
     - CONTROL
     - 0 enable, 1 system (0 GPS, 1 BeiDou), 7:4 dump interval D (1 to 10)
     - Writing enable from 0 to 1 starts the channel, from 1 to 0 stops it
   * - 1
     - CARRIER_FREQ
     - 31:0
     - Carrier phase step per sample
   * - 2
     - CARRIER_PHASE
     - 31:0
     - Carrier phase of the first sample
   * - 3
     - CODE_FREQ
     - 31:0
     - Code phase step per sample, in 2^-32 chips
   * - 4
     - CODE_PHASE
     - 31:0
     - Chip fraction of the first sample
   * - 5
     - CHIP_START
     - 13:0
     - Chip index ``n`` of the first sample, 0 to 10,229
   * - 6
     - PILOT_CODE
     - 13:0 Weil index w, 29:16 insertion or truncation point p
     - Pilot primary code
   * - 7
     - PILOT_START
     - 13:0
     - Pilot Legendre index t of the first Weil chip at or after chip ``CHIP_START``
   * - 8
     - DATA_CODE
     - as PILOT_CODE
     - Data primary code
   * - 9
     - DATA_START
     - 13:0
     - as PILOT_START, for the data code
   * - 10
     - OVERLAY_CODE
     - 10:0 feedback taps, 26:16 state at bit 0
     - GPS pilot overlay
   * - 11
     - OVERLAY_START
     - 10:0 state, 26:16 bit index j (0 to 1,799)
     - Overlay state and bit of the first sample
   * - 12
     - SECONDARY_CODE
     - 11:0 Weil index w, 27:16 truncation point p
     - BeiDou pilot secondary code
   * - 13
     - SECONDARY_START
     - 11:0 Legendre index t, 26:16 bit index j (0 to 1,799), which the hardware does not read because t fixes it
     - Secondary Legendre index and bit of the first sample

For a GPS code the start index is ``n`` if ``n < p - 1``, ``p - 1`` if ``n`` lies in the insertion, and ``n - 7`` after it.
For a BeiDou code it is ``(n + p - 1) mod 10,243``.
The secondary start index is ``(j + p - 1) mod 3,607``.
The hardware derives the second index of each code (``t + w``) and every restart point from these registers.

Channel operation
-----------------

Start and stop
~~~~~~~~~~~~~~

When enable is written from 0 to 1, the channel reads the current and the next word of each of its index streams.
It starts at the first epoch tick after all of them have arrived.
The first sample that it correlates is the first sample of that epoch, with the phases that registers 2, 4, 5, 7, 9, 11 and 13 give.
All streams of a channel hold their first words within 300 cycles of the enable write when no table is being loaded, so a channel enabled at least 300 cycles before an epoch starts starts with that epoch.

When enable is written to 0, the channel stops correlating and discards its sums.
The last sample that it correlates is the one presented two cycles before the cycle in which the CONTROL data word is accepted at the top.
At a partition's port it is the sample presented there two cycles before the cycle in which the data word is presented.
An interval that ends with that sample or earlier is still dumped.
A table read that is in flight completes, and a record that is ready or being sent is still sent.
Registers 2, 4, 5 and 11 load the working carrier, code and overlay state directly, so after a channel has run they hold the state at which it stopped.
Write them again before you enable the channel again.
The channel then starts afresh, as above, and its lost and dropped counts start from 0.
A CONTROL write to an enabled channel acts only on the enable bit; the system and the dump interval change only while the channel is disabled.

Code and carrier
~~~~~~~~~~~~~~~~

For the channel's ``k``-th sample (``k`` from 0 at the start), let ``c_k`` be the carrier phase, ``n_k`` the chip index and ``f_k`` the 32-bit chip fraction.
``c_0``, ``n_0`` and ``f_0`` are registers 2, 5 and 4.
After each sample, ``c`` grows by CARRIER_FREQ modulo 2^32 and ``f`` by CODE_FREQ.
When ``f`` carries, ``n`` advances by one and wraps from 10,229 to 0.
The wrap ends a code period, and the overlay or secondary bit index ``j`` advances by one and wraps from 1,799 to 0.

A write to CARRIER_FREQ or CODE_FREQ on a running channel takes effect at the next dump.
The step from the first sample of the next dump interval to the second one is the first that uses the new value.
For a CODE_FREQ write, the next dump ends the first interval whose last sample is presented at least one cycle after the cycle in which the data word is accepted at the top.
For a CARRIER_FREQ write, it ends the first interval whose last sample is presented in that cycle or later.

On a stopped channel, the new value is used from the start.
A channel that is enabled but has not started yet uses a new CODE_FREQ from the start if the data word is accepted at least two cycles before the cycle in which the channel's first sample is presented, and a new CARRIER_FREQ if it is accepted at least one cycle before.
A data word accepted later waits for the channel's first dump.
At a partition's port every count in this section is the same, taken from the cycle in which the data word is presented there.

The highest code rate is a CODE_FREQ of 2^26 (64 samples per chip, 1.25 times nominal).
At or below it no stream is late, with five channels in a partition and every stream leaving a one-chip word at the same moment.
The specification derives this limit.

The lowest code rate is a CODE_FREQ of 2^22 (1,024 samples per chip), at which a 10 ms interval holds 10,475,520 samples.
Lower values are not allowed.
Below about 2^21.3 a 10 ms interval holds more than 2^24 samples, which the 24-bit sample count of the dump packet cannot show.
At 0 the channel never dumps, so a later CODE_FREQ write, which waits for the next dump, never takes effect.

Primary codes
~~~~~~~~~~~~~

Let ``L`` be the Legendre sequence of length ``N``, with ``L(0) = 0`` and ``L(t) = 1`` where ``t`` is a nonzero quadratic residue modulo ``N``.
The Weil code is ``W(t) = L(t) xor L((t + w) mod N)``.

For GPS (``N`` = 10,223), chip ``n`` of the code is the ``(n - p + 1)``-th bit of 0110100 (first bit first) for ``p - 1 <= n <= p + 5``, ``W(n)`` for ``n < p - 1``, and ``W(n - 7)`` for ``n > p + 5``.
For BeiDou (``N`` = 10,243), chip ``n`` is ``W((n + p - 1) mod N)``.

Overlay and secondary bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The GPS overlay bit of code period ``j`` is bit 10 of an 11-bit state ``s``.
After each code period the state becomes ``{s[9:0], parity(s and taps)}``, and when ``j`` wraps to 0 it is loaded with the state at bit 0 (register 10).
The BeiDou secondary bit of code period ``j`` is ``Ls(u) xor Ls((u + w) mod 3,607)`` with ``u = (j + p - 1) mod 3,607``, where ``Ls`` is the secondary Legendre sequence.

Taps and replicas
~~~~~~~~~~~~~~~~~

A chip of value 0 counts as +1 and a chip of value 1 as -1.
The prompt tap reads chip ``n_k`` and the subcarrier bit ``f_k[31]``.
The early tap reads chip ``n_k + 1`` when ``f_k >= 3 * 2^30`` and chip ``n_k`` otherwise, with the subcarrier bit of ``f_k + 2^30``.
The late tap reads chip ``n_k - 1`` when ``f_k < 2^30`` and chip ``n_k`` otherwise, with the subcarrier bit of ``f_k - 2^30``.
Chips ``n + 1`` and ``n - 1`` follow the code across a code period boundary.
During the first chip after the start, chip ``n_0 - 1`` is taken equal to chip ``n_0``.

The pilot replica of a tap is the pilot chip xor the subcarrier bit xor the overlay bit (GPS) or secondary bit (BeiDou) of the prompt chip's code period.
The data replica is the data chip xor the subcarrier bit, at the prompt tap only.

Mixer and correlators
~~~~~~~~~~~~~~~~~~~~~

The mixer takes ``m = c_k[31:29]`` and these tables.

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The mixed sample is ``I' = I cos + Q sin`` and ``Q' = Q cos - I sin``.
Each of the eight sums adds ``+I'`` or ``-I'`` (``+Q'`` or ``-Q'``) by its replica.
The sums are pilot early, prompt and late, and data prompt, each I and Q.
Each is a 24-bit signed sum that saturates at -2^23 and 2^23 - 1, and sets its overflow flag when it would pass either.

Dumps
~~~~~

A dump interval ends with the sample after which ``f`` carries for the ``1023 * D``-th time in that interval.
The next sample starts the next interval, with the sums cleared.
At the end of an interval, the sums, their sample count and overflow flags and the time of its last sample are copied to the channel's dump record.
If the previous dump record has not been wholly sent, nothing is copied, and the channel's lost dump count grows by one, saturating at 255.
The count is copied with the next dump record and then cleared.

Each channel also has a late flag.
It is set when a stream needs a word that has not arrived.
It is reported with the dump interval in which it was set.
The streams keep their place while a word is late, so the intervals after the one with the late flag are exact again unless a word is late in them too.

Phase records
~~~~~~~~~~~~~

At every epoch tick, each running channel captures the epoch number, ``n``, ``f`` and ``c`` of that epoch's first sample together, including the tick at which it starts.
If the previous phase record has not been wholly sent, the new one is dropped and the channel's dropped phase count grows by one, saturating at 255.
The count is copied with the next phase record and then cleared.

A stop that meets a tick gives that tick either no phase record or a whole one.
When the CONTROL data word is accepted at the top before the cycle in which the tick's first sample is presented, the tick has no record.
When it is accepted in that cycle or later, the tick's record is captured whole and sent as usual.
The record then holds the epoch number, ``n``, ``f`` and ``c`` of the tick's first sample, even when the stop ends correlation before that sample.
At a partition's port the same holds, counted from the cycle in which the tick's first sample and ``epoch_tick`` are presented.

Measurement port
----------------

A word is transferred in a cycle in which ``meas_valid`` and ``meas_ready`` are both high.
``meas_valid``, ``meas_first`` and ``meas_data`` hold while ``meas_ready`` is low.
``meas_first`` is high on the header word of each packet.
The merge sends whole packets, taking the four partitions' FIFOs in round robin order, one packet each.
A packet started on ``meas_`` is completed before the next begins, unless a reset cuts it.
A sink that sees ``meas_first`` before a packet is complete must drop that packet.

The order of packets from one channel is the order of its records.
Between channels and between a channel's dump and phase records the order is free.

Each partition holds 16 credits after reset, spends one for each word that it sends and gets one back for each word that the merge reads from its FIFO.
The FIFO holds 16 words, so it never overflows.

Packet header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:28
     - type
     - 1 dump, 2 phase
   * - 27:26
     - partition
     - 0 to 3, written by the merge
   * - 25:23
     - channel
     - 0 to ``CHANNELS`` - 1
   * - 22
     - late
     - Dump: a stream was late in this interval. Phase: 0
   * - 21:20
     - reserved
     - 0
   * - 19:16
     - length
     - Words that follow: 10 for a dump, 3 for a phase packet
   * - 15:8
     - lost
     - Dump: lost dump count. Phase: dropped phase count
   * - 7:0
     - overflow
     - Dump: overflow flags, in the order of the sums below. Phase: 0

Dump packet
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Header
   * - 1
     - 23:0 number of samples in the interval, 31:24 zero
   * - 2
     - 31:20 epoch number and 19:0 sample offset in that epoch, of the interval's last sample
   * - 3 to 10
     - Sums, sign extended to 32 bits: pilot early I, pilot early Q, pilot prompt I, pilot prompt Q, pilot late I, pilot late Q, data prompt I, data prompt Q

Overflow flag bit ``i`` belongs to word ``3 + i``.

Phase packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Header
   * - 1
     - 31:20 epoch number, 19:14 zero, 13:0 chip index ``n``
   * - 2
     - Chip fraction ``f``
   * - 3
     - Carrier phase ``c``

Snapshot feedthrough
--------------------

The snapshot bus has no ready.
Each partition registers it once, so a beat presented at ``snap_in_*`` of the top appears at ``snap_out_*`` four cycles later, with every beat, valid or not, passed in order.
Reset does not touch it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load write and reads of the same copy
     - The write goes first and the reads wait; a read of the written word returns the new word
   * - Two partitions on one SRAM port
     - Round robin, one request each; the one that waits gets its response one cycle later
   * - Loader and partitions on port 0
     - The loader goes first
   * - A configuration write to a running channel
     - CONTROL and the two frequencies take effect as described; registers 2 to 13 are ignored
   * - A reset in the middle of a ``cfg_`` packet
     - The rest of the packet is dropped; registers are reset anyway, and table words already written stay written, so a cut table load must be sent again
   * - A reset in the middle of a ``meas_`` packet
     - ``meas_valid`` falls with the reset and the packet stays incomplete; the sink drops it when the next ``meas_first`` arrives
   * - ``meas_ready`` low across two dumps
     - The second dump is not copied and is counted in the lost dump count, which is copied with the next dump record and then cleared
   * - ``meas_ready`` low across two epoch ticks
     - The second phase record is dropped and counted in the dropped phase count, which is copied with the next phase record and then cleared
   * - Credits around reset
     - Both ends return to 16 credits and an empty FIFO on the same edge
   * - First cycle after reset
     - ``cfg_ready`` is high and a word is accepted; ``meas_valid`` is low; the sample is sample 0 and starts epoch 0
