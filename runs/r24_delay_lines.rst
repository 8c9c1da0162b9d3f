Run 24: delay lines on the worst setup paths, and the ECO stage's design rules on extracted nets
===============================================================================================

Run 24 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a clean clone of ``1a1a224`` with an empty build folder, started at 00:47. It is the first whole run with the keep-out check that reads the wells (``983e0d0``), the rows that keep the cells' wells out of the keep-out (``c264bf2``) and the route guides for the ECO stage's new nets (``5d028fe``). The thread count is 12 rather than 8, so that the run could reach its sign-off within one session; its detailed routes differ from an 8-thread run's. While the route stage ran, the clone was moved to ``9d93e68`` (02:25), whose only flow change is the ECO stage's script (below); the stages before the ECO stage keep their input hashes, so their results are those of a run from ``9d93e68``. The ECO stage stopped on a name lookup (04:52, below); the clone was moved to ``5f7b4fd``, which fixes it, and ``make signoff`` with the same settings went on from the ECO stage, the earlier stages kept by their hashes.

Delay lines
-----------

Run 23's worst setup path at slow, ``u_delay3/g_ring.pointer[1]`` to ``g_entry[11].value_im[0]`` (-0.315 ns), reads, from the sign-off run's extracted parasitics with an own ``report_checks`` on the final database::

     1  32.0049  0.1231  0.1208   5.4414 ^ _240463_/Y (sg13g2_nand2_2)
    ...
     2  31.6921  0.1782  0.2298   6.6009 v _242092_/Y (sg13g2_nand2_2)
     1   9.6275  0.0484  0.1984   6.7994 v rebuffer50568/X (sg13g2_buf_2)
     1   5.5805  0.0439  0.1177   6.9171 v rebuffer50567/X (sg13g2_buf_1)
    ...                                                 (36 more, 3 to 13 fF each)
     1   5.3547  0.0425  0.1060  10.9782 v rebuffer50531/X (sg13g2_buf_1)
     2   7.5343  0.1664  0.1753  11.1534 ^ _242689_/Y (sg13g2_o21ai_1)

Thirty-eight buffers in a row, each driving only the next, all within about 20 by 23 um at (590, 2188) to (612, 2211) um, add about 4.2 ns at slow. The hold slack through them is +5.22 ns at slow with ideal clocks. The paths into ``u_multiply2/upper_product[7]`` (scan data, 50 such buffers, hold slack +2.50 ns at fast in func and shift) and ``u_multiply2/out_im[9]`` (16 buffers) are the same kind. The cells are named ``rebuffer``: 197 of them appear in run 22's ``4_1_cts.odb`` and none in ``3_4_place_resized.odb``, so the clock-tree stage's setup repair (197 buffers inserted) made the first lines; its hold repair names its cells ``hold`` (1,037 in the same database). The line of 50 is numbered after the clock-tree buffers, from the global-route stage's repair.

Commit ``9d93e68`` removes them in the ECO stage before its repair: on every path that fails setup by the session's own timing (slack under 0.05 ns), a run of three or more buffers in a row, each driving only the next on a signal net and spaced less than 20 um apart on average, is taken out with ``remove_buffers``, and the hold repair that follows puts back only what hold needs on the extracted nets. The clock path's buffers are left alone (their nets are of type CLOCK; a first try without that test listed clock-tree buffers). Two things were learnt on the way: ``remove_buffers`` given names that it does not find removes every buffer of the design (23,286 in a trial), so the script checks that every name is found and that the instance count drops by exactly the number removed; and inside the global router's incremental mode the removal fails with ``GRT-0703`` (a merged net's loaded route misses its new pin), so the removal runs before that mode starts, and a merged net keeps the guides of one of its pieces.

The same commit changes the drivers of nets that stay over a slew or capacitance limit on the extracted parasitics after ``repair_design``: a buffer or an inverter takes the next size, any other driver gets a ``sg13g2_buf_4`` after it (``insert_buffer`` needs explicit buffer and net names; without them it crashed in the name maker). Pad pins are left out.

Trial on run 23's databases
---------------------------

