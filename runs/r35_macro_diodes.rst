Run 35: antenna diodes at the SRAM macros
=========================================

A stricter antenna check of the stream of ``7f58f2d`` found six nets over the antenna ratio limit of 200 of the technology LEF, all at SRAM inputs (``B_BIST_ADDR[1]`` of ``u_fft_dly1`` at 259 on Metal3, five more from 221 to 246), measured with the macros' own metal and gates and a diode or driver counted only from the metal that joins it, where the sign-off command's antenna check (check_antennas on the routed database) found none. Run 35 lays the chip out with diodes at the macros and runs a stricter antenna check on the stream.

The change
----------

Commit ``b617a2e``:

- flow/macro_diodes.tcl, at the start of global routing: a diode (``sg13g2_antennanp``) in the nearest row beyond the 40 um macro halo, on the pin's side, for each signal input of an SRAM macro, and one beside the cell of each gate input that an SRAM output drives. The legalization that follows puts them on sites.
- ``make antenna-final`` (scripts/strict_antenna.sh, tests/antenna/): a copy of the kit's KLayout antenna deck, generated at run time, in which a diode or driver counts only from the metal that joins it, run on the final stream with the macros' own layout. It fails on any gate whose cumulative ratio reaches its limit, and on a missing stream, report or rule category, a KLayout error or a time-out. ``make signoff`` runs it beside the sign-off run; ``make antenna``, in ``make ci``, shows it passing a short wire on a gate and failing a long bare wire and a long wire whose diode joins only on a higher metal.

scripts/strict_antenna.sh passed each of the three SRAM streams of the kit on its own, run before run 35.

Command
-------

``make -C flow cts_repair NUM_CORES=12 SIGNOFF_JOBS=12`` from an empty build folder at 14:28 on ``7f58f2d``'s stages (synthesis to the tree repair have the same inputs in ``b617a2e``), then ``make -C flow gds NUM_CORES=12 SIGNOFF_JOBS=12`` and ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` on ``b617a2e`` in the same checkout and build folder. The second and third commands kept the earlier stages by their input hashes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to placement
     - 14:43
     - utilization 53.94 % of the core (floorplan check)
   * - tree and its repair
     - 15:04
     - \-
   * - global routing
     - 15:43
     - 2,412 diodes at macro inputs and 512 at gates that macro outputs drive; after the stage's repair, 0 antenna nets
   * - detailed routing
     - 16:37
     - 0 violations; 7 antenna nets after the router's one round
   * - ECO stage, first pass
     - 17:17
     - extraction -1.13 ns (TNS -148.15 ns); 157 delay-line buffers removed; own estimate after four sizing rounds -0.09 ns (TNS -1.52 ns); 3,376 nets touched; antenna repairs of 24 and 2 nets, then none left
   * - ECO stage, second pass
     - 17:43
     - extraction of the first pass's routed database -0.30 ns (TNS -7.60 ns); 3 heavy stages buffered; own estimate -0.11 ns (TNS -2.54 ns); 628 nets touched; an antenna repair of 3 nets
   * - finishing stage and stream
     - 17:51
     - \-

Sign-off
--------

``signoff run signoff/ofdmrx_chip.toml --record -j 12`` (signoff 1.6d) from 17:52: ``SIGNOFF OPEN``, 28 groups passed, ``slack`` open on its pending rows (setup at slow in func and mbist), and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 35
     - Run 34
   * - setup at slow, func and mbist
     - -0.215 ns, 74 endpoints, TNS -3.685 ns
     - -0.399 ns, 93 endpoints, TNS -8.951 ns
   * - setup at typical, fast
     - +2.720 ns, +4.260 ns
     - +2.578 ns, +4.242 ns
   * - shift setup at slow, its output ``mbist_done_o``
     - +0.112 ns
     - +0.197 ns
   * - hold, slow / typical / fast
     - +0.081 / +0.086 / +0.049 ns
     - +0.093 (shift) / +0.115 / +0.052 ns
   * - removal, recovery (least)
     - +0.296 ns, +1.580 ns
     - +0.275 ns, +1.648 ns
   * - slew, capacitance, fanout
     - met in every mode and corner
     - met
   * - clock-pin slew at typical
     - 142.94 ps
     - 142.06 ps
   * - ``core_clk`` port skew in shift, slow
     - 0.642 ns
     - 0.702 ns
   * - static IR drop, worst rail
     - 0.168 % (2.02 mV, VSS)
     - 0.168 % (2.02 mV, VSS)
   * - workload power
     - 42.83 mW (the sign-off's clock figure 28.08 mW)
     - 42.49 mW
   * - antenna (check_antennas), DRC, LVS
     - 0 nets; clean; matched
     - 0 nets; clean; matched
   * - placed cells (sign-off's figure)
     - 110,460, of them 3,314 antenna diodes
     - \-

Of the 74 failing endpoints at slow, 2 are the Viterbi decoder's ``cm_wdata`` (-0.215 ns, from ``request_count``), 10 more lie in the decoder (metric bank, ACS and bank registers, -0.050 ns at most), 12 are the FFT's ``u_delay5`` ring entries (-0.135 ns), 49 the equalizer's ``out_fifo`` (-0.091 ns) and one in ``u_multiply1`` (-0.021 ns). The paths were not expanded further in this run.

The stricter antenna check
--------------------------

``make antenna-final`` on run 35's stream, 4 threads, from 17:52 to 18:37: ``ANTENNA FAIL``, 31 rules checked, 36 items. No SRAM pin and no gate that an SRAM output drives is over the limit. The items are 8 gates, the n and p transistor of one input in each of four standard cells, each flagged on the layers from the one where its ratio is reached up to TopMetal2:

.. list-table::
   :header-rows: 1

   * - Cell (input's location, um)
     - Ratio, limit 200
     - Reached at
   * - ``_224966_`` (``sg13g2_nand2_1``, 1552.1, 1540)
     - 200.45
     - Metal4
   * - ``u_gate_advance/u_cell_clone29`` (``sg13g2_slgcp_1``, 1826.1, 750)
     - 200.23
     - Metal3
   * - ``_222547_`` (``sg13g2_o21ai_1``, 1537.6, 1733)
     - 200.17
     - Metal4
   * - ``u_fe_timing/g_chan[2].line[2]`` (``sg13g2_sdfrbpq_1``, 603.2, 1790)
     - 200.10
     - Metal3

The cells were found from the items' locations on the final database in a side session. Their nets have drivers and no diode, and check_antennas passes them. They stay a miss against the limit of 200, listed in signoff/pending.

Own checks and hand-off views
-----------------------------

After the sign-off run, ``make signoff`` ran the project's own checks on run 35's final netlist, database and stream, each with its refusal of a bad input: scan flush through 8 chains and 12,427 flip-flops (1,618 shift cycles), the BIST on the netlist (every macro passed), the four-state reset check, the floorplan rules (utilization 53.94 %), the routed layers (106,933 of 106,975 signal and clock nets on Metal1 to Metal5, 42 port pins above, each a bond pad), the keep-out on the stream and the current density passed, and the BIST power (39.68 mW against the workload's 42.83 mW) passed. The stricter antenna check failed (above). ``make handoff`` wrote its 22 files. The layout picture and drop maps in ``runs/`` are this run's (``make picture``, ``make handoff-docs``). The pad order that ``make handoff-docs`` wrote differs from the committed one only in its first line, so the committed table stays.

Not checked
-----------

The distance of each diode from its pin after legalization is not part of any check. The failing setup paths were not expanded, and no repair was tried for the four antenna nets.
