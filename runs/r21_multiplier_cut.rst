Run 21: the multiplier cut and the margins at global routing
============================================================

Run 18 (``53a1503``) ended with setup at slow -0.902 ns (755 endpoints, TNS -133.5 ns), hold misses in func at fast and in shift at slow and fast, 40 clock pins over 150 ps, 22 slew and 5 capacitance pins, the shift output ``mbist_pass_o`` at -0.240 ns and 5 antenna nets. This run is one ``make signoff NUM_CORES=8`` from a clean clone of ``35b082b`` with an empty build folder, which adds to run 18's flow:

- the twiddle multipliers with the low bytes by nibbles (run 20, trial g);
- the scan enable in the shift hold repair at global routing (``67fd184``);
- margins in the repair at global routing taken from run 18's routed readings: 20 % slew, 15 % load, 0.08 ns hold in func and in shift, 0.1 ns setup, and 20 % of antenna ratio;
- an ``sg13g2_buf_4`` beside each register whose clock-pin slew at slow reads over 0.18 ns after the tree's balance.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement repair (placement parasitics, ideal clocks)
     - -0.294 ns, TNS -8.2 ns, 63 endpoints; utilization 53.79 %
   * - Repair after the tree (placement parasitics)
     - setup -0.07 ns, TNS -0.41 ns; hold +0.03 ns
   * - Balance at global routing
     - 253 branches delayed by 513 ``sg13g2_buf_8``; register clock arrival p50 4.072 to 5.035 ns at slow
   * - Clock-pin buffers
     - 108 registers over 0.18 ns at slow
   * - Repair at global routing
     - 166 buffers for design rules; setup -0.998 ns (TNS -365 ns counted against the 0.1 ns margin) when the 1,500 iterations ran out; 586 hold buffers; shift hold from -1.67 ns to +0.01 ns with 142 delay cells in three rounds
   * - Antenna repair at global routing
     - 421 nets within 20 % of a limit, none left after three rounds (291 jumpers, 367 diodes); no overflow (22.86 % of the derated resources)
   * - Detailed routing
     - 68 minutes; 6.41 m of wire; 3 antenna nets after the router's own rounds

A separate timing session on the global-routing database (global-route parasitics) read -0.901 ns at slow, worst on ``u_fft/u_rotate3`` and ``u_fft/u_stage7``, 881 endpoints; the worst path's launch and capture clocks came from two clones of the FFT's clock gate and arrived 0.77 ns apart (0.59 ns after reconvergence pessimism).

Sign-off
--------

::

    FAIL  electrical   16 of 34 items passed, 287 s
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core/u_pass_sched/g_chn[1].u_arb/mem_din[9]$_DFF_PN0_/Q 345.5 fF (at most 300)
    FAIL  slack        60 of 67 items passed, 310 s
            fail setup/func/slow_1p08V_125C: -1.2284 ns (at least 0), u_core/u_mbist_ctrl/report_index[1]$_DFFE_PN0P_/Q to u_core/u_mbist_ctrl/br_data[5]$_DFFE_PN0P_/D; 312 of 39048 endpoints miss, by 42.05 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.72555 ns (at least 0), u_core/u_host_tx/mbist_pass$_DFFE_PN0P_/Q to mbist_pass_o; 3 of 13 endpoints miss, by 1.988 ns in all
            fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ofdmrx_chip:slack:hold/func/fast_1p32V_m40C: remove the row
    FAIL  clocks       21 of 24 items passed, 423 s
            fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ofdmrx_chip:clocks:slew/func/typ_1p20V_25C: remove the row
    FAIL  drc          3 of 4 items passed, 2446 s
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 2000.00) in ofdmrx_chip
    PASS  lvs          26 of 26 items passed, 3295 s
    SIGNOFF FAIL ofdmrx_chip (not signed off): 23 passed; failed: drc, slack, clocks, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``clocks`` check and part of ``slack`` and ``electrical`` fail only because rows of run 18's pending list no longer have a miss under them; the list is regenerated from this run.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 18 (``53a1503``)
     - Run 21 (``35b082b``)
   * - Setup at slow, func and mbist (ns)
     - -0.902 (755 endpoints, TNS -133.5)
     - -1.228 (312 endpoints, TNS -42.05)
   * - Setup at typical / fast (ns)
     - +2.151 / +3.888
     - +2.164 / +4.077
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.085 / +0.083 / -0.014 (4 endpoints)
     - +0.148 / +0.092 / +0.029
   * - Hold in shift, slow / typical / fast (ns)
     - -0.475 (30 endpoints) / +0.083 / -0.018 (7 endpoints)
     - +0.080 / +0.078 / +0.029
   * - Shift output ``mbist_pass_o`` at slow (ns)
     - -0.240
     - -0.726
   * - Removal, worst (ns)
     - +0.357
     - +0.333
   * - Clock-pin slew at typical
     - 295.4 ps, 40 pins over 150 ps
     - 124.2 ps
   * - Slew and capacitance pins over (slow / typical / fast)
     - 22 and 5 / 1 and 0 / 1 and 0
     - 2 and 3 / 0 and 1 / 0 and 1
   * - ``core_clk`` port skew in shift at slow (ns)
     - 0.77
     - 0.81
   * - Antenna nets
     - 5
     - 3
   * - DRC
     - clean
     - one M3Fil.h window, (1600, 1600) to (2400, 2400) um, 24.615 % against 25 %
   * - Workload power (mW), of it clocks
     - 41.40, 26.89
     - 42.77, 28.28
   * - BIST power (mW), against the workload's
     - 38.41 against 41.40
     - 39.99 against 42.77
   * - IR drop, worst rail
     - 0.182 % (2.18 mV)
     - 0.174 % (2.09 mV)
   * - Standard-cell area after routing (mm\ :sup:`2`)
     - 1.793
     - 1.820
   * - Time at 8 threads
     - 2.0 h to GDS, 33 min of sign-off, about 2 h 55 in all
     - 2 h 21 to GDS, 55 min of sign-off, 3 h 16 to the sign-off verdict; own checks and hand-off after it

