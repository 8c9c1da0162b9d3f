Run 36: antenna diodes at gate inputs near the ratio limit
==========================================================

On run 35's stream the project's stricter antenna check (``make antenna-final``, a copy of the kit's deck in which a diode or driver counts only from the metal that joins it) read four standard-cell gate inputs at 200.10 to 200.45 against the limit of 200. check_antennas read the same inputs on run 35's final database at 199.14 to 199.86, so the repair of the ECO stage, which acts on check_antennas's violations, left them. ``repair_antennas -ratio_margin 5`` on a detailed route, tried in a side run before this one, inserted the same diodes as without the margin. Run 36 adds diodes at every gate input that check_antennas reads within 3 % of its limit.

The change
----------

Commits ``61095c4`` and ``98c71fc``:

- flow/antenna_margin.tcl: for each signal net with a wire and a standard-cell input, an upper bound of its routed metal area (0.2 um wide segments from the decoded wire, with allowances for line ends, via landings and patches) over its smallest gate area from the cells' LEF. Nets whose bound reaches 97 % of the metal limit (200), whose via count could reach 97 % of the cut limit (20), that have a non-default rule or an input without a LEF gate area (pads) are checked one by one with ``check_antennas -net -verbose``, its report read back from a string. Each gate input at or above 97 % of its limit on any layer gets a diode (``sg13g2_antennanp``, named ``margin_diode_N``) at its cell. An unparsed report line, a failed check, an unknown pin or no net checked stops the stage.
- flow/eco_route.tcl: the antenna loop after the ECO stage's detailed route runs a ``repair_antennas`` round while check_antennas finds a violation, and otherwise a margin round (two at most): the diodes are created after every other cell is locked, legalized, their nets routed again globally and, with their wires removed, in the next detailed route.
- The first start of this run (on ``61095c4``) stopped in the first ECO pass with ``DPL-0033``: the diodes were created before the lock and were held on their gates' cells. ``98c71fc`` creates them after it.

Before the run, on run 35's final database (side sessions, 4 threads): the bound left 95,281 of 105,087 nets out and the scan of the other 9,806 took 248 s; it found 15 inputs at or above 97 %, the four that the stricter check failed at the top (199.86, 199.60, 199.31, 199.14), then 198.09 and 197.89 and nine from 194.26 to 195.98. A sample of every thirtieth net (3,460 nets with a default rule) was checked whole against the bound: no net's metal or cut ratio exceeded it, the closest at 0.96 of its bound. A side session on run 35's routed database (the second ECO pass's result, fill removed, 3 threads) ran the margin round alone: the 15 diodes were legalized beside their cells, the detailed route ended with 0 violations, check_antennas found no violation and the scan found no input left within the margin.

