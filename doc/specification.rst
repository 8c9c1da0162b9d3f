ofdmrx specification
====================

ofdmrx is a four-channel IEEE 802.15.4g MR-OFDM receive baseband on a standalone IHP SG13G2 die. It decodes options 1 and 2 at MCS0 to MCS6 on four channels that share one datapath. Impulses from switching loads are detected in the time domain and the affected samples are blanked. Each symbol is then decoded three times. After the first and second pass the decoded bits are re-encoded and remapped, the blanked samples are rebuilt through the inverse FFT, and the symbol is transformed again.

The core runs at 133 MHz (7.518 ns). The transceiver delivers one complex sample per sample clock cycle at 5.333 MHz with the channels in rotation, so each channel runs at 1.333 MS/s. A symbol lasts 120 us, which is 160 samples per channel and 15,960 core cycles. The ports, packets and registers are specified in the interface document (*Interface*).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``ofdmrx_chip``
     - Pad ring and ``ofdmrx_core``.
   * - ``ofdmrx_core``
     - Clock muxes and reset synchronizers of the three domains, the twelve memory wrappers, and the units below.
   * - ``smp_rx``
     - Captures I on the rising and Q on the falling edge of the sample clock, follows the channel rotation, and hands each sample to the core clock through a holding register and a toggle synchronizer.
   * - ``fe_timing``, ``fe_blank``
     - Per channel, time-multiplexed. STF timing by sign autocorrelation, slot counting and cyclic-prefix removal, a running power estimate, impulse detection and blanking. Writes samples and blank flags to the sample memory.
   * - ``pass_sched``
     - Frame state per channel, the job queue, the FFT engine and the decoder engine, the memory arbiters, header parsing, descrambling and the datapath packets.
   * - ``fft128``
     - 128-point radix-2\ :sup:`2` single-delay-feedback pipeline, forward and inverse.
   * - ``eq_demap``
     - Channel estimate from the LTF, equalization, soft demapping, and the remapper for reconstruction.
   * - ``deint``
     - Deinterleaving, repetition combining and depuncturing, in decoder order. Reads and writes the soft history of pass 3.
   * - ``vit_dec``
     - K = 7 Viterbi decoder with ``ACS_UNITS`` add-compare-select units, saved path metrics, the replay of pass 3 and traceback through the survivor banks.
   * - ``reenc``
     - Re-encoding, puncturing and interleaving of a pass's decoded bits for the remapper.
   * - ``host_rx``, ``host_tx``, ``cfg_regs``
     - Host link receive and transmit with their clock-domain crossings, and the register file.
   * - ``mbist_ctrl``, ``mbist_collar``
     - Memory BIST controller, and a MISR and compare per macro.
   * - ``sram_*``, ``clk_gate``, ``sync_2ff``, ``rst_sync``, ``clk_mux_test``, ``pad_*``
     - Wrappers. These are the only modules that instantiate kit cells and macros.

Frame format
------------

The frame follows the field order of IEEE 802.15.4g MR-OFDM: STF, LTF, PHY header and PSDU. The sequences, tone plan and field layouts below are this design's own and are given in full. Conformance to the standard's sequences has not been checked.

The FFT has 128 bins at 10.42 kHz spacing for both options. Tone k occupies bin k mod 128.

.. list-table::
   :header-rows: 1

   * - Item
     - Option 1
     - Option 2
   * - Active tones
     - k = -52 to 52, without 0 (104)
     - k = -26 to 26, without 0 (52)
   * - Pilot tones
     - ±7, ±21, ±35, ±49
     - ±7, ±21
   * - Data tones (Ndt)
     - 96
     - 48
   * - Interleaver rows (Nrow)
     - 12
     - 6
   * - Header symbols
     - 3
     - 6

The active-tone index *a* counts active tones in increasing k from 0. The data-tone index *d* counts data tones the same way. A pilot carries +1 for k > 0 and -1 for k < 0.

Every field is built of 160-sample slots, with a 32-sample cyclic prefix and a 128-sample body. The STF lasts 320 samples and is periodic with period 32, because its tones sit only on multiples of 4. The LTF is two ordinary slots in which every active tone carries +1 or -1. The header follows, and then the payload. Counting from the first LTF slot as slot 0, slot 2 is the first header symbol.

The STF carries (±1 ± j)/√2 on the tones k = -52 to 52 in steps of 4, without 0, and option 2 uses those with \|k\| ≤ 24. Counting these tones in increasing k from i = 0, the signs of I and Q of tone i are characters 2i and 2i + 1 of ``-+-+-+--+++++++-++------+++--+-+-+----+---+++++--+-+``, with the same numbering for both options. Any sequence on tones that are multiples of 4 serves, because the receiver uses only the 32-sample period of the signs.

In the LTF, active tone a carries +1 where bit a of the scrambler's output from seed 1FF is 1 (the feedback bits of the payload scrambler below, the first for a = 0), and -1 where it is 0. a counts the option's own active tones, pilots included.

.. list-table::
   :header-rows: 1

   * - MCS
     - Modulation
     - Rate
     - Repetition R
     - Ncbps opt. 1
     - Ndbps opt. 1
     - Ncbps opt. 2
     - Ndbps opt. 2
   * - 0
     - BPSK
     - 1/2
     - 4
     - 24
     - 12
     - 12
     - 6
   * - 1
     - BPSK
     - 1/2
     - 2
     - 48
     - 24
     - 24
     - 12
   * - 2
     - QPSK
     - 1/2
     - 2
     - 96
     - 48
     - 48
     - 24
   * - 3
     - QPSK
     - 1/2
     - 1
     - 192
     - 96
     - 96
     - 48
   * - 4
     - QPSK
     - 3/4
     - 1
     - 192
     - 144
     - 96
     - 72
   * - 5
     - 16-QAM
     - 1/2
     - 1
     - 384
     - 192
     - 192
     - 96
   * - 6
     - 16-QAM
     - 3/4
     - 1
     - 384
     - 288
     - 192
     - 144

Ndbps is the number of decoded bits and of trellis steps per symbol. Ncbps is the number of coded bits per symbol before repetition.

Header
~~~~~~

The header has 36 bits, is sent at MCS0 and is not scrambled. In transmit order it holds the MCS (5 bits, least significant first), one reserved bit, the PSDU length in bytes (11 bits, least significant first, 1 to 2047), one reserved bit, the scrambler seed index (2 bits, least significant first), two reserved bits, the header check sequence (8 bits) and six tail bits of 0. The check sequence is a CRC-8 with polynomial x^8 + x^2 + x + 1 and a zero start over the first 22 bits, sent with the x^7 coefficient first. A header whose MCS is above 6 or whose length is 0 fails its check, as a bad check sequence does. Reserved bits are ignored.

Payload
~~~~~~~

The PSDU is sent byte by byte, least significant bit first. The encoder input is the scrambled PSDU, six tail bits of 0, and scrambled pad bits up to Nsym × Ndbps, where Nsym = ceil((8 × length + 6) / Ndbps). The scrambler is a PN9 register with polynomial x^9 + x^5 + 1. Per bit the feedback is r[8] xor r[4], the register shifts left taking the feedback into r[0], and the data bit is XORed with the feedback. The seed index selects 1FF, 1A5, 0E7 or 15B (hex) as the start value.

Coding and mapping
~~~~~~~~~~~~~~~~~~

