Interface
=========

ofdmrx connects to an RF transceiver through the sample interface and to a host controller through the host link. Both links are system-synchronous. The chip has three clock inputs, two reset inputs and two test inputs.

Pads
----

Every signal pad is a kit I/O cell. Inputs use the plain input cell and outputs the 16 mA output cell. The pad order is given in the floorplan section of the specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk_i``
     - in
     - 1
     - \-
     - Core clock, 133 MHz. 25 MHz during scan shift.
   * - ``core_rst_n_i``
     - in
     - 1
     - async
     - Core reset, active low. Its release starts the memory BIST.
   * - ``smp_clk_i``
     - in
     - 1
     - \-
     - Sample clock forwarded by the transceiver, 5.333 MHz.
   * - ``smp_sync_i``
     - in
     - 1
     - ``smp_clk`` rise
     - High during the rising edge that carries channel 0.
   * - ``smp_data_i[11:0]``
     - in
     - 12
     - ``smp_clk`` both
     - I on the rising edge, Q on the following falling edge, two's complement.
   * - ``host_clk_i``
     - in
     - 1
     - \-
     - Host link clock, 25 MHz.
   * - ``host_rst_n_i``
     - in
     - 1
     - ``host_clk``
     - Host domain reset, active low. It acts at once, and its release is timed like the other host inputs.
   * - ``host_rx_valid_i``
     - in
     - 1
     - ``host_clk``
     - A configuration byte is present on ``host_rx_data_i``.
   * - ``host_rx_data_i[7:0]``
     - in
     - 8
     - ``host_clk``
     - Configuration bytes. Scan chain inputs in test mode.
   * - ``host_rx_ready_o``
     - out
     - 1
     - ``host_clk``
     - The chip can take a whole configuration packet.
   * - ``host_tx_valid_o``
     - out
     - 1
     - ``host_clk``
     - A byte of an outgoing packet is on ``host_tx_data_o``.
   * - ``host_tx_sop_o``
     - out
     - 1
     - ``host_clk``
     - The byte is the first of a packet.
   * - ``host_tx_data_o[7:0]``
     - out
     - 8
     - ``host_clk``
     - Outgoing packet bytes. Scan chain outputs in test mode.
   * - ``mbist_done_o``
     - out
     - 1
     - ``host_clk``
     - The last memory BIST has finished.
   * - ``mbist_pass_o``
     - out
     - 1
     - ``host_clk``
     - Every macro passed the last memory BIST. Valid while ``mbist_done_o`` is high.
   * - ``test_mode_i``
     - in
     - 1
     - static
     - Test mode. Must be low in operation.
   * - ``scan_en_i``
     - in
     - 1
     - ``core_clk``
     - Scan shift enable, used only while ``test_mode_i`` is high.

All outputs are driven from registers in the host clock domain. The core supply is 1.2 V (``VDD``, ``VSS``) and the pad ring supply is 3.3 V (``IOVDD``, ``IOVSS``).

Sample interface
----------------

The transceiver sends one complex sample per ``smp_clk_i`` cycle. Channels rotate in the order 0, 1, 2, 3, so each channel receives 1.333 MS/s. On a rising edge the chip captures I and ``smp_sync_i``. On the next falling edge it captures Q of the same sample. ``smp_sync_i`` must be high on the rising edge of every channel 0 sample and low on the other three. A rising edge with ``smp_sync_i`` high sets the channel counter to 0, so a lost edge costs at most one rotation.

The budget at the pins is 2 ns of hold and 40 ns of input delay against each edge of ``smp_clk_i``.

Samples taken while a channel is disabled, while the memory BIST runs, or while ``core_rst_n_i`` is low are discarded.

Host link
---------

The host link carries configuration packets into the chip and data and status packets out of it. Both directions are byte-wide and clocked by ``host_clk_i``. Inputs are sampled on the rising edge with 18 ns of input delay and 2 ns of hold. Outputs change after the rising edge and are valid at the pins 12 ns after it into 10 pF.

