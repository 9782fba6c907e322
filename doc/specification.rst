Perlis-CORR specification
=========================

Perlis-CORR is a bank of 16 correlator channels for the Weil-coded GPS L1C and BeiDou B1C signals of a receiver chip.
It is built in sky130hd and runs on one 81.84 MHz clock, taking one 2-bit I and Q sample per cycle.

The design has two levels.
The partition ``corr_part`` holds ``CHANNELS`` channels (4, with 3 to 5 accepted), is hardened once and is placed four times as ``u_part0`` to ``u_part3``, west to east.
The top ``corr_top`` places the four partitions in a row along the north edge, with the five table SRAMs and the top-level logic in a strip along the south edge.

The ports, registers, packet formats and the arithmetic of every step are given in Perlis-CORR interface, together with the outcome wherever requests meet.
This specification gives the structure behind them, the pipelines, the physical plan and the budgets, and derives the limits that you need to verify the design.

Function
--------

Channel
~~~~~~~

A channel takes the sample of every cycle from its partition's sample register and never stalls.
It has a carrier side and a code side, which meet in eight correlators.

The carrier side is a 32-bit phase accumulator.
Its top three bits select a cosine and sine of amplitude 1 or 2, and the mixer rotates the sample into a 5-bit signed I' and Q' (at most 9 in magnitude).

The code side is a 32-bit chip fraction and a 14-bit chip index.
Each carry of the fraction advances the chip index, which wraps from 10,229 to 0 at the end of a code period.
The top bit of the fraction, and of the fraction plus or minus a quarter chip, gives the BOC(1,1) subcarrier of the prompt, early and late taps.
The channel keeps the previous, current and next pilot chip and the current data chip in registers, and the taps select among them as given in Perlis-CORR interface, Taps and replicas.

Weil generator and index streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each primary chip is the XOR of two Legendre bits, at index t and at (t + w) mod N.
A channel therefore has four primary index streams (pilot t, pilot t + w, data t and data t + w), and all four read the table of the channel's system through the partition's port for that table.

A stream holds a 14-bit index, the word that contains it (the current word) and the word that contains the next index of its own sequence (the next word).
The index always belongs to chip n + 1, one chip ahead of prompt, because the early tap reads that chip before prompt reaches it.
At each carry the stream passes the bit at its index to the chip registers and moves to its next index.
When that index lies in the next word, the next word becomes the current word and the stream requests the word after it in the same cycle.
A stream that needs a word that has not arrived sets the channel's late flag.

The index sequence of a stream depends on the system.

* GPS (N = 10,223). The index advances by one per chip and wraps from 10,222 to 0. It holds during the seven inserted chips 0110100, which start at chip p - 1. The t + w stream wraps in sequence too, so a GPS stream never jumps.
* BeiDou (N = 10,243). The index is (n + p - 1) mod 10,243, plus w for the second stream. It advances by one per chip, wraps from 10,242 to 0, and advances by 14 where chip 10,229 is followed by chip 0. The step is 14 because 10,243 - 10,230 = 13 indices are skipped.

The next word follows the stream's own sequence through the wrap and the restart.
At a restart the stream can skip the 3-bit last word 320 (restart index 0 to 10, from p or (p + w) mod 10,243 of 1 to 11), or land in it.
The hardware derives the second index and the restart point of each stream from the start index, p and w.

The streams of all channels that read one table share the partition's port for it.
The port takes requests from the streams round robin and keeps one request in flight.
It launches the next request on the edge that captures the response, so a request holds the port for at most five cycles (see Table read pipeline).

Overlay and secondary code
~~~~~~~~~~~~~~~~~~~~~~~~~~

A GPS pilot takes the overlay bit of an 11-stage LFSR with programmable taps.
The LFSR steps once per code period and is reloaded with its bit 0 state when the bit index j wraps from 1,799 to 0.

A BeiDou pilot takes the secondary bit from the byte-wide secondary table (N = 3,607), read by two more index streams through the partition's ``tbl_sec_`` port in the same way as the primary streams.
Their index advances by one per code period.

