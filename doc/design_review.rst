Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row below is a fault that a case showed, the fix taken into the specification, and the test or run that shows the fix holds. Rows DR-01 to DR-13 come from the review of the plan of record. Rows DR-14 to DR-18 come from a second review of the plan. Rows DR-19 to DR-22 come from the review of the release of decoded bits in pass 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-01
     - Oldest-symbol-first scheduling at ACS_UNITS = 16, with symbols ending 0, 25, 50 and 75 cycles apart, starves channel 3's first pass until cycle 10,774, so its third pass ends 16,767 cycles after its symbol.
     - high
     - The FFT and the decoder take ready jobs in the order in which they became ready.
     - Bench run ``test=workload`` (``symbol_cycles``) and the workload at ACS_UNITS 16 and 64.
   * - DR-02
     - At ACS_UNITS = 16 the next job's survivor writes hit the bank that the previous traceback reads, and each job's 64 start metrics load through the one channel-memory port, giving 16,189 to 16,573 cycles.
     - high
     - Survivor banks split by step parity, so writes and traceback meet a bank for at most one cycle. A third metric bank is loaded while the previous job decodes.
     - Workload at ACS_UNITS = 16. Assertion in ``vit_dec`` that no survivor access waits more than one cycle.
   * - DR-03
     - 104 estimate words, 96 soft-value words and 64 metric words need 264 words of a 256-word channel memory.
     - medium
     - Metrics are 10-bit modulo values packed three to a word. The map is 0 to 103, 104 to 199 and 200 to 221.
     - Channel memory map in the specification. Bench runs with several payload symbols, whose decoding depends on the saved metrics.
   * - DR-04
     - A BIST started by a packet during decoding overwrites all twelve macros, and the frames in flight continue with H = 0 and reach the host as valid data. BIST_EN also changes while the FFT writes its delay lines.
     - high
     - BIST entry halts the front ends, drops queued jobs, closes frames in flight with a frame aborted packet and holds functional enables low a cycle around each BIST_EN edge. Every channel searches again after the BIST.
     - Bench run ``test=bist_packet``.
   * - DR-05
     - The second FFT delay line would store 17-bit differences per component in a 32-bit word.
     - low
     - 16 bits per component in the delay lines, one bit rounded after each of the first two stages, with the same scaling in the model.
     - FFT unit test with a full-scale tone against the model. Bench runs compare decoded data.
   * - DR-06
     - A core reset after byte 3 of a configuration packet makes the parser read byte 4 as a header. A host reset mid-transmit sends a fragment with no start marker.
     - high
     - ``host_rx`` runs in the host domain and passes only whole checked packets to the core. After any reset of the transmit crossing the core side drops bytes until the next packet start.
     - Bench runs ``test=core_reset`` and ``test=host_reset``.
   * - DR-07
     - A scan chain through stage 2 of a reset synchronizer clears the domain when a 0 is shifted through it.
     - medium
     - ``rst_sync`` passes the pad reset through in test mode, and shift holds both reset pads at 1. The reset crossing is listed for the functional mode only, with its own entry for the test modes.
     - Scan flush simulation of every chain on the final netlist. Sign-off crossings in every mode.
   * - DR-08
     - A march on port A of a two-port macro leaves a stuck B_DOUT bit unseen, and a 32-bit fold of a 64-bit word cancels a whole-word error under solid backgrounds.
     - medium
     - March on both ports of each two-port macro. A 64-bit word enters the MISR as two halves in consecutive cycles. Every read is also compared with its expected value.
     - BIST unit test with a faulty macro model on each macro type and port, in which only the failing macro is reported.
   * - DR-09
     - A host reset from 10 to 30 us hides the power-on BIST result. Separate synchronizers on done and pass can show done before pass.
     - medium
     - The result is held in core registers, and the report is sent once both domains are out of reset and again after every host reset. Done and pass cross behind one toggle.
     - Bench run ``test=host_reset``.
   * - DR-10
     - The last forward FFT frame of a period stays in the pipeline until the next symbol's first frame enters, so channel 3 finishes near 17,700 cycles.
     - high
     - Zero samples are pushed whenever no frame follows.
     - Bench run ``test=workload`` and every run that checks a frame's last symbol.
   * - DR-11
     - At ACS_UNITS = 64, reading soft values in decoder order costs 384 channel-memory reads per job, more than the 288 steps.
     - low
     - The deinterleaver reads each data tone's word once into a buffer of one word per interleaver row.
     - Workload at ACS_UNITS = 64.
   * - DR-12
     - All twelve macros under March C- at once draw about 69.5 mW, several times the macro power of the sustained run that sizes the grid.
     - medium
     - The BIST runs the macros in four groups of three. Its write data is held per group and port, so that reads and idle macros leave their data pins still.
     - Sign-off power of the power-on BIST window beside the sustained workload's, from one workload run (``make bist-power-final``). The second full pass measured 39.93 against 36.51 mW, a miss. With the write data held per group (run record *Run 11: BIST power*), the release run measured 34.21 against 37.28 mW on the routed database (run record *Run 15: release run*).
   * - DR-13
     - SRAM inputs need up to 0.85 ns of hold at the slow corner against about 0.36 ns from a launching flip-flop, which would take 770 to 1,500 delay cells.
     - low
     - The macro clock pins sit on their own branch about 0.6 ns ahead of the surrounding flip-flops.
     - Routed timing, hold at slow and fast, with the hold-buffer count in runs/. The first tree met hold at both corners with 1,953 hold buffers. In the release run the worst functional hold path at slow ends at a pin of ``u_chn_mem0`` and meets by 0.068 ns, and the worst paths of the hold misses that it reports end at registers (run record *Run 15: release run*).
   * - DR-14
     - Each job traces back from its own last step and sends its bits at once, so the last bits of every symbol rest on at most a few later coded bits. Option 2 at MCS0 has 6 steps per symbol, so no bit sees more than 5 later steps where K = 7 needs about 35.
     - high
     - A bit is released only after 36 later trellis steps have been decided, 54 at rate 3/4. Pass 3 replays the last steps of the trellis from a metric snapshot and the kept soft values in channel-memory words 222 to 255, and releases the steps that have that many decided steps behind them. The packet buffer moves to the tone words 104 to 114 (specification, Release of decoded bits). The RTL carries it in ``pass_sched``, ``deint``, ``vit_dec``, ``vit_traceback`` and ``dp_packet``.
     - Model tests of the release against one continuous decoding for every option and MCS, and of the bit errors of both rules. Every bench run on the model's vectors, among them ``test=release_window``, which the earlier rule fails. Decoder and datapath unit tests. Workload at ACS_UNITS 16 and 64 (``symbol_cycles`` 15,686 and 7,923 on the sources of ``6019131``). The release run's gate-level simulation of every bench test, ``test=release_window`` among them, on the final netlist (run record *Run 15: release run*).
   * - DR-15
     - No unit decodes the PHY header, so a job's MCS, the frame length and the scrambler seed have no source, and header symbols would be sent out as data.
     - high
     - The pass scheduler decodes the header symbols at MCS0, checks the header check sequence, sets MCS, length and seed, and starts the payload trellis at state 0. A failed check sends a header error packet and restarts the STF search.
     - Bench run ``test=opt1_mix`` (a header that fails its check, then a good frame) and every run with frames.
   * - DR-16
     - A host reset asynchronously clears FIFO state under the running core-side reader, which can sample the empty flag while it changes and take the next packet's bytes as the rest of a cut one.
     - high
     - Each reset is synchronized into the other domain, where it blocks FIFO access and clears pointers synchronously. Pointer synchronizers have one more stage than the reset indicator. Packets cross whole, so a cut packet vanishes whole.
     - Bench runs ``test=host_reset`` and ``test=core_reset``. Sign-off crossings.
   * - DR-17
     - After a host reset, ``host_rx`` cannot tell the rest of a cut packet from a new one, and a payload byte that looks like a header is executed.
     - high
     - A packet is one unbroken run of ``host_rx_valid_i``. After a reset or a bad packet, bytes are discarded until valid has been low for a cycle.
     - Bench run ``test=host_reset`` (reset after byte 2 of a packet) and ``test=regs``.
   * - DR-18
     - With ``scan_en_i`` held at 1 in the shift constraints, the capture cycle is never timed, and a host-domain synchronizer fed later through the test clock mux can capture the new value.
     - medium
     - The shift mode fixes only ``test_mode_i`` at 1 and leaves ``scan_en_i`` free with its input delay, so shift and capture paths are both timed on the common clock.
     - Sign-off timing in mode ``shift``.
   * - DR-19
     - Channel 0 at option 1 MCS6 and channel 1 at option 2 MCS0, ACS_UNITS = 16. Channel 1's payload symbol 7 has a pass 3 job of 42 steps whose snapshot is due after 6 steps. The job waits behind channel 0's pass 3 and starts in the cycle that job ends, so it reaches the snapshot after 24 cycles. The third metric bank then still holds channel 0's end metrics for the best-state search (32 pairs, about 34 cycles) and their 22 writes to words 200 to 221. The snapshot has nowhere to go, so it either overwrites channel 0's end metrics or is lost. The same occurs at ACS_UNITS = 32 with D = 6 or 12 and at 64 with D = 6, 12 or 24.
     - medium
     - The decoder holds a pass 3 job at its snapshot step until the third metric bank has finished the previous job's search and end-metric writes, at most about 34 cycles and only for D below 36, and the bank takes no start metrics while a running job owes its snapshot (specification, Memory order in pass 3).
     - Decoder unit test at ACS_UNITS 16, 32 and 64 with short pass 3 jobs behind pass 3 jobs, every saved word checked (190, 68 and 307 cycles of hold). Datapath unit test with option 2 MCS0 beside option 1 MCS6 at 16, 32 and 64 against the model (2, 18 and 26 cycles of hold). Bench run ``test=host_reset`` at ACS_UNITS 16, which fails at the decoder's assertion that a snapshot enters only a free bank when the hold is removed. Its packets alone do not show the missing hold, because by the snapshot step the end metrics of the MCS6 job are already saved and only its best-state search is disturbed, which the 54 discarded steps of its traceback absorb.
   * - DR-20
     - Sustained workload with ``host_rst_n_i`` low from 100 us to 300 us after channel 3's symbol n ends. No packet enters the crossing while the host side is in reset, so channel 3's packet, ready about 117 us after its symbol, stays in words 104 to 114, and symbol n + 1 may not start its first pass. Symbol n + 2 ends at 240 us while n + 1 still waits, a case for which the specification gives no outcome, and from about 265 us symbol n + 3 overwrites the samples of n + 1. Decoding stops against the interface's host reset row, and the frame goes on with a symbol missing and no frame aborted packet. The output buffer before the replay stalled pass 3 in the same way.
     - medium
     - While the host side is in reset, the packet unit reads each data packet out of the channel memory and descrambles it, and the transmit crossing drops it whole, so every channel goes on to its next symbol (specification, Resets, BIST and frame ends; *Interface*, Resets).
     - Host link unit test, in which data packets keep leaving the core during a host reset (it fails on the transmit side of ``eab53d4``). Bench run ``test=host_reset``, with a host reset of three symbol periods while all four channels decode, which fails with the earlier drop rule of ``host_tx``.
   * - DR-21
     - Workload at ACS_UNITS = 64. In a workload run on the RTL of ``eab53d4`` with the decoder's job log, the four pass 3 jobs start 522, 516 and 512 cycles apart and take 289 cycles, and a 288-step job right behind another waits 98 cycles for the survivor ring. Behind a 342-step job that wait is about 206 cycles, but the idle gap after channel 0's pass 3 is only 179. Channel 1 then waits about 27 cycles, which shortens the next gap, so channel 2 waits about 60 and channel 3 about 97. ``symbol_cycles`` becomes about 7,890, not 7,800, so the ring wait does reach it. At ACS_UNITS = 32 every job right behind a pass 3 job waits about 36 cycles, which the budget leaves out.
     - low
     - The budget now gives the survivor-ring wait behind a pass 3 job, about 40 cycles at ACS_UNITS = 32 and about 210 at 64, where it reaches ``symbol_cycles`` (specification, Pass schedule and cycle budget). Both stay far inside the bound.
     - ACS_UNITS test at 64 (7,923) and a workload run at 32 (9,418) on the sources of ``6019131``.
   * - DR-22
     - Option 2 MCS0, payload symbol 7. Its replay starts at trellis step 6, so it needs the path metrics after steps 0 to 5. The specification takes the snapshot after job step L − W (after trellis step 6 in the short-symbol text), while the same table counts job steps from 0 (released bits are job steps 0 to L − W − 1). Read that way, the snapshot already includes step 6, which the replay then applies a second time, so symbol 6's decisions are no longer repeated.
     - low
     - The snapshot is stated as the path metrics before job step L − W, after the first L − W steps, and the short-symbol case as the snapshot taken before trellis step 6(n − 6) (specification, Release of decoded bits).
     - Model test comparing the released bits with one continuous decoding, at option 2 MCS0 and option 1 MCS6 among others. The decoder unit test's reference takes the snapshot after L − W steps.