The ECO stage's two sessions were run by hand at 3 threads on run 23's ``5_3_fillcell.odb`` and extracted parasitics (``/var/cache/trial_eco3``, script of ``9d93e68``):

.. list-table::
   :header-rows: 1

   * - ECO functional session, its own estimate at slow
     - Run 23 (``1ac03ff``)
     - Trial (``9d93e68``)
   * - Before
     - -1.23 ns, TNS -42.05 ns
     - -1.23 ns, TNS -42.05 ns
   * - Delay-line buffers removed
     - \-
     - 159 (TNS -38.27 ns after the removal)
   * - Drivers changed for design rules on extracted nets
     - \-
     - 3: a buffer after ``_258644_``; ``place39108`` and ``place41552`` one size up
   * - After repair
     - -0.19 ns, TNS -3.71 ns
     - -0.13 ns, TNS -2.14 ns (59 endpoints, worst ``u_stage4/out_re[18]``)
   * - Hold buffers
     - 18, hold +0.05 ns
     - 18, hold +0.05 ns
   * - Slew and capacitance pins over, off the pads
     - 2 slew, 1 capacitance (before and after)
     - none after

The route session then found every signal net with wires or a guide, 1,148 nets touched, and its first detailed route went from 6,123 to 0 violations; 14 antenna nets took 24 diodes. The trial's stream and sign-off were not run, so its opens, setup and slew at sign-off are not known. What is left on the worst path is the FFT's ``u_stage4`` adder, a carry chain of about 30 gates behind the delay-line read select, which sizing does not close; a register cut there, or a faster adder, is an RTL change that a later run must make.

Run 24 to the ECO stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads)
     - Ended
     - Figures
   * - Synthesis to placement
     - 01:11
     - placement repair -0.597 ns (run 22 -0.29 ns)
   * - Clock tree and its repair
     - 01:48
     - setup -0.001 ns after the clock-tree stage's repair, hold +0.030 ns
   * - Global route and its repair
     - 02:58
     - setup -0.595 ns, TNS -124.4 ns, 1,752 endpoints (run 22 -0.998 ns); shift hold met after three rounds of delay cells
   * - Detailed route
     - 04:40
     - 45,498 to 0 violations in 17 iterations (80 min), 104 diodes, a second route to 0, 4 antenna nets left for the ECO stage
   * - ECO functional session, its own estimate
     - 04:52 (stopped)
     - before -1.11 ns, TNS -68.74 ns; 63 delay-line buffers removed; then the design-rule step stopped on ``u_core/u_smp_mem1/dout[12]$_DFF_PN0_/Q``, whose name the database keeps escaped (fixed in ``5f7b4fd``)
   * - ECO functional session again (``5f7b4fd``), its own estimate
     - 05:00
     - before -1.11 ns, TNS -68.74 ns; 63 delay-line buffers removed (TNS -69.02 ns right after the removal, before the repair); a buffer after the driver of ``_039002_`` for design rules; after the repair -0.15 ns, TNS -4.71 ns, 112 endpoints (worst ``u_eq/out_fifo[1]``), 7 hold buffers, hold +0.05 ns, no slew or capacitance pin over off the pads
   * - ECO route session, shift mode, its own estimate
     - 05:03
     - before -0.58 ns, after its sizing -0.14 ns (run 23: -0.73 to +0.12 ns), hold +0.05 ns; 1,315 nets touched, every signal net with wires or a guide; detailed route started

Run 24 from the ECO route to its own checks
-------------------------------------------

The rest of run 24 ran on ``5f7b4fd`` with the same settings; the figures below are from its log and from the sign-off run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Step (12 threads)
     - Ended
     - Figures
   * - ECO route session: first detailed route
     - 05:38
     - 7,619 to 0 violations in 8 iterations (35 min); 18 antenna nets, 40 diodes
   * - ECO route session: antenna rounds
     - 06:12
     - 1,608 to 0 violations (20 min), 1 antenna net, 1 diode; 56 to 0 violations (15 min), no antenna net
   * - Finish and stream, fill and seal ring
     - 06:32
     - ``6_final.gds``
   * - ``signoff run signoff/ofdmrx_chip.toml --record`` (12 jobs)
     - 07:44
     - SIGNOFF FAIL: 23 groups passed; routing, lvs, parasitics, slack and electrical failed (below)
   * - BIST power, own checks, hand-off views
     - 08:09
     - every own check passed and refused its bad inputs; 22 hand-off files