At the restart from bit 1,799 to bit 0 the secondary index advances by 1,808, not 1,807.
Bit j reads s + j, where s = (p - 1) mod 3,607 is the index of bit 0 (plus w for the second stream).
Bit 1,799 reads s + 1,799 and bit 0 must read s again, so the step is 3,607 - 1,799 = 1,808.
The 1,807 indices in between are the ones skipped, and a step of 1,807 would start every 1,800-bit period one bit early.

Configuration sets the starting bit index and LFSR state, so a test reaches the restart at bit 1,799 without 18 s of signal.

Correlators
~~~~~~~~~~~

Eight 24-bit saturating accumulators hold pilot early, prompt and late and data prompt, each I and Q.
A dump interval is 1,023 x D chips (D = 1 to 10), counted in code carries, so raising the code rate shortens it in samples.
At the end of an interval the sums are copied to the dump record and cleared in the same cycle, and the next sample is added to zero, so no sample is lost between intervals.

Records
~~~~~~~

Each channel has one dump record and one phase record, each a single buffer.
The partition's record sender takes complete records from its channels round robin and writes each packet whole to ``meas_``, one word per credit.

The rules for a record that is still unsent are these.

* Dump. An interval that ends while the dump record is unsent is not copied. The lost dump count grows. The count is copied with the next dump record and then cleared.
* Phase. At each epoch tick a running channel captures the epoch number, the code phase (n and f) and the carrier phase c of the epoch's first sample, all in the same cycle. If the previous phase record is still unsent, the old record is kept and the new one is dropped. The dropped phase count grows. The count is copied with the next phase record and then cleared.

A packet therefore never mixes two dumps or two ticks, and every phase packet carries the epoch it belongs to.

No epoch number crosses the partition's ports.
Each partition counts epoch ticks and samples within the epoch itself.
All partitions leave reset on the same edge as the top's epoch counter and see every tick in the same cycle, so their counts agree.

Start and stop
~~~~~~~~~~~~~~

An enabled channel fetches the current and next word of each of its streams and starts at the first epoch tick after all of them have arrived.

The flops of each channel are clocked through a ``clock_gate`` wrapper (sky130_fd_sc_hd__sdlclkp_4, with ``scan_en`` on SCE).
Its enable is the OR of registered signals: the partition's reset register, the channel's register write strobe, and the channel's busy flag (enabled, starting, a table read pending, or a record waiting to be sent).
The latch inside the gate cell holds the enable through the high phase of the clock, so the OR needs no register of its own.
The gate is therefore open during reset, and a channel that is stopped during a read takes its response before the gate closes.

A stopped channel stops correlating at the sample given in Perlis-CORR interface, Start and stop, and discards its sums.
A read in flight completes, and a record already made is still sent.

Highest code rate
-----------------

The highest code rate is a CODE_FREQ of 2^26 (64 samples per chip, 1.25 times the nominal code rate of one chip per 80 samples).
It is set by the primary index streams, each of which must receive a word before the early tap needs its first bit.
The bench runs at this rate and never above it.

Service time
~~~~~~~~~~~~

A partition's GPS or BeiDou port serves every primary stream of its channels on that system, at most 4 x CHANNELS = 20 with five channels.
The streams are taken round robin with one request in flight, and a request holds the port for at most five cycles (four, plus one for a competing partition on the same SRAM port).
A request therefore waits at most 20 x 5 = 100 cycles, its own service included.

About six cycles of overhead come on top: two to bring the stream's request to the port's request register, one to move the word from the partition's word register into the stream, and up to three through the channel pipeline to the early tap.
The RTL must keep this overhead within six cycles, which makes the worst service time 106 cycles.

Deadline
~~~~~~~~

A stream requests a word when it enters the word before it, and needs it when the early tap reaches its first bit.
The stream is one chip ahead of prompt and the early tap a quarter chip ahead, so the deadline is L + 3/4 chips after entry, where L is the number of bits of the entered word that the stream uses.

The shortest word in use is one chip long, not the three bits of the BeiDou last word, because truncation can leave a single bit of that word in use.

* With p = 10,000 and w = 243 the second pilot stream restarts at index 10,242, the last bit of the table, and moves to word 0 one chip later. Any stream whose restart index is 10,242 does the same.
* A stream whose restart index is 11 (p or (p + w) mod 10,243 equal to 12) reaches index 10,240, bit 0 of word 320, as the last index before the restart, and leaves that word after one chip.