The convolutional code has K = 7 with generators 133 and 171 (octal), so A = b[n] ⊕ b[n-2] ⊕ b[n-3] ⊕ b[n-5] ⊕ b[n-6] and B = b[n] ⊕ b[n-1] ⊕ b[n-2] ⊕ b[n-3] ⊕ b[n-6]. Rate 3/4 keeps A0, B0, A1 and B2 of every three steps. The code runs on across the symbols of the header, from state 0 to state 0, and separately across the symbols of the payload, from state 0.

Coded bit k of a symbol goes to interleaved position j. With i = (Ncbps / Nrow)(k mod Nrow) + floor(k / Nrow), j = i except for 16-QAM, where j = 2 floor(i/2) + (i + Ncbps - floor(Nrow i / Ncbps)) mod 2. Position j is bit j mod Nbpsc of effective tone floor(j / Nbpsc). Effective tone t is sent on the data tones t + m Ndt / R for m = 0 to R - 1.

BPSK maps bit 0 to -1 and bit 1 to +1. QPSK maps b0 to I and b1 to Q in the same way, scaled by 1/√2. 16-QAM maps b0 b1 to I and b2 b3 to Q with the Gray code 00, 01, 11, 10 for -3, -1, +1, +3, scaled by 1/√10. LTF tones and data points have the same mean power.

Carrier frequency offset is not estimated or corrected. The pilots are used only in reconstruction.

Datapath
--------

Front end
~~~~~~~~~

The front end handles one sample every 25 core cycles and keeps the state of each channel in its own registers.

Timing uses the signs of the raw samples. With s[n] = sign(I) + j sign(Q), where sign(0) is +1, the correlator forms a[n] = Re(s[n] s*[n-32]) and the sum C[n] of a over the last 32 samples, from -64 to 64. A channel is armed after 64 consecutive samples with C at or above ``STF_THR``. The first sample n\ :sub:`e` at which C falls below the threshold ends the STF. In a clean signal C falls by 2 per sample after the STF, so it crosses the default threshold of 40 twelve samples in, and the first LTF sample is taken as t\ :sub:`0` = n\ :sub:`e` - 12.

Slot i covers samples t\ :sub:`0` + 160 i to t\ :sub:`0` + 160 i + 159. The FFT window is samples t\ :sub:`0` + 160 i + 24 to t\ :sub:`0` + 160 i + 151. This leaves 8 samples of backoff into the cyclic prefix, so a timing error of up to 8 samples late or 24 samples early only rotates the phase of each tone, and the rotation is the same in the LTF and the data. The window is written to half (i mod 2) of the channel's sample memory, and its last sample reports the slot to the pass scheduler.

The power estimate P starts from 0 at each STF search start and follows the magnitude m = \|I\| + \|Q\| with a time constant of 64 samples: P ← P + ((16 m - P) >> 6), in units of m / 16. A sample is an impulse when ``BLANK_THR`` is not 0, at least 64 samples have been seen since the search started, and 4 m > L, where L = ``BLANK_THR`` × max(P >> 4, 1). The threshold is therefore in quarters of the mean magnitude, and the floor of 1 keeps it above 0 after a quiet input. A blanked sample is stored as zero with its flag set. Each channel counts its consecutive blanked samples up to 7; the count starts from 0 at each STF search start and returns to 0 at every sample that is not blanked. A blanked sample leaves P unchanged, unless the seven samples before it on its channel were blanked too, and then it takes the ordinary update. A blanked sample therefore raises P only as the eighth or a later sample of a run of blanked samples: an impulse of up to seven samples leaves P and the threshold as they were, and a lasting rise in level, such as a frame far above the idle noise, enters P from its eighth sample on. Frames are received at a ``BLANK_THR`` of 10 or more. In the model, a strong frame after idle noise was lost once in 60 at 9 and every time at 8, 51 of 72 frames at a steady level were lost at 8, and every frame at 7 and below (*Run 30: blanked-sample streak*). Below 10 the signal's own peaks are blanked, and in the one frame traced they kept P below the signal's mean magnitude, so the threshold fell with it.

Passes
~~~~~~

A job is one pass over one symbol of one channel. The LTF slots take one pass each and produce the channel estimate. Header and payload symbols take three passes.

#. The FFT engine reads the 128 samples of the symbol, one every two cycles, and transforms them. The equalizer reads H for each active tone and writes the tone's soft values to the channel memory.
#. The decoder engine reads the soft values in decoder order, combines repetitions, depunctures, decodes and traces back. In pass 3 it first replays the last steps of the previous symbol (see Release of decoded bits below).
#. After passes 1 and 2 the decoded bits are re-encoded, punctured, interleaved and mapped. Each point is multiplied by H, the inverse FFT rebuilds the time-domain symbol, and the rebuilt samples replace the blanked ones in the sample memory. The next pass then starts at step 1.
#. After pass 3 the path metrics are saved. The bits that pass 3 releases go to the header check in the last header symbol, and are otherwise sent in the symbol's data packet, descrambled.

The FFT engine and the decoder engine each take ready jobs in the order in which they became ready. A channel has one symbol in flight. Its next symbol waits until the previous one has finished its third pass and the previous data packet has been read out of the channel memory. The packet is read out during a host reset as well.

When no frame follows, the FFT engine pushes zero samples, so the last frame of a period leaves the pipeline.

Numeric formats
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - Stored sample
     - I and Q as 15-bit two's complement, the 12-bit input sign-extended.
   * - FFT input, delay lines
     - 16 bits per component. One bit is rounded off (half up) after each of the first two stages.
   * - FFT twiddles
     - 16-bit, 14 fractional bits. Products are rounded half up.
   * - FFT output
     - 20 bits per component. Y = DFT(x) / 4.
   * - Channel estimate H
     - 16 bits per component. H = sat16((Y\ :sub:`1` L + Y\ :sub:`2` L) >> 1) from the two LTF symbols, where L is the LTF value of the tone.
   * - Equalized value
     - Z = Y conj(H) and E = \|H\|\ :sup:`2`, in full precision.
   * - Soft value
     - 5-bit two's complement from -15 to +15. Positive favours bit 1, and 0 is an erasure.
   * - Path metric
     - 10-bit modulo, compared by the sign of the 10-bit difference.

Soft values are formed with s = ``SOFT_SHIFT``. BPSK and QPSK take sat(Z\ :sub:`I` >> s) and sat(Z\ :sub:`Q` >> s). 16-QAM adds the inner bits sat(((81 E) >> 7 - \|Z\ :sub:`I`\|) >> s) and the same on Q, where 81/128 approximates the decision threshold 2/√10. Scaling by \|H\|\ :sup:`2` instead of dividing by it weights each tone by its reliability, which is what the decoder needs.

Repetitions are summed, shifted right by log2 R and saturated. Punctured positions enter the decoder as 0.

The branch cost of a coded bit with soft value s is 15 - s for bit 1 and 15 + s for bit 0, so a branch metric lies between 0 and 60. The add-compare-select keeps the smaller sum, and a tie goes to the predecessor with the lower state number. With 5-bit soft values the largest spread of the 64 path metrics for K = 7 is 6 × 60 = 360, which is below 512, so 10-bit modulo metrics compare correctly without normalization.

A zero start gives state 0 the metric 0 and every other state 64. The first header symbol and the first payload symbol start from zero. Passes 1 and 2 of every other symbol start from the end metrics saved after the previous symbol's third pass. Pass 3 starts as the release rule below gives. Traceback starts from state 0 after the last tail step in the last header symbol and in the last payload symbol, and from the state with the smallest metric elsewhere. A state holds the last six decided bits, the newest in bit 0. Among states that tie for the smallest end metric, the traceback starts from the lowest.