Receive direction
~~~~~~~~~~~~~~~~~

A configuration packet is one unbroken run of cycles with ``host_rx_valid_i`` high. Packets must be separated by at least one cycle with ``host_rx_valid_i`` low. The host may start a packet only while ``host_rx_ready_o`` is high. The host samples ``host_rx_ready_o`` at a rising edge of ``host_clk_i`` and may drive the first byte of a packet after that edge. Bytes sent while ``host_rx_ready_o`` is low are lost and the packet that contains them is dropped.

A packet is accepted when its first byte is a known header, its length matches that header, and its last byte is the checksum. The checksum is the exclusive OR of all earlier bytes of the packet. Any other run of valid bytes is dropped whole. After a host or core reset and after a dropped packet, the receiver ignores bytes until ``host_rx_valid_i`` has been low for one cycle, so the rest of a packet cut by a reset is never read as a new packet.

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes
     - Layout
   * - Register write
     - 5
     - ``0xA1``, address, data[15:8], data[7:0], checksum
   * - Register read
     - 3
     - ``0xA2``, address, checksum
   * - BIST start
     - 2
     - ``0xA3``, checksum

``host_rx_ready_o`` is high when both domains are out of reset, the crossing has been emptied after the last reset of either domain, and the receive FIFO has room for one packet. It falls in the cycle after ``host_rst_n_i`` falls and stays low for at least three host clock cycles after ``host_rst_n_i`` rises. The FIFO holds four packets. A packet is executed in the core in the order of arrival.

Transmit direction
~~~~~~~~~~~~~~~~~~

The chip sends a byte in every host clock cycle in which ``host_tx_valid_o`` is high. ``host_tx_sop_o`` marks the first byte of each packet. The host cannot stall the link. Gaps of any length may occur inside a packet. The first byte of every packet names its type and the packet length follows from its first bytes.

.. list-table::
   :header-rows: 1

   * - Packet
     - First byte
     - Following bytes
   * - Symbol data
     - ``0x10`` + channel
     - symbol number (8 bits, modulo 256, 0 for the first payload symbol), bit count [15:8], bit count [7:0], then ceil(bit count / 8) data bytes
   * - Last symbol data
     - ``0x20`` + channel
     - as symbol data; ends the frame
   * - Frame header
     - ``0x30`` + channel
     - MCS, length [10:8], length [7:0], scrambler seed index
   * - Header error
     - ``0x40`` + channel
     - the 36 decoded header bits in five bytes, first bit in bit 0 of the first byte. The four bits above the 36 are 0.
   * - Frame aborted
     - ``0x50`` + channel
     - reason (1 for a memory BIST)
   * - Register read data
     - ``0x60``
     - address, data[15:8], data[7:0]
   * - BIST report
     - ``0x70``
     - pass flags [11:8], pass flags [7:0], then twelve 32-bit signatures, each most significant byte first, in macro order

Data bits are packed first bit first, starting at bit 0 of the first data byte. Unused bits of the last byte are 0. Tail and pad bits are never sent. Data bits are descrambled.

Every payload symbol gives one data packet, in symbol order. A decoded bit is sent only once at least W later trellis steps have been decided, where W is 36 at rate 1/2 and 54 at rate 3/4, so the bits of a packet are the PSDU bits that became final with its symbol. The packets of a frame carry the PSDU in order and without gaps. With D data bits per symbol, the packet of payload symbol n carries max(0, (n + 1)D − W) − max(0, nD − W) bits, and the last symbol data packet carries every PSDU bit not yet sent.

.. list-table::
   :header-rows: 1

   * - D
     - W
     - Bit counts of the packets before the last
     - Last packet
   * - 48 to 288
     - 36 or 54
     - D − W, then D
     - up to W + D − 6
   * - 24
     - 36
     - 0, 12, then 24
     - up to 54
   * - 12
     - 36
     - 0, 0, 0, then 12
     - up to 42
   * - 6
     - 36
     - six packets of 0, then 6
     - up to 36