With L = 1 the deadline is 1.75 chips, which is 112 cycles at 64 samples per chip, against a service time of 106 cycles.
The deadline equals the service time at about 60.6 samples per chip, so 2^26 keeps six cycles of margin.

Two one-chip words never follow each other in one stream.
If they did, the stream could request the third word only when the second arrived, up to 106 cycles after entering the first, and would need it 2.75 chips (176 cycles) after that entry, which two service times exceed.
Every word holds at least 3 bits and the wrap at N is an ordinary step, so a word is in use for one chip only beside a restart, where the last index before the restart is the word's first bit or the restart index is its last bit.
Inside a full 32-bit word neither can happen, because a step of 14 keeps the index on the other side of the restart in the same word.
Only the short last word can be cut to one bit (3 bits for BeiDou, 15 for GPS and 7 for the secondary table).
A one-chip BeiDou word 320 lies between word 319, in use from bit 0 to at least index 10,228, and word 0, in use from bit 11 or lower, so both neighbours are in use for at least 21 chips.
A GPS stream never jumps, so its shortest word is its 15-chip last word.

The secondary streams advance once per 10 ms code period and are far from their deadline.
At most 2 x CHANNELS = 10 of them share ``tbl_sec_``, for a worst service time of 10 x 5 + 6 = 56 cycles, against at least one code period (654,720 cycles at 2^26) for every bit.
A restart can leave a single bit of a secondary byte in use, because the step of 1,808 is larger than a byte, but even then the next byte is needed a whole code period later.

The bound assumes that no table is being loaded.
Tables are loaded while the channels that read them are disabled (see Memories).

Packet path
~~~~~~~~~~~

Each channel sends one dump packet (11 words) per dump interval and one phase packet (4 words) per epoch.
The fastest case that the bench uses is D = 1 at a CODE_FREQ of 2^26, a dump every 1,023 x 64 = 65,472 samples, with its shortest epoch of 8,184 samples (EPOCH_PERIOD = 8,183, a tenth of the nominal 1 ms).

.. list-table:: Measurement words per millisecond, D = 1, CODE_FREQ = 2^26
   :header-rows: 1

   * - Source
     - Per channel
     - 16 channels
     - 20 channels (CHANNELS = 5)
   * - Dump packets, 11 words every 65,472 samples
     - 13.75
     - 220
     - 275
   * - Phase packets, 4 words every 8,184 samples
     - 40
     - 640
     - 800
   * - Total
     - 53.75
     - 860
     - 1,075
   * - Capacity of ``meas_``, one word per cycle
     -
     - 81,840
     - 81,840

The load is 1.1% of the port (1.3% with five channels), and 0.35% with 1 ms epochs.
The largest burst, a dump and a phase record from every channel at the same tick, is 240 words in 32 packets (300 words in 40 packets with five channels).
While ``meas_ready`` is high, the merge sends one word per cycle and leaves one idle cycle between packets when the next packet is waiting, so the 240 words take 271 cycles on ``meas_``.
A partition's sender also leaves one idle cycle between its packets, and more only while it waits for a credit or a record.
Each partition's credit loop must take fewer than 16 cycles, so that 16 credits let a partition send one word per cycle when the merge serves it.

Pipeline
--------

Channel pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Carrier side
     - Code side
   * - 0
     - Partition sample register (sample and ``epoch_tick``)
     - Partition sample register
   * - 1
     - Carrier phase, cosine and sine select
     - Chip fraction and index, tap select, stream bit into the chip registers
   * - 2
     - Mixer (I' and Q')
     - Replicas of early, prompt, late and data prompt
   * - 3
     - Eight sums, dump copy and clear
     - Eight sums, dump copy and clear

The epoch tick and the channel's running flag travel with the sample, and every stage's valid flag has a reset.

Table read pipeline
~~~~~~~~~~~~~~~~~~~

A read is captured on five successive edges, counted from the one on which the partition launches it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - Place
   * - 0
     - Partition request register launches the address
     - Partition
   * - 1
     - Top request register captures it
     - Beside the SRAM port
   * - 2
     - SRAM latches the address chosen by the arbiter
     - SRAM
   * - 3
     - Top read data register captures the word, which appears after the falling edge
     - Within about 150 um of the data pins
   * - 4
     - Partition word register captures the word
     - Partition

