Run 23: the ECO stage to sign-off, and 13 open nets
====================================================

Run 22 (``make signoff NUM_CORES=8`` from a clean clone of ``bcd411f``, runs/r22_eco_stage.rst) was stopped by the end of its session in the ECO stage's second antenna round. This run is ``make signoff NUM_CORES=8`` again in the same clone and build folder, with the clone moved to ``1ac03ff``, whose commits after ``bcd411f`` change records only. The flow's stages are kept by the hash of their inputs, so synthesis to the route stage were kept from run 22 (``synth`` to ``route: inputs unchanged``), and the ECO stage, which had not finished, ran again from its start, followed by the finishing stage, the stream, one whole ``signoff run signoff/ofdmrx_chip.toml --record -j 8``, the project's own checks and the hand-off views. It started at 17:58; the ECO stage ended at 19:40, the stream at 20:04, and the sign-off verdict came at 21:59.

The ECO stage
-------------

The ECO stage repeated run 22 line for line: setup at slow from -1.23 to -0.19 ns by its own estimate (TNS -42.05 to -3.71 ns), 42 buffers for design rules, 184 cells resized, 114 pin swaps, 18 hold buffers; shift output from -0.73 to +0.12 ns; 1,175 nets routed again in seven iterations to no violation. The antenna rounds went further than in run 22:

::

    [INFO ANT-0002] Found 11 net violations.
    [INFO GRT-0015] Inserted 17 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The stage took 1 h 42 min at 8 threads, of which about 1 h 20 min in the three detailed routes.

Sign-off
--------

::

    FAIL  antenna      1 of 2 items passed, 293 s
            fail pending/nets: nothing fails under the pending row ofdmrx_chip:antenna:nets: remove the row
    FAIL  parasitics   0 of 3 items passed, 743 s
            fail slow_1p08V_125C: 13 of 105104 loaded nets have no or partial parasitics (unrouted or open?): net54591, net54595, net54596, net54607, net54614 and 8 more
    OPEN  slack        60 of 63 items passed, 766 s
            fail setup/func/slow_1p08V_125C: -0.31484 ns (at least 0), u_core/u_pass_sched/u_fft/u_delay3/g_ring.pointer[1]$_DFF_PN0_/Q to u_core/u_pass_sched/u_fft/u_delay3/g_ring.g_entry[11].value_im[0]$_DFF_PN0_/D; 83 of 39048 endpoints miss, by 8.589 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.085022 ns (at least 0), u_core/u_host_tx/mbist_done$_DFFE_PN0P_/Q to mbist_done_o; 1 of 13 endpoints miss, by 0.08502 ns in all
    FAIL  routing      5 of 6 items passed, 3838 s
            fail opens: 13 of 105146 signal nets open: net54626 (hold54627/X on Metal1 at 2099.495 1940.108 um does not reach _216517_/A), ...
    FAIL  drc          3 of 4 items passed, 4748 s
            fail pending/rule/M3Fil.h: nothing fails under the pending row ofdmrx_chip:drc:rule/M3Fil.h: remove the row
    FAIL  lvs          25 of 26 items passed, 6562 s
            fail opens: 13 opens: net54614 is in 2 pieces, the smallest with _215072_/B (2134.56, 1899.45), ...
    SIGNOFF FAIL ofdmrx_chip (not signed off): 21 passed; failed: routing, antenna, drc, lvs, parasitics, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The electrical group failed on 2 slew pins and 1 capacitance pin at slow in each mode, and on six pending rows of run 21 (capacitance at typical and fast) that no longer have a miss under them.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 21 (``35b082b``)
     - Run 23 (``1ac03ff``)
   * - Setup at slow, func and mbist
     - -1.228 ns, TNS -42.05 ns, 312 endpoints
     - -0.315 ns, TNS -8.59 ns, 83 endpoints
   * - Setup at typical, fast
     - +2.164, +4.077 ns
     - +2.583, +4.226 ns
   * - Shift outputs at slow
     - -0.726 ns (``mbist_pass_o``)
     - -0.085 ns (``mbist_done_o``)
   * - Hold, func and mbist: slow, typical, fast
     - +0.148, +0.092, +0.029 ns
     - +0.170, +0.122, +0.035 ns
   * - Hold, shift: slow, typical, fast
     - +0.080, +0.078, +0.029 ns
     - +0.080, +0.078, +0.035 ns
   * - Removal, func and mbist: slow, typical, fast
     - at least +0.333 ns in all
     - +1.190, +0.737, +0.472 ns
   * - Removal, shift: slow, typical, fast
     - (as above)
     - +0.434, +0.882, +1.082 ns
   * - Recovery, worst
     - met
     - +1.597 ns (func and mbist, slow)
   * - Slew and capacitance
     - 2 slew and 3 capacitance pins at slow, 1 capacitance pin at typical and fast
     - 2 slew pins (the same) and 1 capacitance pin (``place41552/X``, 307.9 fF) at slow; none at typical and fast
   * - Antenna
     - 3 nets
     - none
   * - DRC
     - one M3Fil.h window (24.615 %)
     - clean
   * - LVS
     - clean
     - 13 opens
   * - Clock-pin slew at typical; ``core_clk`` port skew in shift
     - 124.2 ps; 0.81 ns
     - 124.19 ps; 0.819 ns
   * - Workload power, of it clocks
     - 42.77, 28.28 mW
     - 42.79, 28.29 mW
   * - IR drop, worst rail
     - 0.174 % (2.09 mV)
     - 0.174 % (2.09 mV, VSS)
   * - Standard-cell area after routing; wire length
     - 1.820 mm\ :sup:`2`; 6.414 m
     - 1.821 mm\ :sup:`2`; 6.413 m