A packet with a bit count of 0 has four bytes. The largest packet is a last symbol data packet at option 1 MCS6 with 336 bits, 46 bytes in all. A bit therefore reaches the host with the packet of the symbol that holds its W-th later trellis step, which is the next symbol for the last W bits of a symbol when D ≥ W and up to six symbols later at option 2 MCS0. Each packet still follows the end of its own symbol within the specification's ``symbol_cycles`` bound.

The BIST report lists the macros in this order, which is also the bit order of the pass flags: ``u_smp_mem0`` to ``u_smp_mem3`` (bits 0 to 3), ``u_chn_mem0`` to ``u_chn_mem3`` (4 to 7), ``u_fft_dly0``, ``u_fft_dly1`` (8, 9), ``u_surv0``, ``u_surv1`` (10, 11).

Packets from the core are queued in a 32-byte FIFO. Each packet is sent whole and in order. Two packets never interleave.

Registers
---------

Registers are 16 bits wide and are written and read through the host link. A write to a read-only or unused address is ignored. A read of an unused address returns 0. Bits outside a field read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x0FD4``
     - Chip identifier.
   * - ``0x01``
     - ``CHAN_EN``
     - RW
     - ``0x0000``
     - [3:0] channel enable. A channel that is disabled drops its frame in flight without a packet and stops its STF search.
   * - ``0x02``
     - ``OPTION``
     - RW
     - ``0x0000``
     - [3:0] one bit per channel, 0 for option 1 and 1 for option 2. Taken by a channel when a frame's first LTF window ends. The frame keeps it.
   * - ``0x03``
     - ``BLANK_THR``
     - RW
     - ``0x0018``
     - [7:0] impulse threshold in quarters of the mean magnitude. 0 turns blanking off.
   * - ``0x04``
     - ``STF_THR``
     - RW
     - ``0x0028``
     - [6:0] STF detection threshold on the sign autocorrelation (0 to 64).
   * - ``0x05``
     - ``SOFT_SHIFT``
     - RW
     - ``0x0012``
     - [4:0] right shift applied to equalized values before soft demapping.
   * - ``0x08``
     - ``BIST_STATUS``
     - RO
     - ``0x0000``
     - [11:0] pass flag per macro, 0 from the start of each BIST until it is done, [12] done, [13] running.
   * - ``0x10`` + c
     - ``FRAMES``\ c
     - RO
     - ``0x0000``
     - Frames of channel c whose header passed its check, modulo 65536, counted when the header check ends, before its packet is queued.
   * - ``0x14`` + c
     - ``HDR_ERRORS``\ c
     - RO
     - ``0x0000``
     - Headers of channel c that failed their check, modulo 65536, counted when the header check ends, before its packet is queued.
   * - ``0x18`` + c
     - ``BLANKED``\ c
     - RO
     - ``0x0000``
     - Samples of channel c blanked since reset, saturating at 65535.

A register write takes effect in the core at most one host clock cycle and five core clock cycles after the ``host_clk_i`` edge that samples the packet's last byte. It waits longer while the reply of an earlier register read waits for room in the transmit FIFO. The packet enters the receive FIFO at the next host clock edge, which sees ``host_rx_valid_i`` low, its write pointer crosses three core clock stages, and the write is made at the following core clock edge; a first synchronizer stage that resolves late adds the fifth core clock cycle.

``STF_THR`` and ``SOFT_SHIFT`` act at once, on the next sample and the next soft value, so a write during a frame can change the symbol in progress.

Memory BIST
-----------