A read takes four cycles without contention and five with a competing request, against a limit of five.
This holds for every partition and every table, including the reads of ``u_sec`` by the farthest partitions.

The read data register has half a cycle (6.109 ns).
The SRAM's Liberty view is typical only, with 0.38 to 0.53 ns from the falling edge to data.
Derated by about 2 at the slow corner this is about 1.06 ns, which leaves about 4 ns for the wire and setup (estimate).
If the slow-corner timing does not meet the half cycle, the word is captured one edge later.
The read then takes five cycles, and six with contention, which lowers the highest code rate to 72 samples per chip (CODE_FREQ at most 2^32/72) and changes Perlis-CORR interface, Code and carrier.

Snapshot feedthrough
~~~~~~~~~~~~~~~~~~~~

The snapshot bus passes one flop stage in each partition, placed midway between the west and east pins.
Each feedthrough pin has a ``buf_6`` beside it, placed by the partition's ECO stage, so the long wires to and from the flop stage end on a gate and a driver inside the partition and the nets across the channel between neighbours are a few microns long.
Without them, a west pin's gates and the neighbour's east wire would join into one met3 piece that neither partition's antenna check sees (run record, Antenna ratios on the merged GDS).
Every other signal pin but ``clk`` has such a buffer too, for the same reason.
A beat at the top's west port is captured in ``u_part0`` to ``u_part3`` on four successive edges and leaves the east port four cycles after it entered, against a limit of five.

The top adds no register on this bus, because a register at each die edge would make the latency six cycles.
This is the one place where a partition port is not registered in the top.
The feedthrough stage has no reset and no clock gate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Orientation
     - Port 0 (read and write)
     - Port 1 (read)
   * - ``u_gps_a``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - GPS Legendre sequence, 320 words
     - R0
     - Loader, ``u_part0``
     - ``u_part1``
   * - ``u_bds_a``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - BeiDou primary Legendre sequence, 321 words
     - R0
     - Loader, ``u_part0``
     - ``u_part1``
   * - ``u_sec``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - BeiDou secondary Legendre sequence, 451 bytes
     - R0
     - Loader, ``u_part0``, ``u_part1``
     - ``u_part2``, ``u_part3``
   * - ``u_gps_b``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Copy of ``u_gps_a``
     - MY
     - Loader, ``u_part3``
     - ``u_part2``
   * - ``u_bds_b``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Copy of ``u_bds_a``
     - MY
     - Loader, ``u_part3``
     - ``u_part2``

Each macro is reached only through its wrapper (``table_ram_512x32`` or ``table_ram_1024x8``).
Copy B is the mirror image of copy A and its ports serve the mirrored partitions, so ``u_part0`` and ``u_part3``, and ``u_part1`` and ``u_part2``, see the same distances to their tables.
In R0, port 0 has its address pins on the west edge and its data pins on the south edge, so the read data registers of the south-facing ports sit in the channel below the SRAMs.

Each SRAM port has its own arbiter in ``table_arbiter``.
Two partitions on one port are served round robin, one request each, and the one that waits is served one cycle later.
The loader (``table_loader``) goes first on port 0 and follows these rules.

* It writes both copies of a primary table in the same cycle, and the secondary table through port 0 of ``u_sec``.
* While it writes a copy, neither port of that copy accepts a read, so a read never meets a write on one word and a read of the written word returns the new word.
* Tables are loaded while every channel that reads them is disabled, because a read that waits for a load can make a stream late.

Clocking
--------

There is one clock, ``core``, from the front end's sample clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Period
     - 12.218 ns (81.84 MHz rounded down), 50 ns in shift mode
   * - Setup uncertainty
     - 0.37 ns
   * - Hold uncertainty
     - 0.05 ns
   * - OCV
     - 5% early and late on cells and nets
   * - SRAM derate
     - At least 10% both ways on the typical view, and about 2 at ss (estimate)
   * - Corners
     - ss at 1.60 V and 100 C for setup and hold, ff for hold

Results that use the SRAM derate rest on a typical-only model and are marked as estimates.

The top's tree feeds each partition's ``clk`` pin early by that partition's insertion delay.
The partition registers must then lie within 0.15 ns of the mean clock arrival at the top's registers, at both corners.
Every port budget counts from the mean clock arrival at the registers of its own level.