Hold and removal slack at slow and typical come from the sign-off run's timing tables (``timing/MODE/CORNER/sta.tsv``); the 13 unrouted nets carry no wire load in them, so the figures on their paths are optimistic.

Diagnosis
---------

**The opens.** The 13 open nets are outputs of cells that the ECO stage's functional repair added: 7 fanout buffers and one wire buffer of the 42 that the design-rule repair added, and 5 of the 18 hold buffers: 13 of the 60 new cells. In the database that the route session wrote, none of the 13 has a wire; in a trial on this run's databases, none of them had a route guide after the route session's incremental global route either, while the other 47 new nets had guides. The detailed router routes a net along its guides, so it left these 13 without a violation to report. The functional repair runs in a session of its own, before the route session starts the global router's incremental mode; its nets exist before that mode starts, and the route session marks them as changed by moving their cells, which was enough for 47 of them and not for these 13. Why these 13 was not found.

A second trial ran the functional repair with the global router's incremental mode around it, as it is at global routing: all 60 new nets then had guides, the repair's figures were unchanged (-0.19 ns, TNS -3.71 ns, hold +0.05 ns), and the route session's incremental route left no signal net without wires or a guide. Commit ``5d028fe`` makes that change, and the route session now stops with an error before the detailed route when a signal net has neither wires nor a guide; on this run's functional database it stopped with the 13 nets named. A trial of the route session up to the end of its first detailed route, on the functional database of the second trial, at 6 threads, routed to no violation in seven iterations (6321, 3509, 3361, 38, 2, 2, 0) and left no net with two or more cell pins without wires; the antenna check then found 14 nets, against 11 in this run, before the antenna rounds:

::

    [INFO DRT-0199]   Number of violations = 0.
    trial5: 0 nets with two or more cell pins and no wire after the detailed route
    [INFO ANT-0002] Found 14 net violations.

The antenna rounds, the stream and sign-off after the change have not run.

**Setup.** The ECO stage took the worst setup slack at slow from -1.228 to -0.315 ns and the TNS from -42.05 to -8.59 ns. The BIST report's data select reads -0.231 ns (one endpoint). What is left is in the FFT: the read select of ``u_delay3``'s ring (-0.315 ns, 16 endpoints), ``u_stage4`` (-0.271 ns) and ``u_multiply2`` (-0.255 ns, 10 endpoints), then the equalizer's output FIFO (about -0.09 ns). The repair's own estimate was -0.19 ns, so the legalization and route of the changed cells cost about 0.12 ns.

