Run 12: release rule of decoded bits
====================================

Before this change every pass 3 job traced back from its own last step and sent all of its bits at once, so the last bits of a symbol were decided with only a few later coded bits (design review row DR-14). The specification now releases a bit only after W later trellis steps (36 at rate 1/2, 54 at rate 3/4), by a replay of the previous symbol's last steps in pass 3, and flushes the tail to state 0 at the end of the header and of the payload.

The model follows it on commit ``18cd417``. ``rx.Trellis`` keeps the metric snapshot and the soft pairs of the last min(W, L) job steps of each trellis, runs the pass 3 job of L steps from the snapshot or the zero start, takes the next snapshot after L − W steps, and releases job steps 0 to L − W − 1, or every bit up to the tail in the last symbol. Passes 1 and 2 are unchanged. The receiver checks every replay against the end metrics of the symbol's own third pass and stops with an error if they differ, which never happened in any run below. ``Config(release="symbol")`` gives the earlier rule as a window of 0 with no tail flush in the payload. Decoded that way, the model reproduced the expected packets of all eight frame runs committed at ``29e4c17`` (after the interruption in core_reset and bist_packet, as their model tests compare) before they were regenerated.

Bit errors
----------

``python3 -m pytest -q -s tests/model/test_release.py -k fewer_errors`` prints the counts below (seed 5, 17 s for both). The receiver starts at each frame's true LTF over a flat link with no impulses and blanking off. The SNR is the channel model's, per sample over the whole band. Bit errors are counted only in frames whose header passed, and the last column counts those in the last W bit positions of a symbol, which at option 2 MCS0 is every position.

.. list-table::
   :header-rows: 1

   * - Frames
     - SNR
     - Rule
     - Headers failed
     - Frames with errors
     - Bit errors
     - In the last W
   * - 20 of 20 bytes, option 2 MCS0
     - −5.5 dB
     - symbol
     - 3
     - 9
     - 36
     - 36
   * -
     -
     - window
     - 0
     - 0
     - 0
     - 0
   * - 24 of 215 bytes, option 1 MCS6
     - 13.0 dB
     - symbol
     - 0
     - 8
     - 34
     - 34
   * -
     -
     - window
     - 0
     - 0
     - 0
     - 0

The same scenarios with seeds 6 to 8 (the seed edited in a scratch copy) gave the bit errors below. The window rule keeps ordinary decoding errors at 13 dB, and at seed 6 some of them fall in the last W positions.

.. list-table::
   :header-rows: 1

   * - Seed
     - Option 2 MCS0, symbol
     - Option 2 MCS0, window
     - Option 1 MCS6, symbol
     - Option 1 MCS6, window
   * - 6
     - 19, 3 headers failed
     - 0
     - 101 (83 in the last W)
     - 34 (16)
   * - 7
     - 36, 6 headers failed
     - 0
     - 52 (45)
     - 7 (0)
   * - 8
     - 34, 2 headers failed
     - 0
     - 39 (39)
     - 0

Bench case
----------

``python3 model/gen_vectors.py release_window`` writes tests/cases/release_window (seed 9002, 12,416 sample slots). Each payload symbol carries complex noise on the tones of the coded bits of its last three trellis steps, at the level given below against a data point of unit power, and the link is otherwise flat at 28 dB. The expected bytes are the transmitted PSDU, and the run was kept only because the earlier rule decodes a PSDU bit wrong on every channel. ``python3 -m pytest -q tests/model/test_model.py -k release_window`` checks both.

.. list-table::
   :header-rows: 1

   * - Channel
     - Frame
     - Noise level
     - Bit counts, window rule
     - Bit counts, symbol rule
     - Wrong PSDU bits, symbol rule
   * - 0
     - option 2 MCS0, 2 bytes
     - 3.0
     - 0, 0, 0, 16
     - 6, 6, 4, 0
     - 7 of 16
   * - 1
     - option 1 MCS6, 71 bytes
     - 0.5
     - 234, 334
     - 288, 280
     - 22 of 568
   * - 2
     - option 1 MCS1, 10 bytes
     - 4.0
     - 0, 12, 24, 44
     - 24, 24, 24, 8
     - 2 of 80
   * - 3
     - option 2 MCS4, 20 bytes
     - 1.0
     - 18, 72, 70
     - 72, 72, 16
     - 5 of 160

Regenerated runs
----------------

``make vectors`` took 6 minutes, and ``make vectors-check`` and ``make model-test`` (239 tests, 26 s) then passed. Every frame run changed its expected packets. Four runs now start from another realization, because the checks that choose one see the new decoding: workload from seed 1056 to 1017 (the earlier rule decodes channel 3 of the new stream with 11 wrong PSDU bits), opt2_low from 2001 to 2000, core_reset from 5026 to 5007 and decoder_edges from 8021 to 8013. Figures measured on the workload stream before, such as the power and ``symbol_cycles``, belong to the old stream. The low_snr stream is unchanged, and both rules decode the same PSDU bits from it (22 of 257 bytes and 92 bits wrong).