Command
-------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` on ``98c71fc`` at 23:44 in the checkout and build folder of run 35. The stages up to detailed routing kept run 35's results by their input hashes; the ECO stage, its second pass, the finishing stage, the stream and the sign-off ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - ECO stage, first pass
     - 00:40
     - as in run 35 up to the antenna loop: antenna repairs of 24 and 2 nets (45 and 3 diodes), then none; the margin scan checked 9,796 nets and found the same 15 inputs; 15 diodes on 14 nets, routed again; the scan after it found none
   * - ECO stage, second pass
     - 01:11
     - extraction -0.30 ns (TNS -7.57 ns); own estimate -0.11 ns; 668 nets touched; an antenna repair of 2 nets (11 diodes); the margin scan (9,808 nets) found no input within 3 %
   * - finishing stage and stream
     - 01:19
     - \-

The first pass took 56 minutes (run 35: 40), the second 30 (run 35: 26). The margin round's incremental global route wrote its congestion report to a file in the flow folder with a control character for a name, since no report file was given; a later commit names the file (flow/eco_route.tcl), a change to a report path alone.

Sign-off
--------

``signoff run signoff/ofdmrx_chip.toml --record -j 12`` (signoff 1.6d) from 01:19 to 02:02: ``SIGNOFF OPEN``, 28 groups passed, ``slack`` open on its pending rows (setup at slow in func and mbist), and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 36
     - Run 35
   * - setup at slow, func and mbist
     - -0.136 ns, 68 endpoints, TNS -3.138 ns
     - -0.215 ns, 74 endpoints, TNS -3.685 ns
   * - setup at typical, fast
     - +2.720 ns, +4.260 ns
     - +2.720 ns, +4.260 ns
   * - shift setup at slow, its output ``mbist_done_o``
     - +0.112 ns
     - +0.112 ns
   * - hold, slow / typical / fast
     - +0.082 / +0.086 / +0.051 ns
     - +0.081 / +0.086 / +0.049 ns
   * - removal, recovery (least)
     - +0.296 ns, +1.588 ns
     - +0.296 ns, +1.580 ns
   * - slew, capacitance, fanout
     - met in every mode and corner
     - met
   * - clock-pin slew at typical
     - 143.19 ps
     - 142.94 ps
   * - ``core_clk`` port skew in shift, slow
     - 0.642 ns
     - 0.642 ns
   * - static IR drop, worst rail
     - 0.168 % (2.02 mV, VSS)
     - 0.168 % (2.02 mV, VSS)
   * - workload power
     - 42.83 mW (the sign-off's clock figure 28.08 mW)
     - 42.83 mW
   * - antenna (check_antennas), DRC, LVS
     - 0 nets; clean; matched
     - 0 nets; clean; matched
   * - placed cells (sign-off's figure)
     - 110,478, of them 3,328 antenna diodes (2,924 at the macros, 15 at the margin, 389 from the repairs)
     - 110,460, of them 3,314 antenna diodes
   * - cell area
     - 1.861 mm²
     - 1.861 mm²

Of the 68 failing endpoints at slow, 12 are the FFT's ``u_delay5`` ring entries (-0.136 ns, from the ring's pointer), 48 the equalizer's ``out_fifo`` (-0.086 ns, from ``m_scale``), 7 lie in the Viterbi decoder (metric bank -0.043 ns, ACS registers -0.041 ns at most over 5 endpoints, one bank register -0.002 ns) and one in ``u_multiply1`` (-0.025 ns). The decoder's ``cm_wdata``, run 35's worst endpoint at -0.215 ns, has +0.147 ns at least. The run changes no logic; the second ECO pass starts from a first pass whose routes differ in the 14 rerouted nets and in the DRC repairs around them, and its timing repair took other paths from there. The paths were not expanded further.

The stricter antenna check
--------------------------

``make antenna-final`` on run 36's stream, 4 threads, from 01:19 to 02:02: ``ANTENNA PASS``, 31 rules checked, 0 violations. No gate input, at a macro or in the standard cells, is over the limit of 200.

Own checks and hand-off views
-----------------------------

After the sign-off run, ``make signoff`` ran the project's own checks on run 36's final netlist, database and stream, each with its refusal of a bad input: scan flush through 8 chains and 12,427 flip-flops (1,618 shift cycles), the BIST on the netlist (every macro passed), the four-state reset check, the floorplan rules (utilization 53.94 %), the routed layers (106,937 of 106,979 signal and clock nets on Metal1 to Metal5, 42 port pins above, each a bond pad), the keep-out on the stream and the current density passed, and the BIST power (39.68 mW against the workload's 42.83 mW) passed. ``make handoff`` wrote its 22 files. ``make signoff`` ended with status 0. The layout picture and drop maps in ``runs/`` are this run's (``make picture``, ``make handoff-docs``). The pad order that ``make handoff-docs`` wrote differs from the committed one only in its first line, so the committed table stays.

Not checked
-----------

The bound that leaves nets out of the margin scan was compared with check_antennas on a sample of 3,460 nets, not on every net. The margin of 3 % rests on the differences seen in run 35 (at most 0.6 % between the two checks on the four failing inputs); the stricter check gives no ratio for the inputs that pass, so the margin left on this stream is not known. The failing setup paths were not expanded.