Reset
-----

``rst_n`` is asynchronous at the top and reaches only ``reset_sync``.
There it passes a two-stage synchronizer whose stages are cleared by ``rst_n``, so assertion is immediate and release is synchronous.
The synchronizer drives one distribution register for each partition and one for the top logic.
Each partition registers its ``rst_n`` once more in its own input register, and the top logic has a matching stage, so the top and every partition leave reset on the same edge.
Inside both levels the reset is synchronous.

Every valid flag, credit counter, FIFO pointer, table request, in-flight and response flag, and packet framing state has a reset, so no transfer that was in flight survives a reset.
While the logic is in reset no port accepts a transfer, no table request or SRAM access is made and the loader is idle.
Only the snapshot feedthrough and the table contents are untouched.

The minimum length follows from the stages that the reset passes.
Take ``rst_n`` low across rising edges 1 and 2 and released before edge 3.
The distribution register samples an asynchronous change at edge 1, so only edge 2 is counted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Asserted
     - Released
   * - Synchronizer output
     - At once
     - After edge 4
   * - Distribution registers
     - After edge 2
     - After edge 5
   * - Partition input register and top matching stage
     - After edge 3
     - After edge 6
   * - Flops with reset
     - Reset at edges 4, 5 and 6
     -
   * - Channel gate enable (from the partition input register)
     - After edge 3
     - After edge 6, unless the channel is busy
   * - Gated channel flops
     - Reset at edges 4, 5 and 6
     -

A gated flop must see reset on two edges, one more than a synchronous reset needs, to keep a margin of one edge on the only path where the clock itself depends on the reset.
Every edge less on ``rst_n`` removes one reset edge from every flop.
``rst_n`` must therefore be held low across at least two rising edges of ``clk``.

``rst_n`` has no input budget at the top.
The path from ``rst_n`` to the synchronizer is bounded to 5 ns with ``set_max_delay -ignore_clock_latency``, so that both stages see a change within one cycle, and it has no hold check, because assertion is asynchronous by design and the synchronizer resolves a release near the clock edge.
In the partition ``rst_n`` is a synchronous input with the budget of the samples.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock ``core``
     - Timed
   * - ``func``
     - 0
     - 12.218 ns
     - Every functional path
   * - ``shift``
     - 1 while the chains shift, timed as an input
     - 50 ns
     - Scan chains and scan ports, and ``scan_en`` to every scan flop and channel clock gate (SCE)

Scan uses muxed flops, and the clock gates are open in shift mode through SCE.
The fall of ``scan_en`` after the last shift edge must reach every scan flop and clock gate before the capture edge, so the shift mode times ``scan_en`` as an input with the scan ports' budget instead of holding it at 1.
The partition's timing views carry the setup and hold of ``scan_en`` to its SCE pins, so the top's shift mode times ``scan_en`` into the partitions, and the top feeds each partition's ``scan_en`` pin by a buffer of its own from the port's input buffer, so that it arrives within the partition's 20 ns budget.
Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), and the top logic has four of its own.
The top brings all 20 chains to ``scan_in[19:0]`` and ``scan_out[19:0]`` (bit assignment in Perlis-CORR interface, Top ports).
No chain crosses a partition boundary, and no chain ends on a synchronizer stage.
``rst_n`` is held high in shift mode.

Floorplan
---------

The plan sized both levels from the estimated cell counts.
The first synthesis replaced those sizes, and the outlines below are the measured ones.

Partition
~~~~~~~~~

The partition is near square at 50.4% starting utilization.
The estimate of about 16,000 cells, a third of them scan flops at about 25 um2, gave about 210,000 um2 and an outline of about 650 um x 650 um.
The first synthesis at ``CHANNELS`` = 4 gave 40,898 cells with 8,573 flip-flops in 437,696 um2, and 491,329 um2 after the scan swap.
At 50% after the scan swap and the well taps, the floorplan script set a core of 1,008.32 um x 1,009.12 um and a die of 1,019.36 um x 1,020.00 um, with two rows of margin on every side.
The channel and table port mends added 0.25% of cell area, which at 50% gave a die of 1,023.04 um x 1,022.72 um (1,046,283 um2) against the goal of 1,040,000 um2, so the outline is now sized at 50.4%: a core of 1,007.86 um x 1,009.12 um and a die of 1,018.90 um x 1,020.00 um (1,039,278 um2).
Global placement runs without the placer's routability mode, which packed the Weil streams of three channels to 82% cell density and left the global route with overflow at 50.4% (run record, Rebuild for the partition outline and the scan enable budget).
The partition routes on met1 to met4.

