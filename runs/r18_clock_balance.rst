Run 18: clock trees balanced at global routing
==============================================

The release run (run 15) missed setup at slow by 1.301 ns, and its worst paths lost about 1.0 ns to clock skew. The registers' clock arrival at global routing, read from the release run's ``5_1_grt.odb`` with its own parasitics, spread from 3.6 to 4.8 ns at the slow corner. Mean arrival by 250 um tile was 3.6 to 3.7 ns over the north half and 4.0 to 4.5 ns over the south half, worst in the FFT's region between the two FFT delay lines.

Cause
-----

The tree builder's first level splits the core into a north and a south half, with its root at (1411, 1489) um, just above ``u_surv0``. The south half's trunk crosses the survivor bank, which blocks both vertical layers across 785 um, and its next level crosses ``u_fft_dly0``. Both nets are routed round the macros' ends:

.. list-table::
   :header-rows: 1

   * - Net
     - Between its pins (um)
     - Load at global routing (fF)
     - Stage delay at slow (ns)
   * - ``clknet_1_0_0_core_clk``
     - 293
     - 407
     - 0.51
   * - ``clknet_4_0_0_core_clk``
     - 279
     - 357
     - 0.45

The tree builder balanced its branches on straight wires, so these detours arrive unbalanced. The launch clock of the worst path (``u_twiddle1/twiddle_re[1]`` to ``u_multiply1/rr_low[22]``) ran through both, and its capture clock through the north half. The worst decoder path (``u_acs/g_butterfly[2].select[0]`` to ``u_acs/path_metric[531]``, -0.96 ns) and the worst functional hold miss at fast (``g_chan[3].length_q[6]`` to ``u_dp/dp_data[6]``, -0.105 ns, north launch and south capture) had the same split.

Fix
---

``flow/clock_balance.tcl`` runs in the global routing stage, ahead of the design repair. It walks both ``core_clk`` trees from the clock pad's output, through buffers and clock gates, and balances each branch point bottom up on global-route parasitics: a child branch whose registers' mean arrival lies more than 80 ps before the latest child's mean gets a chain of ``sg13g2_buf_8`` in front of it (about 0.11 ns a buffer). SRAM clock pins count for nothing, so the SRAM branch keeps its lead. Two passes run, each followed by an incremental global route.

The insertion delay grows by about 0.65 ns, and the tester inputs lose that much hold in scan shift, where they are timed from ``core_clk`` with 2 ns of hold. The same session therefore turns its constraints to the shift mode's for hold (test mode high, tester inputs timed from ``core_clk``), runs ``repair_timing -hold``, puts delay cells in front of every tester-input endpoint that it leaves short, and turns the constraints back.

Global routing on the release run's tree
----------------------------------------

Both changes ran in the global routing stage on a copy of the release run's ``4_cts.odb`` (4 threads, 24 minutes). The delay-cell step was added after this run and was tried in a separate session on its database with placement parasitics only, where the tester inputs needed 39 delay cells in a first round and 3 in a second.

::

    clock balance: before, 12271 clock pins, arrival p1 2.182 p50 3.969 p99 4.718 max 4.938 ns
    clock balance: pass 1, 213 branches delayed by 357 buffers
    clock balance: after pass 1, 12271 clock pins, arrival p1 2.182 p50 4.626 p99 4.798 max 4.874 ns
    clock balance: pass 2, 22 branches delayed by 24 buffers
    clock balance: after pass 2, 12271 clock pins, arrival p1 2.182 p50 4.624 p99 4.737 max 4.882 ns

The lowest percentile belongs to the sample and host clocks, which are not balanced here.

.. list-table::
   :header-rows: 1

   * - Global routing, slow corner unless named
     - Release run
     - Balanced trees
   * - Setup WNS (ns)
     - -1.425
     - -1.08
   * - Worst decoder path (ns)
     - -0.96
     - -0.58
   * - Functional hold, slow / fast (ns)
     - -0.167
     - +0.05 / +0.04
   * - Shift hold before its repair (ns)
     - not run
     - -1.24