For reconstruction, each point is scaled to 256 for BPSK and pilots, 181 per axis for QPSK, and 81 or 243 per axis for 16-QAM. The remapper forms X = (H c) >> 8 for every active tone and 0 elsewhere. The inverse FFT output is shifted back by x = sat15((v + 4) >> 3), because the forward and the inverse transform each divide by 4 and the inverse DFT lacks the factor 1/128.

The re-encoder starts each symbol from the state at which the previous symbol's third pass started its traceback, or from state 0 at the first header and the first payload symbol. That state holds the last six bits of the previous symbol as that pass decided them, before their release.

Release of decoded bits
~~~~~~~~~~~~~~~~~~~~~~~

A decoded bit is released to the host, or to the header check, only after at least W later trellis steps have been decided in pass 3. W is 36 at rate 1/2 and 54 at rate 3/4. The one exception is the end of a trellis, at the last header symbol and at the last payload symbol, where the tail has returned the trellis to state 0 and every remaining bit is released.

Pass 3 meets the rule by replaying the last W steps of the previous symbol ahead of its own. Let n count the symbols of a trellis from 0, separately for the header and the payload, and let D be the steps per symbol (Ndbps). The pass 3 job of symbol n has L = H + D steps, the H = min(W, nD) replayed steps followed by the symbol's own D steps. The replay starts from a snapshot of the path metrics and takes the soft values that the previous symbol's pass 3 fed to the decoder, both kept in the channel memory. It therefore repeats that pass's decisions and end metrics exactly, and the traceback of symbol n runs on through the replayed steps into the previous symbol. Passes 1 and 2 are not changed. They decode the D steps alone, from the saved end metrics, because their bits only feed the reconstruction.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pass 3 of symbol n
     - Rule
   * - Start metrics
     - Zero start when nD ≤ W, otherwise the snapshot in words 222 to 243
   * - Replayed soft values
     - The soft values of the H replayed steps, from words 244 to 255
   * - Metric snapshot
     - The path metrics before job step L − W, that is after the first L − W steps, written to words 222 to 243 when L > W
   * - Soft history
     - The kept soft values of the last min(W, L) job steps, written to words 244 to 255
   * - End metrics
     - The path metrics after the last step, written to words 200 to 221 for passes 1 and 2 of the next symbol
   * - Traceback
     - All L steps, from the state with the smallest end metric, or from state 0 after the last tail step
   * - Released bits
     - Job steps 0 to L − W − 1, none when L ≤ W. In the last symbol of a trellis, every bit not yet released.

The snapshot is taken W steps before the end of the job, which is exactly where the next symbol's replay begins. When H = W, that is before job step D, so the snapshot falls inside the replay whenever D < W.

In the steady state (D ≥ W and n ≥ 1), pass 3 releases D bits, the last W bits of the previous symbol and the first D − W of its own. In general symbol n releases the trellis steps from max(0, nD − W) to (n + 1)D − W − 1. The rule never releases a pad or tail bit before the last symbol, because (n + 1)D − W < 8 × length for every earlier symbol.

Short symbols
^^^^^^^^^^^^^

At rate 1/2 with D below 36 (D = 6, 12 or 24), the window spans several symbols. The history then holds the last min(36, nD) steps of the trellis, and the snapshot is the zero start until nD exceeds 36. At option 2 MCS0 (D = 6), payload symbols 0 to 5 release no bit and start from zero with H = 0, 6, ... 30. Symbol 6 starts from zero with H = 36 and releases steps 0 to 5. From symbol 7 on each symbol starts from the snapshot taken before trellis step 6(n − 6) and releases the six bits of symbol n − 6.

Each header symbol is a short symbol at rate 1/2, and the 36 header bits are one trellis. The earlier header symbols release nothing. The pass 3 job of the last header symbol replays the whole header before it from the zero start (H = 24 at option 1, 30 at option 2), so it decodes all 36 steps, traces back from state 0 and releases the 36 bits to the header check at once.

Last payload symbol
^^^^^^^^^^^^^^^^^^^

The tail of the payload ends at trellis step 8 × length + 5, and since Nsym = ceil((8 × length + 6) / Ndbps), this step is always in the last symbol. The last pass 3 job still decodes every step of the symbol. Its traceback starts from state 0 at the last tail step and skips the pad steps after it. It releases every PSDU bit from trellis step max(0, (Nsym − 1)D − W) to 8 × length − 1, and the six tail bits are dropped. That is at most W + D − 6 bits (336 at option 1 MCS6). When the tail straddles the symbol boundary, the last PSDU bits lie in the previous symbol and are among those released here. Every payload symbol sends one data packet, and a symbol with (n + 1)D ≤ W sends an empty one. A frame that ends before its window has filled, such as three symbols at option 2 MCS0, therefore sends its whole PSDU in the last packet.

Memory order in pass 3
^^^^^^^^^^^^^^^^^^^^^^

The accesses of one pass 3 job to its channel memory come in the order below. The channel's equalizer, remapper and re-encoder are idle during pass 3, because a channel has one symbol in flight, so the port is shared only by the deinterleaver, the packet unit and the decoder, in that order of priority.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 52

   * - Order
     - Words
     - Client
     - Access
   * - 1
     - 222 to 243
     - Decoder
     - 22 reads of the snapshot into the third metric bank while the previous job decodes, as for every start
   * - 2
     - 244 to 255, then 104 to 199
     - Deinterleaver
     - Reads of the history (up to 12) and of the tones. The replayed pairs reach the decoder first.
   * - 3
     - 244 to 255
     - Deinterleaver
     - Up to 12 writes of the new history, one per six kept values, from job step L − min(W, L) on
   * - 4
     - 222 to 243
     - Decoder
     - 22 writes of the snapshot captured in the third metric bank before job step L − W. The bank takes the next job's start metrics only after the last of them.
   * - 5
     - 200 to 221
     - Decoder
     - 22 writes of the end metrics after the last step
   * - 6
     - 104 to 114
     - Packet unit
     - Up to 11 writes of released bits during the traceback, highest word first, then the same words read as the packet is sent

Each history word is read before it is rewritten. At rate 3/4, and whenever D ≥ W, the new history starts after the replay, so after every history read. At rate 1/2 with a short symbol, new word k holds the steps that old word k + j held, with j = (L − min(W, L)) / 3, and it is written only after those steps have been decoded, so after old word k was read. The snapshot words are read before the job starts. The tone words are dead once the deinterleaver has read them, so the packet may overwrite them, and the next symbol's equalizer writes them again only after the packet has been read out.

The snapshot needs the third metric bank, which can still hold the end metrics of the job before for their best-state search (about 34 cycles) and their 22 writes to words 200 to 221, both from the end of that job. The decoder then holds the job at its snapshot step, with the metrics of the first L − W steps in the add-compare-select array, until the bank is free. The hold is at most about 34 cycles, longer only while the end-metric writes wait for the port. It occurs only when the snapshot step comes within that time of the job's start, which needs D below 36: D = 6 at ``ACS_UNITS`` 16, D = 6 or 12 at 32, and D = 6, 12 or 24 at 64. While a running job still owes its snapshot, the bank takes no start metrics for the next job, and the job cannot end before its snapshot has been written.