The feedthrough pins run on met3 in a band along the north part of the west and east edges, at the same heights on both edges.
Every other pin is on the south edge, grouped by interface under the channels that use it.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - 145 (``snap_in_*``)
   * - East
     - 145 (``snap_out_*``)
   * - South
     - 189 (clock, reset, samples, configuration, measurements, three table ports, scan)

Top
~~~

The five SRAMs stand in one row along the south edge, in the order ``u_bds_a``, ``u_gps_a``, ``u_sec``, ``u_gps_b``, ``u_bds_b``, about 60 um apart.
Copy A lies under ``u_part0`` and ``u_part1``, copy B under ``u_part2`` and ``u_part3``, and the secondary table in the middle.

A channel about 100 um tall between the partitions and the SRAMs holds the request, read data, sample and FIFO registers of each partition, under that partition.
A channel about 60 um tall under the SRAMs holds the read data registers of the ports whose data pins face south.

.. list-table:: Die size
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - SRAM row
     - 3,188
     - 446.5 (``u_sec``)
   * - Four gaps of 60 um
     - 240
     -
   * - Registers of the outer ports, both ends
     - 220
     -
   * - Channels above and below the SRAMs
     -
     - 160
   * - Partition row
     - 2,675 (4 x 650 + 3 x 25)
     - 650
   * - Die, with edge margins
     - about 3,650
     - about 1,300

With the measured partition the die is 4,232.92 um x 1,648.32 um.
The partition row (4 x 1,019.36 um with 24.84 um channels) sets its width, and the partition, the channel of about 100 um, the SRAM row and the south channel of about 60 um set its height.
The SRAM row is centred under the partitions, from x = 403 um to 3,832 um.

The four partitions are 25 um apart, in the same orientation, centred over the SRAM strip.
The top's feedthrough pins sit on the west and east edges at the heights of the partition pins.
The clock, reset, sample, configuration, measurement and scan pins sit on the south edge near the middle.
The top routes to met5.

Power grid
----------

The partition has met1 rails and met4 straps, and its power pins are its met4 straps.
The top has met4 straps over its own logic and met5 straps across the whole die, joined to the partitions' met4 pins and to the SRAMs' met4 rings.
Each met5 strap is fed at both ends, as from the chip's core ring, and the top's supply pins are only the last 1.6 um of each strap at the west and east die edges, so that the static IR analysis feeds the grid as the chip does.

The static IR drop limit of 3% is split 1.0% inside the partition and 2.0% at the top (18 mV and 36 mV at 1.8 V), because the drops of the two levels add.
Each SRAM is taken at 5 mW.

Budgets
-------

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - External budget, max
     - Inside the partition
     - Min
   * - ``snap_in_*`` (west)
     - 6.2 ns input
     - 5.65 ns
     - -0.2 ns
   * - ``snap_out_*`` (east)
     - 6.2 ns output
     - 5.65 ns
     - -0.2 ns
   * - ``sample_*``, ``epoch_tick``, ``rst_n``
     - 7.0 ns input
     - 4.85 ns
     - -0.2 ns
   * - ``cfg_valid``, ``cfg_data``
     - 7.0 ns input
     - 4.85 ns
     - -0.2 ns
   * - ``meas_valid``, ``meas_data``, ``meas_credit``
     - 7.0 ns
     - 4.85 ns
     - -0.2 ns
   * - ``tbl_*`` requests and responses
     - 7.0 ns
     - 4.85 ns
     - -0.2 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 20 ns, shift mode only
     - 29.6 ns
     - -0.2 ns

The cycle less setup uncertainty is 11.848 ns, and the inside figure is what a budget leaves of it.
For every south port the top's own side of the path must arrive within 6.7 ns, which covers a register, up to 2 mm of buffered wire and the arbiter.

