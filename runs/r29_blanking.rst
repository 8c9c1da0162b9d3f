Run 29: front end with the blanked-sample power update
=======================================================

A frame far above the receiver's idle noise was blanked whole at the reset ``BLANK_THR``. The power estimate P starts from 0 at each STF search and settles on the idle noise. When the frame arrived, every sample met 4 m > L, and a blanked sample left P unchanged, so P never rose and the frame was stored as zeros. In the model, a strong frame (option 1 MCS 2, 350 LSB rms per component over 8 LSB rms of idle noise, ``BLANK_THR`` 0x18) had 1,430 samples blanked and ended in the header error packet ``41 00 00 00 00 00``.

Fix
---

Three commits change ``fe_blank`` and the model alike:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Loss that it removes
   * - ``ccff198``
     - A blanked sample moves P toward the threshold level, P ← P + ((4 L - P) >> 6).
     - The strong frame at 350 LSB rms decodes with 68 samples blanked.
   * - ``101a70b``
     - The threshold takes max(P >> 4, 1).
     - After idle noise of about 2 LSB rms, the floor rounding of the update took P below 16, the threshold to 0, and every later sample was blanked.
   * - ``cbd159b``
     - The blanked-sample step is at least 1 while 4 L > P.
     - Below ``BLANK_THR`` 24 the step rounded to 0 after a quiet input, so P stopped rising. With the step of at least 1 the model decodes a 450 LSB rms frame after 1 to 8 LSB rms of idle noise at every ``BLANK_THR`` from 8 to 32 (10 of 10 seeds each). Below 8 no frame decodes at any level, with or without the change.

The same commits' first one sets the input delays of ``smp_sync_i`` against the falling edge of ``smp_clk_i``, as the sample interface launches it. ``signoff run --early`` on run 29's first placed database (``ccff198``) passed the sdc group (31 of 31 items), the exceptions and the constrained checks with that entry.

Bench
-----

The new bench run ``strong_frames`` holds that strong frame and a second frame on channel 1 after an idle gap of 320 samples, a frame with impulses in its payload on channel 2 at 400 LSB rms, and a frame on channel 0 after idle noise of 2 LSB rms, each checked byte for byte, with the counters read at the end. With ``fe_blank`` from ``593c3c6`` (before the fix) channels 1 and 2 send header error packets, and with the one from ``897ce6e`` (``ccff198``'s RTL) channel 0 does.

The regenerated vectors of the other runs changed in seven of ten runs at ``ccff198``; ``101a70b`` and ``cbd159b`` changed none of them.

Layout
------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a clean clone with an empty build folder. It was started three times, at each of the commits above, because each changes the RTL and so every stage:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Reached
     - Figures
   * - 01:02
     - ``ccff198``
     - detailed placement, stopped at 01:47
     - placement repair -1.53 ns, TNS -27.8 ns, worst at the FFT's ``u_multiply1``
   * - 01:50
     - ``101a70b``
     - global route, stopped at 03:15
     - placement repair -0.59 ns, TNS -49.5 ns; after the clock tree's repair -0.40 ns, TNS -18.4 ns, hold +0.03 ns
   * - 03:16
     - ``cbd159b``
     - global route and its repair at 05:45, then detailed route
     - placement repair -0.66 ns, TNS -6.8 ns; after the clock tree's repair -0.36 ns, TNS -1.1 ns, hold +0.03 ns; global route's repair (0.1 ns setup margin) ended at -1.159 ns, TNS -283.9 ns, 1,488 endpoints, worst at ``g_chn[1].u_arb/mem_din[15]``, with 685 hold buffers and shift hold from -1.47 to -0.02 ns in its rounds

The placement of ``ccff198`` differed from run 24's (-0.597 ns) on a path that the change does not touch. The new update path, from ``limit_q`` through the step to the channel's power register, is not among the failing paths at placement; the worst path through ``u_blank`` ends at ``limit_q[20]`` with +0.54 ns (``ccff198``, placement estimate).

The repair's own figure counts its 0.1 ns setup margin. A separate read of the global-route database (``5_1_grt.odb`` with its guides and global-route parasitics, the slow corner, 2 threads) gives -0.68 ns and TNS -40.9 ns, with overflow 0. Run 24's record gives -0.595 ns and TNS -124.4 ns at the same point without saying which of the two measures it is; by the repair's own measure this run is 0.56 ns worse, and no separate read of run 24's database is left to compare. The detailed route was stopped by the end of its session in its third iteration (the second optimization iteration), 60 % through with 20,324 violations. The run was not resumed: ``b57ed8d`` changes the front end again (run 30), so every stage of this run is out of date. This run has no routed figure, stream or sign-off.

Mutants
-------

The first ``make ci`` on the new vectors (``70a92c9``) failed sign-off's mutant bar: 25 of 30 caught in all modules (83.3 %, at least 85 %). Two mutants that earlier draws caught survived. One never resets the FFT's ``frame_write_pointer``: ``test=core_reset`` places its core reset where that pointer is odd, and the new stream moved the FFT's frame count. With the mutant in a copy of the RTL the run fails (``pass_sched``'s assertion) with the reset at 14, 30, 38 and 54 slots after the window's middle and passes at 6, 22 and 46, so ``af72293`` moves it from 22 to 30. ``make ci`` on ``af72293`` then passed the bar with 26 of 30 and 18 of 20 in control logic (line coverage 98.6 %, branch 97.8 %, bench 16 of 16 items in 100 s). The other, survivor 21 (``vit_traceback``'s reversal-buffer bits 32 to 47 stuck at 0), still survives and is open.

Not checked
-----------

No layout of ``cbd159b`` was routed, streamed or signed off. The port check of the falling-edge entry for ``smp_sync_i`` ran only in ``signoff run --early`` (ideal clocks, no parasitics). The cause given for survivor 21 is a guess, not checked. The model measurements above are single configurations of the model's channel, not a sweep of the receiver's whole range.