Resets, BIST and frame ends
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every piece of kept state is per channel and per trellis, and H, the start and the release count follow from the symbol index alone. Stale words are therefore never read. The first symbol of each trellis has H = 0 and a zero start, so a header or a payload never reads the history of an earlier frame, of the header before it, or of a frame cut short.

A core reset in mid-frame clears the decoder and the frame state, and the frame is lost without a packet, as before. The held bits are lost with it. The BIST after the reset overwrites every channel-memory word, and the next frame starts from zero.

A host reset does not stop decoding. While the host side is in reset, the packet unit reads every data packet out of the channel memory and descrambles it as usual, and the transmit crossing takes it and drops it whole. Each channel can therefore start its next symbol, and its scrambler stays in step for the packets after the reset. The packets of that time are lost, like a packet that a host reset cuts.

A BIST start packet in mid-frame waits until the engines are idle, which includes the snapshot, history and end-metric writes of a pass 3 in flight, and then closes the frame with a frame aborted packet. The bits released before that were sent in the frame's data packets. The bits still held, at most W (or the whole frame so far at short symbols), are never sent. A channel that is disabled drops its held bits with its frame, without a packet. A header that fails its check holds no bits, because all 36 are released together.

Known limitations
~~~~~~~~~~~~~~~~~

These were found with the reference model and are not fixed in this version.

- At the reset ``BLANK_THR`` the threshold is about six times the mean magnitude, which is above the largest magnitude of 4,096 once a signal exceeds about 430 LSB rms per component. Impulses in such a frame are seldom blanked: of the model's impulses of 10 to 30 dB above the signal, half of the impulse samples are blanked at 350 LSB rms, a third at 400, a seventh at 430 and almost none from 500 (*Run 30: blanked-sample streak*). A lower ``BLANK_THR`` serves strong signals.
- The sign correlator ends the STF early when an impulse falls in the STF, on about 2 % of option 1 frames in the model, more with multipath.
- A per-sample detector capped at a few times the mean magnitude cannot tell impulses of 10 to 13 dB from OFDM peaks. Impulses in the LTF slots are blanked but never rebuilt, so the channel estimate degrades when one lands there.
- One ``SOFT_SHIFT`` serves every modulation, so BPSK and QPSK soft values saturate much more often than 16-QAM ones.
- Remapped points saturate to 16 bits per component when \|H\| approaches full scale.
- Rounding half up in the first two FFT stages biases the bins next to DC by up to about 20 LSB.
- Carrier frequency offset is not corrected, and the STF, LTF and pilot sequences are this design's own.

Memories
--------

All twelve memories are kit macros behind wrappers. Every read is registered next to the macro with no logic in between, because clock to data out is 5.13 to 5.40 ns at the slow corner (5.60 ns on the two-port macro once derated) out of a 7.518 ns period. A read requested in cycle 0 is in the wrapper's register in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Instance
     - Macro
     - Use
   * - ``u_smp_mem0`` to ``3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Two symbols of 128 samples of one channel
   * - ``u_chn_mem0`` to ``3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Channel estimate, soft values, saved path metrics and the replay state of one channel
   * - ``u_fft_dly0``, ``u_fft_dly1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - The 64-word and 32-word delay lines of the first two FFT stages
   * - ``u_surv0``, ``u_surv1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Survivor decisions of even and odd trellis steps

Sample memory words hold the blank flag in bit 31, I in bits 29 to 15 and Q in bits 14 to 0. The address is half × 128 + n. The front end writes one half while the passes read and rewrite the other.

.. list-table::
   :header-rows: 1

   * - Channel memory words
     - Content
   * - 0 to 103
     - H by active-tone index, I in bits 31 to 16 and Q in bits 15 to 0
   * - 104 to 199
     - Soft values by data-tone index (104 + d), bit b of the tone in bits 5b + 4 to 5b. After pass 3 has read them, words 104 to 114 hold the data packet, bit i of the released bits in bit i mod 32 of word 104 + floor(i / 32), before descrambling.
   * - 200 to 221
     - End metrics, states 3w, 3w + 1 and 3w + 2 in bits 9 to 0, 19 to 10 and 29 to 20 of word 200 + w
   * - 222 to 243
     - Metric snapshot for the replay, packed as words 200 to 221 (word 222 + w)
   * - 244 to 255
     - Soft history, kept soft value v of the window in bits 5(v mod 6) + 4 to 5(v mod 6) of word 244 + floor(v / 6)

Bits 31 and 30 of words 200 to 255 are 0, and word 221 and word 243 hold only state 63, in bits 9 to 0. The soft history holds only the kept soft values, after repetition combining, in coded order from the oldest step. At rate 1/2 that is A then B of every step. At rate 3/4 it is A0, B0, A1 and B2 of every three steps, and the window always starts a group of three, because D and W are multiples of 3. Either rate gives 72 values in W steps (36 × 2 and 54 × 4/3), so the history fills 12 words at six values a word. With the 22 words of the snapshot this is exactly the 34 words from 222 to 255. Depunctured values at rate 3/4 would need 108 values and 18 words, which do not fit. The replay restores the zero at each punctured position.

The survivor banks form a ring of 512 steps, even steps in ``u_surv0`` and odd steps in ``u_surv1``, one 64-bit word per step. The next job's writes climb from step s while the traceback falls from step s - 1, so they meet a bank for at most one cycle. The traceback has priority and one held word absorbs the clash. The next job's decisions never overtake a step that the traceback has yet to read.

The A_DLY and B_DLY inputs are tied to 1 and the bit masks to all ones.

Pass schedule and cycle budget
------------------------------

The worst load is option 1 at MCS6, with 288 trellis steps per symbol and channel, at rate 3/4 (W = 54). Three passes on four channels give 12 jobs per symbol period of 15,960 cycles. Passes 1 and 2 decode 288 steps and pass 3 decodes 342, so a period holds 8 × 288 + 4 × 342 = 3,672 trellis steps. No other MCS comes close, because the load per channel is 3D + W steps per symbol.

.. list-table::
   :header-rows: 1

   * - Step of one pass (option 1, MCS6)
     - Cycles
   * - Forward FFT, paced at one sample every 2 cycles, and drain at that pace
     - 256 + 274
   * - Start metrics (the snapshot in pass 3), 22 reads into the third metric bank while the previous job decodes
     - 0
   * - Decoding in passes 1 and 2, 288 steps at 64/N cycles
     - 1,152 (N = 16), 576 (N = 32), 288 (N = 64)
   * - Decoding in pass 3, 54 replayed and 288 own steps at 64/N cycles
     - 1,368 (N = 16), 684 (N = 32), 342 (N = 64)
   * - Soft history, 12 reads and 12 writes by the deinterleaver inside the pass 3 job
     - 0
   * - Snapshot save, 22 writes during the last 54 steps of pass 3
     - 0 (N = 16 and 32), up to about 10 (N = 64)
   * - Hold at the snapshot step until the third metric bank is free, only with D below 36 (see Memory order in pass 3)
     - 0 in this load, otherwise at most about 34
   * - Traceback in passes 1 and 2, one step per cycle, overlapping the next job's decoding
     - about 300
   * - Traceback in pass 3, 342 steps, with the released bits packed as they are found
     - about 380
   * - Re-encoding, remapping, inverse FFT (128 + 137) and write-back after passes 1 and 2
     - about 450
   * - End metric save after pass 3
     - 22