.. list-table:: What each pair of ends leaves of 11.848 ns
   :header-rows: 1

   * - Path
     - Used
     - Left
   * - South port, top register to partition register or back
     - 6.7 + 4.85 = 11.55 ns
     - 0.30 ns
   * - Feedthrough, partition to neighbour across the 25 um channel
     - 5.65 + 5.65 = 11.30 ns
     - 0.55 ns
   * - Feedthrough, top port to ``u_part0`` or ``u_part3`` to top port
     - 4.9 + 0.8 (wire) + 5.65 = 11.35 ns
     - 0.50 ns

What is left pays for clock skew and OCV on the clock paths that the two ends do not share.
On a south port path the partition register may lie 0.15 ns from the top's mean, and the remaining 0.15 ns covers 5% late on the launch side and 5% early on the capture side of up to 1.5 ns of unshared clock.
Between two partitions the skew can reach 0.3 ns, and 0.25 ns is left for OCV on up to 2.5 ns of unshared clock.
For hold, every input and output has a minimum delay of -0.2 ns, so each pair keeps 0.4 ns for the same skew and OCV.

These are the first budgets.
After the first flat timing of all four instances they are changed exactly once.
The rebudget is recorded with the budgets and the flat slack of all four instances before and after.

Top port budgets
~~~~~~~~~~~~~~~~

The top's port budgets are limits of the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - External budget
     - Inside the top
   * - ``snap_in_*``
     - West
     - 4.9 ns input
     - About 0.8 ns of wire to ``u_part0``, arriving within its 6.2 ns budget
   * - ``snap_out_*``
     - East
     - 4.9 ns output
     - ``u_part3``'s 5.65 ns and about 0.8 ns of wire, within 6.95 ns
   * - ``sample_i``, ``sample_q``
     - South
     - 6.7 ns input
     - 5.15 ns to the sample input register
   * - ``cfg_valid``, ``cfg_first``, ``cfg_data``, ``meas_ready``
     - South
     - 5.5 ns input
     - 6.35 ns
   * - ``cfg_ready``, ``meas_valid``, ``meas_first``, ``meas_data``
     - South
     - 5.5 ns output
     - 6.35 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - South
     - 12.5 ns, shift mode
     - 37.1 ns
   * - ``rst_n``
     - South
     - None (asynchronous)
     -

Size and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Partition cells
     - 16,000 (CHANNELS = 4)
   * - Top cells
     - 11,000
   * - Placed cells in all
     - about 75,000, with five SRAMs
   * - Partition utilization
     - 50.4% at the start, below 68% at the end, because the partition has only met1 to met4
   * - Table read latency
     - 4 cycles, 5 with contention, limit 5
   * - Feedthrough latency
     - 4 cycles, limit 5
   * - IR drop
     - partition 1.0%, top 2.0%
   * - CHANNELS
     - 4, accepted 3 to 5

The partition's size scales with ``CHANNELS``, and its outline is set again by the first synthesis at the chosen value.
The highest code rate is derived for five channels and holds for every accepted value.

Verification
------------