Sign-off
--------

The failed groups, from the tool's summary:

- routing, lvs, parasitics (three corners), electrical (slew and capacitance in func, shift and mbist at slow) and slack (output setup in shift at slow) each failed only with "nothing fails under the pending row ... remove the row": the 13 open nets of run 23, its two slew pins, its capacitance pin and its 0.085 ns output miss are gone. Routing found no open net, LVS matched (26 of 27 items; the 27th is the stale row) and every loaded net has parasitics.
- ``setup/func/slow_1p08V_125C`` and ``setup/mbist/slow_1p08V_125C``: -0.2267 ns, ``u_eq/m_scale[0]`` to ``u_eq/out_fifo[1]``, 103 of 39,047 endpoints, TNS -11.76 ns (run 23: -0.315 ns, 83 endpoints, TNS -8.59 ns). By endpoint group: the equalizer's ``out_fifo`` from ``m_scale`` (-0.227 ns, 60 endpoints), the Viterbi ACS unit's ``g_second_bank`` registers (-0.197 ns, 14), its ``path_metric`` (-0.145 ns), the Viterbi ``cm_wdata`` (-0.144 ns), four clock-gate enables (``_293210_`` to ``_293213_``, down to -0.136 ns), the metric bank (-0.112 ns), ``u_multiply2/lower_product`` (-0.072 ns) and ``u_fe_timing/blank_pulse`` (-0.045 ns). The FFT's delay-line read select, run 23's worst path, no longer fails.

The worst path's data part is 6.95 ns of logic from 4.67 to 11.62 ns, with four single-fanout buffers on it (``rebuffer50348``, ``rebuffer50328``, ``rebuffer50314`` and ``rebuffer53353``, 0.14 to 0.19 ns each); its capture clock, behind the equalizer's output clock gate, arrives 0.38 ns before the launch clock behind ``u_gate_m`` (0.17 ns of it given back as reconvergence pessimism). The ECO stage's own estimate was -0.15 ns, TNS -4.71 ns, so the legalization and the route of the changed cells cost about 0.08 ns.

.. list-table:: Run 24, sign-off timing (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Removal
   * - func and mbist, slow
     - -0.227 (TNS -11.76)
     - +0.053
     - +1.043
   * - func and mbist, typical
     - +2.648
     - +0.101
     - +0.654
   * - func and mbist, fast
     - +4.233
     - +0.047
     - +0.410
   * - shift, slow / typical / fast
     - +0.107 / +4.461 / +6.704
     - +0.053 / +0.101 / +0.047
     - +0.727 / +0.953 / +1.055

Recovery is +1.045 ns or more everywhere. Other figures: clock-pin slew 143.3 ps at typical, core_clk port skew 0.671 ns in shift, IR drop 0.162 % (1.945 mV), workload power 42.84 mW (clock network 28.40 mW), power-on BIST 40.16 mW (clocks 25.22, macros 9.07, registers 4.45, logic 1.32 mW), 105,973 placed cells, cell area 1.8237 mm2, utilisation 59.9 % by the tool's figure, DRC clean (3,629 s), no antenna net.

Own checks
----------

Scan flush (8 chains, 12,409 flip-flops, 1,616 shift cycles), the netlist BIST run (report of 51 bytes as the model's, every macro passed), the four-state reset check, the floorplan check, the routed-layer check (105,226 of 105,268 signal and clock nets on Metal1 to Metal5, 42 bond-pad pins above), the keep-out check, the current-density check and the BIST power check (40.16 mW against 42.84 mW) passed, and each refused its bad inputs. The drop maps read 1.945 mV on VDD (13 feed points) and 1.944 mV on VSS (10 feed points).

Not done in run 24: the release run (``--release``) and the stricter antenna deck; the sign-off's figures above are its own, not checked by another tool.