In pass 3 of a payload symbol the traceback hands each released bit to the packet unit as it is found, newest first, with its index. The packet unit fills the packet words from the highest down, and descrambles each data byte as it is sent. Passes 1 and 2 and the last header symbol keep the forward order through the traceback's reversal buffer. The packet's first byte can therefore leave as soon as the traceback ends, instead of after a second pass over the 288 bits.

The decoder is the busiest engine. Decoding takes 8 × 1,152 + 4 × 1,368 = 14,688 cycles per symbol period at N = 16, 7,344 at N = 32 and 3,672 at N = 64. In the bench's workload run at N = 16 on the sources of ``eab53d4`` (before the replay), the first job of a period started 568 cycles after channel 0's symbol ended, the jobs then followed each other one cycle apart, and the pins showed the first byte of channel 3's packet about 100 cycles after it left the core. With the replay the last third pass therefore ends about 568 + 14,688 + 12 = 15,268 cycles after channel 0's symbol, or 15,193 after channel 3's. Its traceback and packing add about 390 and the crossing about 100, so ``symbol_cycles`` is about 15,690 at N = 16, 210 cycles inside the bound. Without packing in traceback order the reversal buffer would add about 290 cycles, for about 15,980, which is over the bound. The bench's workload run on the RTL with the replay (``make acs`` on the sources of ``6019131``) measures 15,686 at N = 16, 214 cycles inside the bound. At N = 64 the serial chain of one channel's three passes sets the time, as before, and the survivor ring adds a wait.

A pass 3 job of 342 steps still fits the ring of 512 survivor words with the job behind it, but that job can write only 170 steps before it reaches the oldest step that the traceback has yet to read. The traceback of the 342 steps ends about 380 cycles after the pass 3 job. At N = 16 the 170 steps take 680 cycles, so nothing waits. At N = 32 they take 340 cycles, so every job right behind a pass 3 job waits about 40 cycles, and a period holds four such waits beside the decoder's 7,344 cycles of work. At N = 64 they take 170 cycles and the wait is about 210 cycles, longer than the idle gap that follows channel 0's pass 3 job in the workload, so the wait reaches ``symbol_cycles``. On the sources of ``6019131`` the workload measures 7,923 at N = 64 (``make acs``, against 7,971 before the replay) and 9,418 at N = 32 in a workload run, the same figure as ``eab53d4`` gave on its own stream.

The bound on ``symbol_cycles`` is 15,900 cycles, measured by the bench over every payload symbol of every channel in the sustained run, with the four channels' symbols ending 25 cycles apart as the rotation delivers them. The bench measures at the pins, from the falling sample-clock edge that completes a symbol's window to the first byte of its data packet, so the figure includes the clock-domain crossing and output queueing. ``ACS_UNITS`` is 32 by plan and may be set from 16 to 64.

The add-compare-select closes in one cycle, from the path-metric register through add, compare and select back to a register, through the butterfly wiring. With N below 64 the new path metrics go to a second bank of 64, so no old metric is overwritten before it is read.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk_i``
     - 7.518 ns (40 ns in scan shift)
     - Everything but the two below
   * - ``smp_clk``
     - ``smp_clk_i``
     - 187.5 ns
     - Sample capture, both edges
   * - ``host_clk``
     - ``host_clk_i``
     - 40 ns
     - Host link registers and outputs

The three clocks are asynchronous to one another. There are no generated clocks. In test mode ``clk_mux_test`` replaces ``smp_clk`` and ``host_clk`` by the clock on ``core_clk_i``.

Each reset asserts asynchronously and releases synchronously through ``rst_sync`` in its own domain. ``core_rst_n_i`` also resets the sample capture through a synchronizer on ``smp_clk``. In test mode ``rst_sync`` passes the pad reset straight through, so shifting never resets a domain.

Each reset is also synchronized into the other domain, in both edges, and used there synchronously to block FIFO access and clear that side's pointers. The pointer synchronizers have one more stage than the reset indicator, so the block always arrives first. The effect of each reset on the other domain is given in the interface document (*Interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Sample handover, ``smp_clk`` to ``core_clk``
     - Holding register qualified by a toggle with a two-flop synchronizer. The data is stable for 187.5 ns, against a synchronizer latency below 23 ns.
   * - Configuration packets, ``host_clk`` to ``core_clk``
     - Asynchronous FIFO of whole checked packets, Gray pointers in flip-flops.
   * - Outgoing packets, ``core_clk`` to ``host_clk``
     - Asynchronous byte FIFO with a start flag, Gray pointers in flip-flops.
   * - BIST done and pass, ``core_clk`` to ``host_clk``
     - Held flags behind one toggle synchronizer.
   * - Resets across domains
     - Two-flop synchronizers of each reset into the other domain.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocking
   * - ``func``
     - ``test_mode_i`` = 0
     - All three clocks
   * - ``shift``
     - ``test_mode_i`` = 1. ``scan_en_i`` is left free with its input delay, so shift and capture paths are both timed.
     - ``core_clk`` at 25 MHz on ``core_clk_i`` drives every register
   * - ``mbist``
     - ``test_mode_i`` = 0
     - As ``func``

Every register is a scan flip-flop, and the clock gates (``sg13g2_slgcp_1`` behind ``clk_gate``) open in test mode. Eight chains, balanced to one flip-flop, enter on ``host_rx_data_i[7:0]`` and leave on ``host_tx_data_o[7:0]``. The Q capture registers of the sample interface take the falling edge of ``smp_clk`` through an inverted copy of the clock, which the test clock mux replaces by ``core_clk`` in test mode. Every register therefore shifts on the rising edge of ``core_clk``, and the chains need no lockup latch. No chain ends on the first stage of a synchronizer.

The memory BIST runs at 133 MHz after each release of ``core_rst_n_i`` and on a BIST start packet. Its behaviour at the pins is given in the interface document (*Interface*, section Memory BIST). It tests the macros in four groups of three, so that its power stays below that of the sustained decoding run, which is the grid's design load. While it runs, the functional ports of every macro are idle, and their enables are held low for a cycle before and after each BIST_EN edge, as the macro datasheets require.

Floorplan
---------

The chip is implemented flat as one level, ``ofdmrx_chip``, because 32,000 instances and twelve macros fit one flow run, and because the IR limit then applies once, from the real pads, with no share-out between levels. Sign-off timing is therefore already flat.

The core is square at 52 % utilization, where utilization is standard-cell area (no fill or decap) plus macro area, over the whole core including the keep-out. The macros take 0.775 mm\ :sup:`2` (eight 416.6 × 118.8 um, two 702.8 × 137.0 um and two 784.5 × 118.8 um).

The plan estimated about 32,000 placed instances at about 20 um\ :sup:`2` each, which would have given a 1.65 mm core. The design as built is larger, because the FFT's split twiddle multipliers, the equalizer's multipliers and the decoder's metric banks are larger than that estimate allowed. No function was dropped, and ``ACS_UNITS`` is 16, the accepted value nearest the estimate. The outline was sized from the first placements at 2084 um and is now fixed (see RTL freeze below).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``57f2ea2``. Placed with scan and the placement repair, the frozen design has 91,777 instances (14,845 of them buffers) and 1.493 mm\ :sup:`2` of cells. With the macros this is (1.493 + 0.775) / 4.338 = 52.3 % of a 2084 um core, within the floorplan check's band of 52 ± 2 %, so the outline is kept and fixed in the flow (``CORE_SIDE``).

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Core side
     - 2084 um (4.34 mm\ :sup:`2`)
   * - Die side
     - 2844 um, the core plus 380 um of pad ring, seal ring and bond pads on each side
   * - Die area
     - 8.09 mm\ :sup:`2`