The reference model is written in SystemVerilog from this specification and Perlis-CORR interface, before the RTL.
The self-checking top-level testbench compares every packet on ``meas_`` and every snapshot beat with the model.
It is written from the specification, not from the RTL.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=codes``
     - GPS L1C PRN 1 chips against values typed in from the GPS L1C interface specification, and the model's Weil codes of both systems
   * - ``+test=workload``
     - Sustained traffic on all 16 channels, GPS and BeiDou mixed, at the nominal code rate with ``meas_ready`` high. The nominal CODE_FREQ is written to every channel in the last samples before the start tick. Prints ``FIGURE channel_samples_per_cycle`` from the sample counts of the dump packets and gives the activity for power. The GPS channels cross the overlay restart at bit 1,799
   * - ``+test=tables``
     - Loads of all three tables, reads of every copy and port, and chips of both systems
   * - ``+test=config``
     - Register writes to running channels, a header word inside a packet taken as data, words before the first header dropped, and 640 words past the end of each table ignored
   * - ``+test=reset``
     - A reset alone in mid-traffic that cuts a configuration packet and a measurement packet, snapshot beats across it, the rest of the cut packet and a word shaped like a header dropped after it, and an access in the first cycle after it
   * - ``+test=reset_min +seed=7``
     - ``rst_n`` low across exactly two edges from random start points, four times, with a header accepted in the first cycle after each reset
   * - ``+test=backpressure``
     - ``meas_ready`` low across two dumps and across the epoch ticks k - 1 to k + 1, with the kept records, drop counts and epoch numbers checked
   * - ``+test=saturation``
     - All eight sums of eight channels (1, 3, 5, 7, 9, 11, 12 and 15) driven past both limits, with the saturated values and overflow flags checked, and the overlay restart
   * - ``+test=beidou_wrap``
     - BeiDou codes with p and (p + w) mod 10,243 in 1 to 11, a stream that restarts at index 10,242 (p = 10,000, w = 243) at a CODE_FREQ of 2^26, a secondary restart at bit 1,799, with the chips on both sides checked against (j + p - 1) mod 3,607 as j returns to 0, an ordinary secondary period end on channels 8 and 14, and every channel enabled 290 samples before a tick with a reload of the secondary table behind it
   * - ``+test=disable``
     - Channels disabled between a table request and its response and enabled again, and channels enabled in the last samples before a tick. The GPS channels run at the highest code rate less 1,024 with insertion points 6,200 to 6,925 chips after the start chip, and the restarted BeiDou channels take a secondary bit index in another byte
   * - ``+test=start_writes``
     - Every channel started in turn with epochs of 400 samples, each with a CODE_FREQ data word accepted exactly two cycles before its first sample, which it must use from the start, and the phase records of the following ticks checked

The sign-off bench runs the design as built, with four channels a partition.
The partition's sign-off runs the same testbench built with the define ``PART_HOST``.
Its design under test is then a host of the top's own units (``tb/part_host.sv``) around one ``corr_part``, with lanes 1 to 3 of the router, the arbiters and the merge left idle, so the partition stands once and its east snapshot port is the bench's.
The runs keep the top's cases: ``beidou_wrap`` and ``disable`` take the 16 channel cases in four rounds of four channels, each from a reset, so every case still meets its channel position, and ``saturation`` takes its ten cases in three rounds, with the lost dumps on channels 0 and 1, and fails unless every sum reached both of its limits.
The highest code rate with five channels is run by ``make rate-sim``, a bench of its own that places ``corr_part`` with ``CHANNELS`` = 5 beside the top's BeiDou table arbiter, the table loader and the kit's SRAM models at a CODE_FREQ of 2^26.
All 20 streams of the port request their next word at the same carry into chip 0, and the one-chip last word of p = 10,000 and w = 243, or a stream that restarts at index 10,242, is served last.
It fails when a word is not held two cycles before the first chip that reads it, when a late flag is set, or when a chip or packet differs from the reference model.

The saturation run also holds ``meas_ready`` low across 17 dump intervals of channels 0 and 13 and requires the next dump packet of each to report exactly 16 lost dumps.
With epochs of at least 300 samples, every run requires a channel enabled 300 or more samples before an epoch tick to start at that tick, and accepts that tick or the next one for an enable 32 to 299 samples before it. The rule is waived while a load of a table that the channel reads is accepted between the enable and the tick.
Every run measures the feedthrough latency from the west snapshot port to the east one and fails above 5 cycles (4 cycles in the top, 1 in the partition's build).

The project's own make targets cover the floorplan and scan rules (``make check-floorplan``), the scan shift simulation through every chain (``make scan-sim``), the four-state reset simulation in Icarus (``make reset-sim``), the latency simulation (``make latency-sim``), flat timing of both levels (``make flat-timing``), placed timing (``make part-timing`` and ``make top-timing``) and the checks of CI (``make ci``).
The latency simulation binds a monitor into the bench at every partition's table ports and feedthrough stage. It fails when a table read without contention takes more than 5 cycles, from the request at the partition port to the word registered inside the partition, or when any of the 12 pairs of partition and table is not read without contention.
Each level is judged by the sign-off tool ``signoff``.

Freeze
------

The RTL is frozen.
The first routed runs of both levels, the flat timing and the latency simulation called for no RTL change.
From now on an RTL change needs a reason from a report, a review or a failing test, and a change to the architecture is reviewed in the same way as the rows of Perlis-CORR design review.
