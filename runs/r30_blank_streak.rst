Run 30: blanked-sample streak
=============================

The front end of run 29 (``cbd159b``) moved the power estimate P toward the threshold on every blanked sample, P ← P + ((4 L - P) >> 6) and at least 1 while 4 L > P. Each blanked sample raised P by up to (``BLANK_THR`` / 4 - 1) / 64 of its value, 7.8 % at the reset value, faster than the 64-sample time constant brought it back. The next impulse then met a raised threshold, passed unblanked and entered P with its whole magnitude, so most of an impulse train passed. Frames at a steady level with impulses decoded wrong at ``BLANK_THR`` 20 and 24.

Fix
---

``b57ed8d`` changes ``fe_blank`` and ``fe_timing``: each channel keeps a 3-bit count of its consecutive blanked samples, cleared at a search start and by every sample that is not blanked. A blanked sample leaves P unchanged while the count is below 7 and takes the ordinary update from the eighth blanked sample on. The clipped step and its adders are gone; the update's select gains one AND gate on the registered count. ``b2f2ab5`` changes the model and the front-end unit bench alike.

Tests
-----

- Bench run ``steady_impulses`` (``b2f2ab5``): at the reset ``BLANK_THR``, option 1 MCS3 frames through the model's impulse link on channels 0 and 1 and an MCS6 frame at 260 LSB rms with 16 one-sample impulses per payload window on channel 2, each byte for byte, with the counters read at the end. It passes on ``b57ed8d`` (5.8 s alone). With ``fe_blank`` and ``fe_timing`` of ``cbd159b`` it fails: ``channel 0 packet 2 mismatch at byte 5 (expected 35, got 53)``; with the bench's error grace raised to 2 ms in a scratch copy, channels 1 and 2 send wrong bytes too and ``BLANKED`` of channels 1 and 2 (91 and 46) falls outside the model's ranges (99 to 105, 48).
- ``strong_frames`` passes on ``b57ed8d`` with its BLANKED ranges regenerated; its frames and other files are unchanged.
- The front-end unit bench's new steady-level segment on channel 2 passes on ``b57ed8d`` and fails with the front ends of ``cbd159b`` (the probe after a two-sample impulse is not blanked) and ``593c3c6`` (the lasting rise stays blanked).
- The regenerated vectors changed the realizations of ``workload``, ``core_reset``, ``host_reset``, ``bist_packet``, ``low_snr`` and ``decoder_edges``; each passes on the bench. With its new stream, ``core_reset`` caught the mutant that never resets the FFT's ``frame_write_pointer`` with the reset at 22, 38, 46, 54 and 62 slots after the window's middle and not at 6, 14 and 30, so the reset moves back from 30 to 22.

``make ci`` on ``8812b97`` passed: the bench's 12 runs (17 of 17 items) in 103 s, line and branch coverage 98.7 % and 97.9 %, mutants 27 of 30 in all modules and 18 of 20 in control logic, with one more of each draw proved equivalent by the command. Survivor 21 of the earlier draw (``vit_traceback``'s reversal-buffer bits 32 to 47 stuck at 0) is now caught by ``test=low_snr``, whose realization changed with the regenerated vectors; no run was written for it. The survivors are 22, 24, 27 and 93, argued equivalent in run 12's record, and 109 (``bist_req``), which the BIST unit bench kills.

Model measurements
------------------

The scripts in ``runs/r30_blank_streak/`` decode with the project's model; each states its stream in its docstring and takes its output file as its argument. "Exact" is a frame whose header packet and data are received byte for byte.

Strong frames after idle noise (``part1a_strong_frame.py``): the strong frame of run 29's record, option 1 MCS 2 with 3 bytes, at 350 and 450 LSB rms per component, after 1, 2 and 8 LSB rms of idle noise, 10 seeds, so 60 frames per ``BLANK_THR``:

.. list-table::
   :header-rows: 1

   * - ``BLANK_THR``
     - Exact, this rule
     - Exact, ``cbd159b``'s rule
   * - 4, 6, 7
     - 0
     - 0
   * - 8
     - 0
     - 51
   * - 9
     - 59
     - 60
   * - 10, 12, 16, 24, 32
     - 60
     - 60

Frames at a steady level (``part1b_steady.py``): six option 1 MCS3 frames of 100 bytes per channel, RMS 128, 28 dB SNR, no impulses, noise at the frame level between frames, 3 seeds, 72 frames:

.. list-table::
   :header-rows: 1

   * - ``BLANK_THR``
     - Exact, this rule
     - Exact, ``cbd159b``'s rule
   * - 4, 6
     - 0
     - 0
   * - 7
     - 0
     - 53
   * - 8
     - 21
     - 72
   * - 9 and above
     - 72
     - 72