The sign-off bench on the unchanged RTL (``signoff run signoff/ofdmrx_chip.toml --only design,bench -j 3``, on ``2100788``) fails, as expected until the RTL follows. Design passed, regs passed, and every frame run failed at its first data packet, for example::

    fail run/test=workload: BENCH FAIL, after: ERROR at 1640200.0 ns in workload: channel 0 packet 1 mismatch at byte 2 (expected 00, got 01); expected 10 00 00 ea fc eb 6b d2 ...; got 10 00 01 20 fc eb 6b d2 ...
    fail run/test=release_window: BENCH FAIL, after: ERROR at 1446480.0 ns in release_window: channel 1 packet 1 mismatch at byte 2 (expected 00, got 01); expected 11 00 00 ea ee 63 f6 4e ...; got 11 00 01 20 ee 63 f6 4e ...

Not run or still open
---------------------

- The RTL is not changed, so no bench run on it passes, and ``symbol_cycles`` under the replay is not measured.
- The pass_sched unit bench still builds its expected packets with the earlier rule and must move with the RTL.
- The core reset of ``test=core_reset`` falls 9 slots after the middle of a window, a count read from the earlier RTL, on a new stream. It must be checked again on the new schedule.
- The failing release_window run took 3.3 s for 1.65 ms of simulated time. A passing run simulates about 2.6 ms, so it will add about 5 s to the bench's total, which was 39.7 s before (an estimate from the simulation speed).

RTL
---

The RTL followed on commit ``6019131`` (merged into main as ``d206ade``), with the review of the changed schedule (design review rows DR-19 to DR-22) settled in the specification first. On the regenerated vectors every run passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``eab53d4``)
     - After (``d206ade``)
   * - ``symbol_cycles`` at ``ACS_UNITS`` 16 (bound 15,900)
     - 15,064
     - 15,686
   * - ``symbol_cycles`` at ``ACS_UNITS`` 64
     - 7,971
     - 7,923
   * - Bench runs on the RTL
     - 9 of 9, 39.7 s
     - 10 of 10 with ``release_window``, 55 s
   * - Line and branch coverage
     - 98.6 % and 97.8 %
     - 98.6 % and 97.8 %
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Logic cells in synthesis
     - 75,792
     - 76,989

``make ci-sim`` passed on ``d206ade`` (model tests, vectors check, unit benches, sign-off's lock, design, bench, coverage and mutants groups, both ``ACS_UNITS`` workloads, the four-state reset check and the own scripts' tests). The bench's 55 s is over the sign-off command's 40 s guideline, which it reports as a note. Six mutants survive, none in the changed code (a clock gate in the host_tx FIFO, ``high_pending`` of ``mbist_collar`` and ``frame_write_pointer`` of ``fft128`` without reset, a stuck ``rst_sync`` stage, ``rd_up`` of ``async_fifo`` and ``bist_req`` of ``mbist_ctrl``); they still need better tests. The bench has no run yet that mixes option 1 MCS6 with option 2 MCS0 to force the snapshot hold of DR-19, nor a host reset of several symbols during decoding for DR-20; the unit benches of ``pass_sched`` and the host link cover both.

Bench cases and surviving mutants
---------------------------------

``test=host_reset`` now mixes option 1 MCS6 (channels 0 and 2) with option 2 MCS0 (channels 1 and 3) and holds ``host_rst_n_i`` low for 360 us, three symbol periods, while all four channels decode (commit ``afa81af``). It passes: each channel loses three data packets during the reset, two of which had to be lost, and every later packet matches. The snapshot hold of DR-19 occurs four times in it, 11 cycles each. A copy of ``host_tx`` with the earlier drop rule fails the run, and so does a copy of ``vit_dec`` without the hold, but only on the decoder's own assertion that a snapshot enters a free bank. Without assertions the missing hold leaves the packets right at this timing, so sign-off's mutant runs would not see it.

With the core reset of ``test=core_reset`` moved past an odd FFT frame count (commit ``4b60363``), sign-off's mutants group catches 27 of 30 and 18 of 20 in control logic (``make function`` on ``fd45e92``, bench 10 of 10 in 56 s). Of the survivors, ``bist_req`` of ``mbist_ctrl`` is killed by the BIST unit bench but moves the end of the BIST by only about a cycle at the pins, which the specification leaves free. Four are argued equivalent, not killed: ``high_pending`` of ``mbist_collar`` without reset (its only readers are held in reset until it is loaded), a stuck sample-domain ``rst_sync`` stage (the first handover reaches the core after the BIST that follows every core reset has halted the front ends), ``rd_up`` of the host_tx FIFO (it differs only for a host reset shorter than three core cycles in test mode) and an inverted clock on one host_tx FIFO entry gate (it differs only with ``test_mode_i`` high).