The worst paths left are logic, not skew. Of the 400 worst setup endpoints, 52 are in ``u_multiply1``, 108 in the FFT delay lines ``u_delay3`` to ``u_delay5`` and 22 in ``u_multiply2``; 4 are in the decoder. The worst path, ``u_delay5/g_ring.pointer[1]`` to ``g_entry[0].value_re[19]``, is a ripple-carry chain of about 20 ``nand2``/``o21ai`` pairs, 7.2 ns of logic at slow, with 0.45 ns of clock skew left between the gated branches of the two registers.

Full run
--------

``make signoff NUM_CORES=8`` ran on a clean checkout of ``53a1503`` with an empty build folder: the flow to the stream in 2 hours, then one whole ``signoff run signoff/ofdmrx_chip.toml --record`` and the project's own checks. The global routing stage repeated the side run's log line for line (the same branch counts, buffers and shift hold rounds), and its repair ended at -0.946 ns. Sign-off's verdict::

    FAIL  slack        56 of 64 items passed, 245 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  lvs          26 of 26 items passed, 1932 s
    SIGNOFF FAIL ofdmrx_chip (not signed off): 24 passed; failed: slack; open: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release run (``92dbd0f``)
     - Run 18 (``53a1503``)
   * - Setup at slow, func and mbist (ns)
     - -1.301 (950 endpoints, TNS -372)
     - -0.902 (755 endpoints, TNS -133.5)
   * - Setup at typical / fast (ns)
     - +1.855 / +3.676
     - +2.151 / +3.888
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.068 / +0.016 / -0.105 (118 endpoints)
     - +0.085 / +0.083 / -0.014 (4 endpoints)
   * - Hold in shift, slow / typical / fast (ns)
     - -0.616 / -0.291 / -0.282
     - -0.475 (30 endpoints) / +0.083 / -0.018 (7 endpoints)
   * - Shift output ``mbist_pass_o`` at slow (ns)
     - -0.018
     - -0.240
   * - Clock-pin slew at typical
     - 289.7 ps, 44 pins
     - 295.4 ps, 40 pins
   * - Slew / capacitance pins over at slow
     - 20 / 3
     - 22 / 5
   * - Antenna nets
     - 3
     - 5
   * - DRC
     - one Activ density window
     - clean
   * - ``core_clk`` mean arrival at slow (ns)
     - \-
     - 4.109
   * - Workload power (mW), of it clocks
     - 37.28
     - 41.40, clocks 26.89
   * - BIST power (mW)
     - 34.21
     - 38.41

The balance took 0.40 ns off the worst setup path and two thirds of the TNS, and the functional hold is now short only on four endpoints in ``u_fe_timing`` at fast. The DRC is clean because the denser front-end fill near the keep-out (run 16) is in this run.

Three results went the wrong way. The 381 balance buffers of ``sg13g2_buf_8`` add about 4 mW of clock power. The scan enable lost hold in shift: ``scan_en_i`` to the ``SCE`` pins (-0.475 ns at slow, 30 endpoints) is timed from ``core_clk`` with 2 ns of hold in the shift mode, like the tester inputs, but the repair at global routing re-timed only the tester inputs, while the functional constraints exclude the scan enable from hold checks. The tree grew by about 0.6 ns, which the cts stage's shift repair had not seen. For the same reason the shift mode's output budget for ``mbist_pass_o`` lost 0.22 ns. The SRAM branch's delay net ``core_clk_sram_group_net52872`` breaks the antenna rule on Metal2 (ratio 477), one of the five antenna nets.

The run's own checks passed: scan flush of the eight chains, the BIST on the final netlist, the four-state reset, the floorplan, routed-layer and keep-out checks, the current density and the BIST power (38.41 mW against the workload's 41.40 mW). ``make handoff`` wrote its 22 views. The ``make signoff`` target failed on sign-off's verdict alone.