**Shift output.** The shift repair sized the drivers of ``mbist_pass_o`` (-0.726 ns in run 21, now met), and ``mbist_done_o`` is now the one miss (-0.085 ns), which the repair's own estimate had at +0.12 ns or better.

**Slew and capacitance.** The two slew pins of run 21 remain. The ECO session read them over the limit before and after its design-rule repair (2.64 ns against 2.51 ns), and the repair made no move on them; neither on ``place41552/X`` (0.31 against 0.30 pF). Why was not found.

**DRC.** The denser Metal2 and Metal3 fill within 800 um of the keep-out met M3Fil.h: DRC is clean.

Own checks and the keep-out
---------------------------

The own checks of ``make signoff`` ran on this run's netlist, database and stream; their lines are under *Own checks* below. The keep-out check in this clone (``1ac03ff``) reads Activ to TopVia1. The check of ``983e0d0``, which also reads the wells, buried layer and implants, was run by hand on this run's stream and fails it:

::

    layers present below TopMetal1: Activ Cont GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 NWell SalBlock ThickGateOx TopVia1 Via1 Via2 Via3 Via4 pSD
    keep-out: 41 shapes on NWell 31/0, within (1942.2,1943.88;1942.32,2300.27)
    KEEP-OUT FAIL

The cells' NWell reaches 0.24 um beyond their sides (the kit's cell layouts), and the rows ended 0.12 um short of the keep-out's west edge (1942.08 against 1942.20 um), so every cell at a row's end put 0.12 um of well into the keep-out. Commit ``c264bf2`` ends those rows 0.24 um short of the edge, and also ends there each row whose top lies less than 0.39 um (the NWell's reach above a cell) below the keep-out; the floorplan check now refuses a cell whose well reaches into the keep-out. A side run of the floorplan, placement and global routing with the new rows at 6 threads passed the floorplan check at placement (utilization 53.74 %), and its repair at global routing ended at -0.595 ns against run 22's -0.998 ns at 8 threads; a whole run with the new rows has not been made.

Own checks
----------

Each own check of ``make signoff`` passed on this run's results and refused its bad input; none printed ``make signoff: ... failed``:

::

    SCAN FLUSH PASS: 8 chains, 12409 flip-flops, 1616 shift cycles, 64 state snapshots
    mbist_done_o rose at 235.8 us
    BIST PASS: report of 51 bytes matches the model, every macro passed
    RESET4 PASS
    utilization 53.79 % (cells 1558455 um2, macros 774802 um2, core 2082.72 x 2082.78 um)
    floorplan check passed
    routed layer check passed: 105091 of 105146 signal and clock nets routed on Metal1 to Metal5, 42 port pins above Metal5, each the bond pad of a pad cell
    KEEP-OUT PASS
    CURRENT DENSITY PASS: every segment and via is within the allowed density
    bist power: BIST 39.99 mW, sustained workload 42.79 mW
    handoff: 22 files in build/handoff

The routed layer check counts layers only: of the 55 nets without wires in its count, 42 are the pads' nets to their bond pads and 13 are this run's opens. The BIST's power splits into 25.05 mW of clocks, 9.07 mW of macros, 4.47 mW of registers and 1.31 mW of logic. The hand-off's pad order equals the committed one; its IR report reads 0.187 % for VDD and 0.218 % for VSS at 1.25 times the workload's power, and its current-density report a worst Metal1 rail at 31.4 % of its limit. The pad order, drop maps and integration notes in doc/ and runs/ stay those of the release run.

``make signoff`` ended with status 2, from the sign-off run's failure, 4 h 43 min after it started; it was not a whole run from synthesis, since the stages to routing were kept from run 22.

Not checked
-----------

- The ECO stage's fix (``5d028fe``) was run through the route session's first detailed route only, in a trial at 6 threads; its antenna rounds, stream and sign-off have not run.
- The rows ending short of the keep-out (``c264bf2``) were run to global routing only, at 6 threads rather than the pinned 8.
- The 13 unrouted nets carry no wire in this run's timing, so setup and hold on their paths read better than a routed design would.
- The release run (``signoff run --release``) was not made on this build.