From the freeze on, CI runs the coverage check with the bench, and an RTL change needs a reason from a report, a review row or a failing test. The changes since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - ``e6d0b72``
     - ``mbist_ctrl`` holds the BIST write data in one register per group and one per port B of the two-port macros, each loaded only by a write of its own group and port. Before, one register drove the data pins of all twelve macros and changed in nearly every march cycle. The BIST's accesses, signatures, pass flags and length are unchanged.
     - The sign-off power report of the second full pass put the power-on BIST at 39.93 mW against 36.51 mW for the sustained workload, which misses review row DR-12. Its macro data pins took 5.56 mW of that. The change lowers the BIST by 6.0 mW at placement (run record *Run 11: BIST power*).
   * - ``35b082b``
     - ``fft_cmul`` multiplies the low byte of each twiddle part by its two nibbles: the first register stage holds the high-byte product and the two nibble products of each of the four products, and the second sums them with the rounding constant. The outputs are the same bit for bit and the FFT's latency is unchanged.
     - The sign-off timing report of run 18 put the worst setup path at slow (-0.902 ns) from ``u_twiddle1`` into the low-byte products of ``u_multiply1``, about 30 cell levels and 7.2 ns of logic. At placement the change takes the worst setup path from -0.369 to -0.087 ns and the utilization from 53.40 to 53.79 % (run record *Run 20: FFT multiplier trials at placement*).
   * - ``ccff198``, ``101a70b``, ``cbd159b``, ``b57ed8d``
     - ``fe_blank`` takes the threshold from a mean level of at least 1, and a blanked sample leaves the power estimate unchanged unless the seven samples before it on its channel were blanked too; then it takes the ordinary update. ``fe_timing`` keeps each channel's count of consecutive blanked samples. Before, every blanked sample left P unchanged. Nothing else in the front end changes.
     - A frame about 33 dB or more above the idle noise at the reset ``BLANK_THR`` was blanked whole and ended in a header error packet, and so was a frame after idle noise of about 2 LSB rms per component, where P fell below 16 and the threshold to 0. The bench's ``strong_frames`` run fails on the frozen front end. The bench's ``steady_impulses`` run fails on the front end of ``cbd159b``, in which every blanked sample moved P toward the threshold, so that impulses raised it and later impulses passed.

The release of decoded bits changed the RTL after the freeze, with design review row DR-14 and the rows of its review, DR-19 to DR-22, as its reason. It adds the pass 3 replay to ``pass_sched``, ``deint``, ``vit_dec``, ``vit_traceback`` and ``dp_packet``, the drop of data packets in a host reset to ``host_tx``, and takes the last symbol's header bits in ``hdr_parse``. The flow's synthesis of the sources of ``6019131`` has 76,989 logic cells, buffers and ties aside, and 12,263 registers, against 75,792 and 12,005 for the frozen RTL in the second full pass, so it adds 1.6 % of logic cells and 44,244 um\ :sup:`2` (2.3 %) of standard-cell area before placement. Scaled alike, the placed cells of the freeze would come to about 1.528 mm\ :sup:`2` and the utilization to about 53.1 %, inside the band of 52 ± 2 %, so the outline is kept. These are estimates until the next placement.

The keep-out is a square at the northeast corner of the core, a quarter of the core width on a side. It is reserved for the process monitor and trim fuses that the product line places on every die, and takes no cells, no macros and no wiring below TopMetal1.

The pads sit on the sides of the signals they carry: the sample bus on the west, host receive on the south, host transmit on the east, and clocks, resets and test pins on the north. The core supply enters through five VDD and five VSS pads, in pairs at mid-west, mid-north, mid-east and twice on the south.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pad order
   * - West, south to north
     - iovdd_w0, iovss_w0, smp_data_i[0] to [5], vdd_w0, vss_w0, smp_data_i[6] to [11], smp_sync_i, smp_clk_i, iovss_w1, iovdd_w1
   * - South, west to east
     - host_rx_valid_i, host_rx_data_i[0] to [2], vdd_s0, vss_s0, host_rx_data_i[3] to [5], iovdd_s0, iovss_s0, host_rx_data_i[6], [7], vdd_s1, vss_s1, host_rx_ready_o
   * - East, south to north
     - iovdd_e0, iovss_e0, host_tx_data_o[0] to [3], vdd_e0, vss_e0, host_tx_data_o[4] to [7], host_tx_sop_o, host_tx_valid_o
   * - North, west to east
     - test_mode_i, scan_en_i, core_rst_n_i, host_rst_n_i, core_clk_i, vdd_n0, vss_n0, host_clk_i, iovdd_n0, iovss_n0, mbist_done_o, mbist_pass_o

Macro placement follows the data flow. No edge of the core takes four 417 um macros, so the sample memories are split two and two, along the west edge (rotated, pins east) and the south edge (pins north), next to the front end and the FFT. The channel memories sit two on the north edge west of the keep-out (pins south) and two on the east edge south of it (rotated, pins west). The two FFT delay lines face each other across the FFT datapath in the southwest interior, and the two survivor banks face each other across the add-compare-select array toward the northeast interior, near the host transmit pads. The logic bands in front of the macros are 200 um deep, but the decoder's logic (about 0.32 mm\ :sup:`2`, half its registers and half the unnamed logic that synthesis flattens among them) needs about 600 um of the survivor banks' 785 um width at the placement density, so that band is 600 um. With 200 um the placer put the traceback and the survivor writers behind ``u_surv0``, and their nets ran round the bank's end (*Run 10: placed against routed parasitics*, *Run 14: third pass to global routing*). Every macro's pin edge faces open logic, with halos of at least 40 um.

Signals route on Metal1 to Metal5, with the router starting at Metal2. TopMetal1 and TopMetal2 carry power.

Power grid
----------

The core grid has a ring on TopMetal1 and TopMetal2 around the core, a mesh of TopMetal1 and TopMetal2 straps over the whole core and over the keep-out, Metal1 rails on the row boundaries, and via stacks from each rail up to the TopMetal1 straps of its net. Each of the five VDD and five VSS pads joins its own ring by straps from the pad's core-side pin. The macros get straps of their own over their Metal4 supply pins. Over logic, Metal5 carries signals and takes no straps. Inside the core no signal uses TopMetal1 or TopMetal2, so the mesh takes no routing resource.

The peak load is the bench's sustained workload run. The requirement allows 2 % of 1.2 V per rail at 1.25 times that power. Static drop scales with current, so the limit at the workload's own power is 2 % / 1.25 = 1.6 %, or 19.2 mV per rail, which is the specification's ``ir_drop_pct``. The chip is one level, so the whole 2 % belongs to this grid. Every strap and via must also stay under 70 % of the DCCURRENTDENSITY of the technology LEF at 1.25 times the workload's power: Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, Via1 to Via4 0.4 mA per cut, TopVia1 1.4 mA per cut, TopVia2 10 mA per cut, TopMetal1 15 mA/um and TopMetal2 16 mA/um. The project's current-density script applies that limit to the sign-off tool's currents of every segment and via.

Derivation from the load
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the release run, a clean checkout of the release commit ``92dbd0f`` taken to the stream and signed off: the grid as its final database holds it, and the currents and drops of its sign-off run, as the hand-off reports give them (*Run 15: release run*). The sign-off's IR analysis loads the core rails with 37.07 mW, the workload's 37.28 mW less the pads' own 0.21 mW. At 1.25 times that, each rail carries 1.25 × 37.07 mW / 1.2 V = 38.6 mA.

