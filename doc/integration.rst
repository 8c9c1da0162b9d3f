Integration
===========

ofdmrx is delivered as a finished die, ``ofdmrx_chip``, in IHP SG13G2: 2844 × 2844 um with 62 pads in the kit's I/O cells, corner cells, I/O fillers, a seal ring and metal fill. The core runs from one 1.2 V supply and the pad ring from 3.3 V. The design is not signed off: the views below are of the release run, a clean checkout of commit ``92dbd0f`` (release 1.0) taken to the stream, signed off and handed off (*Run 15: release run*), and its open items are listed under Known limitations. Every figure here names the run that gives it.

Views
-----

``make handoff`` writes the views of a finished build to build/handoff, with a checksum file. It reads the flow's final database, stream and constraints, and the whole sign-off run on them (``RESULTS`` and ``RUN`` name other folders).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``ofdmrx_chip.gds``
     - The stream that DRC and LVS read, seal ring and fill included.
   * - ``ofdmrx_chip.lef``
     - Abstract of the die. Each port is a pin on its bond pads (TopMetal2, 70 × 70 um), and the keep-out is obstructed on Metal1 to Metal5. The other obstructions are the die's own metal, merged.
   * - ``lib/ofdmrx_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - Timing models of the die at its pins, from the routed database with extracted parasitics and the functional constraints.
   * - ``ofdmrx_chip.v``, ``ofdmrx_chip.pg.v``
     - Final netlist, without and with supply pins. The first leaves out fill, decap, antenna diodes, pad fillers, corners and bond pads.
   * - ``spef/ofdmrx_chip_CORNER.spef``
     - The sign-off's extraction at each corner.
   * - ``sdc/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - Constraints of the three modes. ``mbist.sdc`` reads ``func.sdc`` from its own folder.
   * - ``pad_order.rst``, ``pad_order.csv``
     - The pad order, read from the database.
   * - ``ir_report.txt``, ``density_report.txt``, ``drop_VDD.png``, ``drop_VSS.png``
     - Peak-load static IR drop and current density of the core grid, from the sign-off run.

Pads
----

The pads, their numbers, positions, bond pad centres, cells and functions are listed in the pad order table (*Pad order*). Pads are numbered counter-clockwise from the north end of the west side. The bond pads are 70 × 70 um on TopMetal2, with their centres 105 um in from the die edge. The pad pitch is 108 um on the west side, 134 um on the south, 152 um on the east and 175 um on the north.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Count
     - Use
   * - ``sg13g2_IOPadIn``
     - 29
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 13
     - every output, 16 mA drive, specified into 10 pF
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 5 and 5
     - core supply
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 5 and 5
     - pad ring supply

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pad pairs (pad numbers)
   * - ``VDD``, ``VSS``
     - 1.2 V
     - west (12, 11), south (25, 26 and 34, 35), east (43, 44), north (57, 56)
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - west (1, 2 and 20, 19), south (30, 31), east (37, 38), north (54, 53)

Only the core supply pads feed the core grid, each through straps of its own to the core ring. Every core supply pad must be bonded. The sign-off's IR analysis feeds the grid at these ten pads alone, and at the workload the pads carry the following currents (*Run 15: release run*).

.. list-table::
   :header-rows: 1

   * - Core supply pad
     - West
     - South, west
     - South, east
     - East
     - North
   * - ``VDD`` (mA)
     - 8.967
     - 2.475
     - 2.811
     - 8.449
     - 8.187
   * - ``VSS`` (mA)
     - 7.687
     - 4.825
     - 3.586
     - 7.306
     - 7.483

The worst static drop at the workload is 1.640 mV on VDD and 1.945 mV on VSS, 0.137 % and 0.162 % of 1.2 V, against 2 % at 1.25 times the power. The derivation of the grid and its margins are in the specification (*Specification*, section Power grid).

Power-up and reset
------------------