Diagnosis
---------

The FFT no longer sets the worst path. At slow its worst endpoints read -0.259 ns (``u_delay3``) and -0.251 ns (``u_multiply2``), and the total negative slack fell from -133.5 to -42.05 ns. The worst paths are now:

- ``u_mbist_ctrl/report_index`` to ``br_data`` (-1.228 ns, 6 endpoints): the select of the BIST report's data runs across the die, and a placement buffer ``sg13g2_buf_1`` drives 315 fF of routed wire with 1.52 ns of delay and 1.98 ns of slew. ``u_mbist_ctrl/g_word`` (-0.670 ns) and the BIST data pins of ``u_smp_mem1`` (``A_BIST_DIN``, -0.402 ns) are the other BIST paths that cross the die.
- the decoder's channel-memory write data ``u_vit/cm_wdata`` (-0.583 ns) and its metric banks and add-compare-select (-0.376 to -0.260 ns).

The shift output ``mbist_pass_o`` lost 0.486 ns against run 18. Its register drives 187 fF, and a placement buffer ``sg13g2_buf_2`` then drives 421 fF of wire to the buffer at the keep-out's corner (1.08 ns, 1.33 ns of slew). Both worst paths are undersized drivers on routed wire, which a repair on extracted parasitics would size; the flow has none in its chain yet (runs 16 and 19).

The one DRC miss is the Metal3 coverage of the 800 um window from (1600, 1600) to (2400, 2400) um, which holds the keep-out's southwest part: 24.615 % against 25 % (the density deck's marker; the tool's own line names the window's centre). Run 18 met it with the same fill scripts, so the routed Metal3 in that window fell; denser Metal3 fill beside the keep-out is the fix.

The hold misses of run 18 are gone at every corner and mode, the clock pins are all within 150 ps at typical, and the slew misses at typical and fast are gone. The routed capacitance of one register output, ``g_chn[1].u_arb/mem_din[9]`` (345.5 fF at typical against 300 fF), is new.

A side run of the global routing stage on this run's tree (4 threads) also brought every leaf group (the registers behind one clone of a clock gate or one leaf buffer) up to the 95th percentile of arrival with a chain in front of its driver: 976 of 2,580 groups took 999 buffers. Its own repair ended at -0.712 ns against -0.998 ns, but the finished database read -0.976 ns (966 endpoints) against -0.901 ns, so it was not taken.

The own checks of ``make signoff`` passed on the final netlist, database and stream (scan flush of 8 chains and 12,409 flip-flops, BIST, four-state reset, floorplan rules with 53.79 % utilization, routed layers, keep-out, current density, BIST power), each with its refusal of a bad input, and ``make handoff`` wrote its 22 files. The whole command took 3 h 32 min.

Not checked
-----------

No repair on extracted parasitics ran. The skew between the clones of the FFT's clock gate after global routing was read on one path only. The leaf-group balance was judged at global routing only.