This rule therefore needs a ``BLANK_THR`` of 10, one more than ``cbd159b``'s. In one traced frame (450 LSB rms, 8 LSB rms idle noise, ``BLANK_THR`` 8) P / 16 stayed between 315 and 531 through the LTF and header against a mean magnitude of 666, and 122 of the 320 LTF samples were blanked; the likely reason is that the signal's blanked peaks never enter P.

Impulses in strong frames at ``BLANK_THR`` 24 (``part2_strong_impulses.py``): two option 1 MCS2 frames of 40 bytes per channel with the model's impulses (1 to 4 samples, 10 to 30 dB above the signal) over 8 LSB rms idle noise, 10 seeds, 80 frames and 3,396 impulse samples per level, ``SOFT_SHIFT`` 15 at 128 LSB rms and 16 above:

.. list-table::
   :header-rows: 1

   * - LSB rms
     - Impulse samples blanked, this rule
     - ``cbd159b``'s rule
     - Exact of 80, this rule
     - ``cbd159b``'s rule
   * - 128
     - 77.3 %
     - 68.6 %
     - 78
     - 69
   * - 260
     - 68.2 %
     - 52.0 %
     - 75
     - 57
   * - 350
     - 50.5 %
     - 30.5 %
     - 68
     - 44
   * - 400
     - 33.3 %
     - 13.3 %
     - 52
     - 40
   * - 430
     - 13.8 %
     - 5.7 %
     - 46
     - 42
   * - 500
     - 2 samples
     - 1 sample
     - 54
     - 54

Impulse link at a steady level (``part3_impulse_link.py``): link at 28 dB SNR and 2.5 impulses per 160 samples, RMS 128, six option 1 frames of 100 bytes per channel 40 samples apart, seeds 0 to 2, 72 frames; frames exact:

.. list-table::
   :header-rows: 1

   * - MCS, ``BLANK_THR``
     - This rule
     - ``cbd159b``'s rule
     - ``593c3c6``'s rule
   * - 3, 24
     - 45
     - 20
     - 45
   * - 3, 20
     - 62
     - 49
     - 62
   * - 3, 12
     - 71
     - 71
     - 71
   * - 6, 24
     - 11
     - 3
     - 11
   * - 6, 20
     - 25
     - 12
     - 25

At MCS 3 and ``BLANK_THR`` 24, 5,151 of the 6,795 impulse samples inside frames are blanked by this rule and by ``593c3c6``'s, 4,560 by ``cbd159b``'s. In these streams no run of eight blanked samples occurs, so this rule and ``593c3c6``'s give the same packets and, in the three cases compared sample by sample, the same blank flags. The counts are those of the draws that the script's docstring gives.

Layout
------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a clean clone of ``b16f351`` (``b57ed8d``'s RTL, and the falling-edge input delays of ``smp_sync_i`` of ``ccff198``) with an empty build folder, started at 08:00.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (setup at slow)
     - Run 29 at the same point
   * - placement repair
     - 08:23
     - -0.635 ns, TNS -8.6 ns, worst at the equalizer's ``out_fifo``
     - -0.66 ns, TNS -6.8 ns
   * - clock tree and its repair
     - 09:15
     - -0.157 ns, TNS -0.7 ns, hold +0.03 ns after 54 hold buffers
     - -0.36 ns, TNS -1.1 ns, hold +0.03 ns
   * - global route and its repair (0.1 ns setup margin)
     - 10:14
     - -1.005 ns, TNS -187.3 ns, worst at the FFT's ``u_multiply1/lower_product``; 75 hold buffers; shift hold from -1.60 ns to 0.00 ns in three rounds; overflow 0
     - -1.159 ns, TNS -283.9 ns
   * - separate read of ``5_1_grt.odb`` (its guides and global-route parasitics, slow corner, 2 threads)
     - 10:30
     - -0.47 ns, TNS -46.1 ns, worst from the equalizer's ``q3_low`` to ``p3_81``
     - -0.68 ns, TNS -40.9 ns

The front end is far from the failing paths. In the separate read of the global-route database the worst setup paths into ``u_fe_timing`` end at ``blank_pulse[1]`` with +2.41 ns, the power estimate's ``power_update_q[16]`` with +0.74 ns, ``fe_wr_data[1]`` with +1.44 ns and the new ``streak`` registers with +3.19 ns. Run 24 missed at ``blank_pulse`` by 0.045 ns at sign-off; the figures here are before detailed routing and are not a sign-off figure. Detailed routing started at 10:14 and ended at 12:24: the first detailed route took 1 hour 50 minutes (46,944 violations after its first iteration, 0 after the last), the antenna repair then found 31 nets and inserted 55 diodes, and the incremental route after it ended with 0 violations. The ECO stage started at 12:25. The run's build folder was lost with its machine during the ECO stage, so run 30 has no ECO figure and no sign-off; run 31 (*Run 31: layout of the blanked-sample streak*) is the same command on the same inputs.

Not checked
-----------

The model measurements are single configurations of the model's channel, not a sweep of the receiver's whole range.