Five pads share each rail's current, 7.7 mA on average at 1.25 times the load. The three mid-side pads carry most of it, and the two south pairs, which share their side, carry less.

.. list-table::
   :header-rows: 1

   * - Pad pair at 1.25 times the workload
     - West
     - North
     - East
     - South, west
     - South, east
   * - VDD pad (mA)
     - 11.2
     - 10.2
     - 10.6
     - 3.1
     - 3.5
   * - VSS pad (mA)
     - 9.6
     - 9.4
     - 9.1
     - 6.0
     - 4.5

The grid is sized from these currents as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Element
     - As built
     - Sized by
   * - Core ring
     - TopMetal1 on the west and east sides, TopMetal2 on the south and north sides, 20 um wide, 5 um apart and 5 um outside the core, with 100-cut TopVia2 arrays at the corners.
     - Current density alone asks for 11.2 mA / (0.7 × 15 mA/um) = 1.1 um. The width is set by resistance instead. 20 um of TopMetal1 has 1.05 mΩ per um (TopMetal2 0.73). If half of the west pad's 11.2 mA ran along the whole 1040 um half side, taken off evenly by the straps on the way, it would drop 3.1 mV, an eighth of the 24 mV allowed. A 5 um ring would take 12 mV.
   * - Mesh
     - TopMetal1 vertical and TopMetal2 horizontal straps, 8 um wide at a pitch of 60 um per rail, VDD and VSS 30 um apart, over the core and the keep-out. 34 (VDD) and 35 (VSS) TopMetal2 straps, and 1117 (VDD) and 1169 (VSS) 16-cut TopVia2 arrays where they cross.
     - The mesh is a sheet of 0.109 Ω/sq in x and 0.158 Ω/sq in y per rail. A uniformly loaded square sheet fed at its edges drops 0.074 × R\ :sub:`sheet` × I at its centre, 0.074 × 0.13 Ω/sq × 38.6 mA = 0.37 mV. The pitch also sets the distance from any point of a Metal1 rail to its next via stack, 30 um at most.
   * - Metal1 rails
     - 0.44 um on every row boundary, 7.56 um apart per rail, ending on the TopMetal1 ring.
     - The cells' own rails. Between two stacks a rail carries the cells of at most 30 um of row on each side, and it is the layer nearest its limit (below).
   * - Via stacks, Metal1 to TopMetal1
     - One wherever a rail crosses a TopMetal1 strap of its net: 19 cuts on each of Via1 to Via4 and 9 on TopVia1. 6231 on VDD and 6071 on VSS, and 220 more per rail of 49 cuts where the rails meet the ring.
     - 38.6 mA over about 6,200 stacks is 6.2 uA per stack, 0.3 uA per Via1 cut against 0.28 mA allowed. The cut counts follow from the strap and rail widths, not from the current.
   * - Straps over the macros
     - Upright macros: Metal5, 3 um wide at a pitch of 20 um per rail (50 per rail), with 36 to 54-cut Via4 arrays onto the Metal4 pins and 8 and 27-cut TopVia1 arrays up to the mesh. Turned macros, whose Metal4 pins run in Metal5's direction: TopMetal1, 4 um wide at a pitch of 20 um per rail (24 per rail), dropped onto the Metal4 pins.
     - Every Metal4 supply pin is crossed at least once every 20 um, so a macro's current (0.7 mW in all at the workload, 9.1 mW during the BIST) never runs far on its own pins.

Result and margins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at the workload
     - At 1.25 times
     - Margin to 2 %
     - Worst point
   * - VDD
     - 1.640 mV (0.137 %)
     - 2.050 mV (0.171 %)
     - 11.7 times
     - ``clkbuf_5_2_0_core_clk_regs`` at (1208.9, 877.5)
   * - VSS
     - 1.945 mV (0.162 %)
     - 2.431 mV (0.203 %)
     - 9.9 times
     - ``clkload14`` at (648.4, 1062.0)

Both worst points lie in the southwest quarter of the core beside the FFT delay lines, where the load is densest. The VDD worst point is on the same row as in the second full pass (*Run 13: hand-off views*), between the two delay lines, and has moved 331 um east from ``clkbuf_5_2_0_core_clk`` at (877.7, 877.5). The VSS worst point has moved from between the delay lines (``hold50716`` at (896.8, 880.9)) to the 200 um gap between the west end of ``u_fft_dly1`` and the sample memory ``u_smp_mem0`` on the west edge. They lie about 630 um (VDD) and 440 um (VSS) from the nearest feed points of their rails. The estimates above (3.1 mV in the ring and 0.37 mV in the mesh) bound the measured drop from above.

Current density at 1.25 times the workload, as a share of each layer's DCCURRENTDENSITY (the limit is 70 %):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
     - Worst element
   * - Metal1 rail
     - 32.9 %
     - 39.6 %
     - 0.1159 mA on 0.44 um at (1974.6, 1292.8) beside the clock buffer ``clkbuf_5_12_0_core_clk``, just beyond the southeast corner of ``u_surv0`` (VDD), and 0.1395 mA at (874.2, 880.7) between the two FFT delay lines (VSS)
   * - Via1 to Via4
     - 3.6 %
     - 3.8 %
     - Via1 of a 19-cut stack
   * - Metal2 to Metal4
     - 2.4 %
     - 3.0 %
     - the stacks' Metal2 landing pads, then the macros' Metal4 pins (1.8 % and 2.1 %)
   * - Metal5 macro straps
     - 1.8 %
     - 1.7 %
     - 3 um strap over the channel memory ``u_chn_mem0``
   * - TopVia1
     - 1.3 %
     - 1.4 %
     - 9-cut stack top
   * - TopMetal1
     - 1.8 %
     - 2.6 %
     - ring beside the east VDD pad, and the north VSS pad's strap
   * - TopVia2
     - 1.4 %
     - 1.9 %
     - pad strap arrays
   * - TopMetal2
     - 1.8 %
     - 2.5 %
     - the east VDD pad's strap and the west VSS pad's strap

The worst Metal1 elements have moved since the second full pass. On VDD the worst rail was in the row of the worst drop and is now beside ``u_surv0``, and on VSS it was just south of the keep-out and is now between the FFT delay lines. The margin to the 70 % limit is 1.8 times on the Metal1 rails and 18 times or more everywhere else. Only the Metal1 rails beside busy cells come near their limit, so a denser mesh would not help them: a rail's current is set by the cells that it feeds between two stacks.

Requirement 7's risk
~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4, so the cells south of the north macro row, west of the east macro row and around the keep-out cannot be fed through the rails from the pads beyond them. They are fed from above. The TopMetal1 straps carry the north pads' current southward over the north row, the TopMetal2 straps carry the east pads' current westward over the east row, and the mesh over the keep-out carries current from the northeast corner of the ring into the cells south and west of it. Each cell then draws from the via stack under the nearest TopMetal1 strap of its net, as everywhere else in the core.

.. list-table::
   :header-rows: 1

   * - Current carried across, at the workload
     - Layer
     - VDD
     - VSS
   * - Inner edge of the north macro row
     - TopMetal1
     - 7.45 mA
     - 6.45 mA
   * - Inner edge of the east macro row
     - TopMetal2
     - 7.47 mA
     - 7.21 mA
   * - South edge of the keep-out
     - TopMetal1
     - 1.68 mA
     - 1.50 mA
   * - West edge of the keep-out
     - TopMetal2
     - 0.55 mA
     - 0.98 mA