Both resets assert asynchronously and release synchronously in their own domain, through two register stages. The sequence at power-up is:

#. Hold ``core_rst_n_i`` and ``host_rst_n_i`` low, and ``test_mode_i`` and ``scan_en_i`` low, while VDD and IOVDD ramp.
#. Start ``core_clk_i``, ``smp_clk_i`` and ``host_clk_i``.
#. Release ``core_rst_n_i``. The core domain leaves reset on the second rising edge of ``core_clk_i`` after it, and the sample capture on the second rising edge of ``smp_clk_i``. The release starts the memory BIST.
#. Release ``host_rst_n_i`` with the timing of a host input (below). The host domain leaves reset on the second rising edge of ``host_clk_i``.
#. Wait for ``host_rx_ready_o`` before the first configuration packet. It rises only when both domains are out of reset and the crossing has been emptied, at least three host clock cycles after ``host_rst_n_i`` rises.

The two releases may come in either order. What a reset of one domain alone does is given in the interface document (*Interface*, section Resets). The supply sequence between VDD and IOVDD is that of the kit's pad cells. This design adds no rule of its own, and none was checked.

Clocks
------

All three clocks come from pads, and the die has no PLL or divider. They are asynchronous to one another.

.. list-table::
   :header-rows: 1

   * - Pad
     - Clock
     - Frequency
     - Source
   * - ``core_clk_i``
     - ``core_clk``
     - 133 MHz (7.518 ns), 25 MHz in scan shift
     - board oscillator, or the tester
   * - ``smp_clk_i``
     - ``smp_clk``
     - 5.333 MHz (187.5 ns)
     - forwarded by the RF transceiver with the samples
   * - ``host_clk_i``
     - ``host_clk``
     - 25 MHz (40 ns)
     - the host, which times the host link on it

The constraints allow each clock 225 ps of setup and 50 ps of hold uncertainty for jitter, and an edge of 1 ns at the pad. In test mode the clock on ``core_clk_i`` replaces the other two inside the die. The die's own clock insertion delay is counted in the pin timing below. At the slow corner the rising edge on ``core_clk_i`` reaches the clock pins 2.6 to 4.5 ns later (the timing model's shortest and longest clock tree paths).

Interface timing at the pins
----------------------------

The budgets that the board must keep are the requirements' (*Interface*, sections Sample interface and Host link). The die's own need at its pins, from the timing models of *Run 15: release run*, lies inside them at every corner. Outputs are given into 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Board budget
     - Die, slow corner
     - Die, fast corner
   * - ``smp_data_i``, ``smp_sync_i`` against ``smp_clk_i``
     - I and ``smp_sync_i`` change 2 to 40 ns after a falling edge and are captured on the next rising edge. Q changes 2 to 40 ns after a rising edge and is captured on the next falling edge.
     - setup 0.63 ns, hold 1.51 ns
     - setup 0.61 ns, hold 1.03 ns
   * - ``host_rx_valid_i``, ``host_rx_data_i``, ``host_rst_n_i`` against the rising edge of ``host_clk_i``
     - valid at most 18 ns after the edge, held at least 2 ns
     - setup 5.26 ns, hold -0.07 ns
     - setup 2.27 ns, hold 0.08 ns
   * - every output against the rising edge of ``host_clk_i``
     - valid at most 12 ns after the edge, held at least 0 ns
     - 6.97 to 8.94 ns
     - 2.74 to 3.70 ns

The sample hold needs the most care: the die asks for 1.51 ns at the slow corner, against the 2 ns that the transceiver guarantees. ``core_rst_n_i`` is asynchronous at the pin. ``test_mode_i`` is static.

Memory BIST
-----------

The BIST runs after every release of ``core_rst_n_i`` and on a BIST start packet (``0xA3``, ``0xA3``). It tests the twelve macros in four groups of three with March C- and takes about 235 us at 133 MHz (the power-on BIST window of the workload run, from 1.2 to 236.4 us, *Run 15: release run*). While it runs, samples are discarded, and a BIST started by a packet closes every frame in flight with a frame aborted packet.