The memory BIST runs after every release of ``core_rst_n_i`` and on a BIST start packet. It tests the macros in four groups of three, in the order of the BIST report. Each macro gets March C- with an all-zeros and then an all-ones background, through port A and, on the two-port macros, through port B as well. Every read word enters the macro's 32-bit MISR on the polynomial x^32 + x^22 + x^2 + x + 1, and is compared with its expected value. A 64-bit word enters as its low half and then its high half, in consecutive cycles. A macro passes when every compare matched. The MISR starts at ``0xFFFFFFFF`` and shifts toward bit 31. Each cycle the new value is the old one shifted left by one, XORed with the feedback taps ``0x00400007`` when the old bit 31 was 1, and XORed with the read word. On a two-port macro the reads of port A and then of port B enter the same MISR. A fault-free macro gives ``0x61E1D7B3`` (one-port 256x32), ``0x8255F762`` (two-port 256x32) and ``0x468925B5`` (one-port 256x64).

When a BIST start packet arrives during reception, the front ends stop, queued jobs are dropped, and each channel with a frame in flight sends a frame aborted packet with reason 1. A frame is in flight from the end of its first LTF window until its last data packet or its header error packet, so a frame aborted packet can come without a frame header packet. Samples are discarded until the BIST ends. Every enabled channel then searches for a new STF.

At the end of a BIST the chip sends a BIST report, sets ``BIST_STATUS`` and drives ``mbist_done_o`` and ``mbist_pass_o``. ``mbist_done_o`` falls when a BIST starts. The report is sent as soon as both domains are out of reset, and again after every release of ``host_rst_n_i``.

Resets
------

Both resets assert asynchronously and release synchronously in their own domain. ``core_rst_n_i`` also resets the sample capture through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Host domain
   * - ``core_rst_n_i`` low
     - All core state is cleared. Frames in flight are lost without a packet.
     - Receive and transmit FIFOs are emptied. ``host_rx_ready_o`` falls. A packet being received is dropped. A packet being sent ends at the byte in flight. ``mbist_done_o`` falls.
   * - ``core_rst_n_i`` released
     - The memory BIST starts. Reception starts after it, on the enabled channels.
     - ``host_rx_ready_o`` rises once the crossing is empty. The BIST report follows the BIST.
   * - ``host_rst_n_i`` low
     - The core's sides of both FIFOs are emptied and any packet being queued for the host is dropped up to its end. Reception and decoding go on. Data packets that are ready before the crossing opens again are read out of the channel memory and dropped whole, and later packets are queued normally.
     - All host state is cleared. Outputs go low.
   * - ``host_rst_n_i`` released
     - The BIST report of the last BIST is queued again. If a BIST runs at the release, no report is queued then. The running BIST's report follows at its end.
     - ``host_rx_ready_o`` rises once the crossing is empty.

Reset release rules:

- No packet is accepted in the host clock cycle in which ``host_rst_n_i`` is released, nor in the two following cycles, because ``host_rx_ready_o`` is low then.
- After any reset of the transmit crossing, the first byte that the host sees is the first byte of a complete packet, with ``host_tx_sop_o`` high.
- A packet that a reset of either domain cuts is never executed in part.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Front-end sample write and a pass's read or write-back on one sample memory
     - The front-end write goes first. The pass waits one cycle.
   * - Equalizer read or write and decoder metric load on one channel memory
     - The equalizer goes first. The metric load waits.
   * - Survivor write of one job and traceback read of the previous job in one survivor bank
     - The traceback read goes first. The write is held for one cycle in a holding register.
   * - Two jobs ready in the same cycle
     - The job of the lower channel number is queued first.
   * - Register write and the use of that register by a channel in the same cycle
     - The channel uses the old value. ``BLANK_THR`` is taken by a channel at the start of each STF search and each symbol, and ``OPTION`` when a frame's first LTF window ends.
   * - BIST start packet while a BIST runs or waits for the engines to go idle
     - Ignored.
   * - Register read while a BIST runs
     - Answered normally.
   * - Receive FIFO full
     - ``host_rx_ready_o`` is low. A packet sent anyway is dropped.
   * - Transmit FIFO full
     - The core waits. Decoding continues, and a channel's next symbol starts its first pass only once the channel's previous packet has been read out of the channel memory.
   * - Host reset while a BIST report is being sent
     - The report is cut and sent again whole after the reset.