The regions are the 200 um logic bands in front of each macro row and the band of 200 um around the keep-out's west and south edges.

.. list-table::
   :header-rows: 1

   * - Worst drop at the workload
     - Load on VDD
     - VDD
     - VSS
   * - Around the keep-out
     - 1.36 mA
     - 1.123 mV
     - 1.334 mV
   * - Behind the north macro row
     - 0.49 mA
     - 0.942 mV
     - 1.209 mV
   * - Behind the east macro row
     - 1.41 mA
     - 1.122 mV
     - 1.755 mV
   * - Whole core
     - 30.9 mA
     - 1.640 mV
     - 1.945 mV

The drop around the keep-out and behind the macro rows is 57 to 69 % of the whole core's worst, except on VSS behind the east macro row. There it is 90 % (0.183 % at 1.25 times), at (2301.5, 1440.6) in front of the gap between the row's two channel memories, where the second full pass had 1.373 mV at (2300.6, 1205.5) (*Run 13: hand-off views*). Of the worst current fractions, only those of the north row's channel memories (their Metal4 pins and Metal5 straps, 2.1 % at most) lie at these edges, and the worst Metal1 rails of both nets lie elsewhere. Each stays far below the 70 % limit, so the risk does not bind at this load. The drop maps of *Run 15: release run* show the drop rising toward the FFT delay lines and the south side of ``u_surv0``, not toward the keep-out.

Clock tree
----------

The clock tree is built per clock, with ``core_clk`` the main tree and a fanout of at most 8 on every net. The SRAM clock pins hang on a branch of their own that arrives about 0.6 ns ahead of the flip-flops around them, because the macros' address, enable and data inputs need up to 0.85 ns of hold at the slow corner. This also lengthens the read path, which the 2-cycle read latency absorbs.

The tree builder balances its branches on straight wires, but the flat survivor bank ``u_surv0`` and the FFT delay lines block both vertical layers (Metal2 and Metal4) across 700 to 785 um, and the trunks that cross them are routed round their ends. In the release run the registers' clock arrival at the slow corner spread from 3.6 to 4.8 ns, the south half of the core arriving about 0.5 ns after the north half. After global routing, every branch point of the two ``core_clk`` trees, from the pad's output on, is therefore balanced on global-route parasitics: each child branch that arrives more than 80 ps before the latest child's mean gets a chain of ``sg13g2_buf_8`` in front of it, in two passes. The SRAM branch counts for nothing there, so its lead is kept. The insertion delay grows by about 0.6 ns, which scan shift repays at the tester inputs and the scan enable. Their hold is repaired again in the same session, under the shift mode's constraints, with delay cells where the resizer leaves a path short.

Verification plan
-----------------

The reference model in ``model/`` is bit-exact to this specification. It generates the frames, the four-channel sample stream with impulses and noise, and the expected packets of every bench run. The self-checking bench drives the chip only through its pads. Every run also checks that the host-link outputs change only just after a rising edge of ``host_clk_i``, and the workload checks that data packets leave in the order in which their symbols ended. The bench releases both resets for 200 ns and then asserts them, because a reset that is low from time 0 gives the simulator no edge, and registers behind closed clock gates would keep their initial values.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Four channels at option 1 MCS6 with impulses, symbols ending 25 cycles apart. Measures ``symbol_cycles``. Also the power workload.
   * - ``test=opt2_low``
     - Option 2 at MCS0 to MCS3 with repetition and impulses.
   * - ``test=opt1_mix``
     - Option 1 at MCS0, 2, 4 and 5, with a header that fails its check followed by a good frame.
   * - ``test=core_reset``
     - Core reset in mid-frame, a second BIST, a register read in the first allowed cycle, and new frames.
   * - ``test=host_reset``
     - Host resets during the BIST report and inside a configuration packet, followed by an access in the first allowed cycle. Then option 1 MCS6 on channels 0 and 2 beside option 2 MCS0 on channels 1 and 3, so that from payload symbol 6 of the MCS0 frames their third passes follow those of the MCS6 symbols and are held at their snapshot step. A host reset of three symbol periods falls in mid-frame. A data packet that was not sent before it may be lost if its symbol ended before the release, a packet whose symbol ended at least the ``symbol_cycles`` bound before the release must be lost, and every later packet must be correct.
   * - ``test=bist_packet``
     - BIST start packet during the sustained workload, frame aborted packets, and new frames after the BIST.
   * - ``test=regs``
     - Every register, bad packets, back-to-back packets, reads while a BIST report holds the link, a core reset during a report, and the output timing in test mode.
   * - ``test=low_snr``
     - Option 1 MCS5 and MCS6 and option 2 MCS4 at an SNR where the payloads decode with errors. The expected bytes are the model receiver's own, so the run checks the datapath bit for bit.
   * - ``test=decoder_edges``
     - Option 1 frames whose payloads decode with errors: MCS3 on channel 1, coded from encoder state 30 instead of 0, and MCS5 and MCS6 with random tone bits at inner 16-QAM soft values near 14 on the other channels. The expected bytes are the model receiver's own. They change when the decoder starts state 30 at 72 instead of 64, or saturates inner I soft values of 16-QAM above 13 instead of 15. The decoder is busy with channel 0 while the jobs of channels 3 and 2 wait together, and the run checks that the symbols of channel 3 still leave first.
   * - ``test=release_window``
     - Short frames at option 2 MCS0 (four symbols, fewer than the window, with the tail across a symbol boundary), option 1 MCS6 (a last packet of 334 bits), option 1 MCS1 and option 2 MCS4, with noise on the tones that carry the coded bits of the last three trellis steps of every payload symbol. The expected bytes are the transmitted PSDU. Decoded with the earlier rule, which sent each symbol's bits at once, every channel has wrong PSDU bits.
   * - ``test=strong_frames``
     - At the reset ``BLANK_THR``, option 1 frames far above the receiver's idle noise: on channel 1 one at 450 LSB rms per component over 8 LSB rms of noise and a second after an idle gap of 320 samples, on channel 2 one at 400 LSB rms with impulses in its payload, and on channel 0 one after idle noise of 2 LSB rms. Every frame is checked byte for byte, and ``FRAMES``, ``HDR_ERRORS`` and ``BLANKED`` are read at the end, ``BLANKED`` against the model's range over every search start and restart delay.
   * - ``test=steady_impulses``
     - At the reset ``BLANK_THR``, frames at a steady level with impulses, checked byte for byte: option 1 MCS3 frames through the model's impulse link at 2.5 impulses per 160 samples on channels 0 and 1, and an option 1 MCS6 frame at 260 LSB rms per component whose payload windows each carry 16 one-sample impulses at about 9 times its mean magnitude on channel 2. The counters are read as in ``test=strong_frames``. Decoded with a front end in which every blanked sample moves P toward the threshold, every channel has wrong PSDU bits.

Project tests outside the bench cover the workload at ``ACS_UNITS`` 16 and 64, a model test in which the bits released in pass 3 equal those of one continuous decoding of the same soft values traced back at each symbol end, a model test in which the release rule has fewer bit errors than the earlier rule at option 2 MCS0 and option 1 MCS6, the BIST with a faulty macro model on every macro type and port, unit tests of the FFT, the decoder, the datapath, the front end and the host link, the model's own tests, a scan flush through every chain and a four-state reset simulation of the final netlist.