At its end the chip drives ``mbist_done_o`` high and ``mbist_pass_o`` high if every macro passed, sets ``BIST_STATUS``, and sends a BIST report with a pass flag and a 32-bit signature per macro. The report is sent again after every release of ``host_rst_n_i``. A tester that sees only the pins waits for ``mbist_done_o`` and then reads ``mbist_pass_o``. The packet, the register and the fault-free signatures are given in the interface document (*Interface*, section Memory BIST). The BIST passed on the final netlist of the release run, done at 235.8 us in its simulation, with a report of 51 bytes that matches the model (*Run 15: release run*).

Scan test
---------

Every register is a scan flip-flop on one of eight chains, and every clock gate opens in test mode. In test mode the clock on ``core_clk_i`` drives every register, and the reset synchronizers pass the reset pins straight through.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input (pad)
     - Scan output (pad)
     - Flip-flops
   * - 0 to 4
     - ``host_rx_data_i[0]`` to ``[4]`` (22, 23, 24, 27, 28)
     - ``host_tx_data_o[0]`` to ``[4]`` (39 to 42, 45)
     - 1534 each
   * - 5 to 7
     - ``host_rx_data_i[5]`` to ``[7]`` (29, 32, 33)
     - ``host_tx_data_o[5]`` to ``[7]`` (46 to 48)
     - 1533 each

That is 12,269 flip-flops (the chain report of the release run). Chain 0 begins with the registers of the sample capture. The procedure is:

#. Hold ``test_mode_i`` high for the whole test, and ``core_rst_n_i`` and ``host_rst_n_i`` high. A low reset pin clears its domain at once in test mode.
#. Shift with ``scan_en_i`` high at 25 MHz on ``core_clk_i``, 1534 cycles for a full load. Drive the scan inputs at most 18 ns after a rising edge and hold them 2 ns after it. The scan outputs are valid 12 ns after a rising edge into 10 pF.
#. Capture with ``scan_en_i`` low for one cycle of the same clock. The shift constraints time the capture cycle at 25 MHz as well.
#. Hold the sample pins steady through shift and capture. They are not timed in test mode.

The scan flush through all eight chains passed on the final netlist of the release run (1,598 shift cycles, *Run 15: release run*). In its sign-off, shift-mode setup met at every register, but ``mbist_pass_o`` misses its output setup by 0.018 ns at the slow corner, and hold in shift mode misses at every corner, by up to 0.62 ns on paths from the scan inputs and between the sample-capture registers at the start of chain 0 (see Known limitations). No capture was simulated and no test patterns exist, so the fault coverage is not known.

Keep-out
--------

The keep-out is reserved for the process monitor and trim fuses that the product line puts on every die. It is the square from (1942.20, 1943.88) to (2462.88, 2464.56) um from the die origin, 520.68 um on a side, at the northeast corner of the core (the floorplan of the final database, *Run 15: release run*).

Only TopMetal1 and TopMetal2 cross it. They carry the core grid's mesh, straps 8 um wide with VDD and VSS alternating every 30 um, vertical on TopMetal1 and horizontal on TopMetal2. Below TopMetal1 it holds no cell, macro, wire, via or fill, and no TopVia1. The keep-out check of the final stream passed in *Run 15: release run*, and the abstract's check finds it obstructed on Metal1 to Metal5. Because the keep-out takes no fill, the 800 um density window over it misses the minimum Activ coverage of 25 % (AFil.g2), so DRC must be run again once the monitor and fuses are drawn in. The Metal2 and Metal3 coverage rules, which the second full pass missed in the same window (*Run 9: second full pass*), pass in the release run.

Power
-----

.. list-table::
   :header-rows: 1

   * - Power at the typical corner (mW)
     - Sustained workload
     - Power-on BIST
   * - Total
     - 37.28
     - 34.21
   * - Clock network
     - 22.63
     - 19.35
   * - Macros
     - 0.71
     - 9.07
   * - Leakage
     - 0.03
     - 0.03

The workload is four channels at option 1 MCS6 with three passes per symbol, after the power-on BIST. The BIST figure is of the same run, over the BIST alone (1.2 to 236.4 us). Both are sign-off power analyses of the final netlist with extracted parasitics (*Run 15: release run*). The pad ring's 3.3 V supply was not analysed. The BIST draws 8 % less than the workload, so design review row DR-12 is met. The grid was analysed only at the workload. The BIST's total lies below it, but 9.07 mW of the BIST sits in the macros against 0.71 mW in the workload, and its drop was not analysed.

Known limitations
-----------------

The functional limitations of this version are listed in the specification (*Specification*, section Known limitations). The die itself is not signed off. The sign-off of the release run fails, and these misses stand (*Run 15: release run*):

- Setup misses by 1.30 ns at the slow corner in the functional and BIST modes (950 endpoints, 372 ns in all), so the core does not reach 133 MHz at the slow corner. The worst paths run from the FFT's twiddle registers into its multiplier, and most of the failing endpoints are in the decoder's add-compare-select array and metric banks. Setup meets at the typical and fast corners, with 1.85 and 3.68 ns of slack.
- Hold misses by up to 0.105 ns at the fast corner in the functional and BIST modes (118 endpoints, spread over the FFT, the decoder and the sample write-back). Removal and recovery meet at every corner.
- In shift mode, hold misses by 0.62 ns at the slow corner (27 endpoints), 0.29 ns at the typical corner (13) and 0.28 ns at the fast corner (131). At the slow corner the paths run from the scan inputs (``host_rx_data_i``) into the first flip-flop of their chains and into the host receiver's registers, and a few run between neighbouring sample-capture registers at the start of chain 0 and between registers of the host link's crossings. The worst paths at the typical and fast corners are between the sample-capture registers, and the fast corner's misses also include the functional ones above. In the same mode ``mbist_pass_o`` misses its output setup by 0.018 ns at the slow corner.
- 44 clock pins exceed 150 ps of clock slew at the typical corner, 20 of them in the FFT's delay ``u_delay1``. The worst, 289.7 ps, is at a register of the sample write-back ``u_wb``.
- At the slow corner 20 pins break the slew limit (worst 2.946 ns against 2.507 ns) and 3 pins the capacitance limit (worst 333.6 fF against 300 fF). The ``A_BIST_WEN`` pin of ``u_surv0`` breaks the slew limit at the typical and fast corners.
- Three nets break an antenna rule (ratios 256, 367 and 206, at most 200).
- DRC misses the Activ coverage (AFil.g2) in the one density window over the keep-out.
- The fast timing model times the macros with their -55 C view, because they ship none at -40 C.

These are the misses of release 1.0. The latest whole run after it, *Run 21: the multiplier cut and the margins at global routing* (commit ``35b082b``), meets hold at every corner and mode and clock-pin slew, and misses setup at the slow corner by 1.228 ns (312 endpoints, 42.05 ns in all) on the BIST paths that cross the die, the output setup of ``mbist_pass_o`` in shift by 0.726 ns, 2 slew and 3 capacitance pins at slow, one M3Fil.h density window over the keep-out and 3 antenna nets. Its views are not those of the release, and the figures of these notes stay those of *Run 15: release run*.

What was not checked
--------------------

- Capture, test patterns and fault coverage of the scan test.
- Dynamic IR drop, the drop during the BIST, and the IOVDD rail.
- The pads' own current ratings, electrostatic discharge and latch-up, and simultaneous switching of the 13 16 mA outputs.
- The supply sequence between VDD and IOVDD.
- The timing models against the sign-off's port timing, and the views in any tool outside this flow.
- Package, bond wires and board.
