Integration
===========

ofdmrx is delivered as a finished die, ``ofdmrx_chip``, in IHP SG13G2: 2844 × 2844 um with 62 pads in the kit's I/O cells, corner cells, I/O fillers, a seal ring and metal fill. The core runs from one 1.2 V supply and the pad ring from 3.3 V. The design is not signed off: the views below are of the second full pass (commit ``0c4a1fc``, *Run 9: second full pass*), and its open items are listed under Known limitations. Every figure here names the run that gives it. *Run 13: hand-off views* is the hand-off of that database and its sign-off run.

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

Only the core supply pads feed the core grid, each through straps of its own to the core ring. Every core supply pad must be bonded. The sign-off's IR analysis feeds the grid at these ten pads alone, and at the workload the pads carry the following currents (*Run 13: hand-off views*).

.. list-table::
   :header-rows: 1

   * - Core supply pad
     - West
     - South, west
     - South, east
     - East
     - North
   * - ``VDD`` (mA)
     - 8.94
     - 2.42
     - 2.76
     - 8.27
     - 7.88
   * - ``VSS`` (mA)
     - 7.61
     - 4.72
     - 3.52
     - 7.15
     - 7.28

The worst static drop at the workload is 1.52 mV on VDD and 1.73 mV on VSS, 0.127 % and 0.144 % of 1.2 V, against 2 % at 1.25 times the power. The derivation of the grid and its margins are in the specification (*Specification*, section Power grid).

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

The constraints allow each clock 225 ps of setup and 50 ps of hold uncertainty for jitter, and an edge of 1 ns at the pad. In test mode the clock on ``core_clk_i`` replaces the other two inside the die. The die's own clock insertion delay is counted in the pin timing below. At the slow corner the rising edge on ``core_clk_i`` reaches the clock pins 2.1 to 4.9 ns later (the timing model's shortest and longest clock tree paths).

Interface timing at the pins
----------------------------

The budgets that the board must keep are the requirements' (*Interface*, sections Sample interface and Host link). The die's own need at its pins, from the timing models of *Run 13: hand-off views*, lies inside them at every corner. Outputs are given into 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Board budget
     - Die, slow corner
     - Die, fast corner
   * - ``smp_data_i``, ``smp_sync_i`` against each edge of ``smp_clk_i`` (I and ``smp_sync_i`` rising, Q falling)
     - valid at most 40 ns after the edge, held at least 2 ns
     - setup 0.81 ns, hold 1.48 ns
     - setup 0.50 ns, hold 0.95 ns
   * - ``host_rx_valid_i``, ``host_rx_data_i``, ``host_rst_n_i`` against the rising edge of ``host_clk_i``
     - valid at most 18 ns after the edge, held at least 2 ns
     - setup 4.00 ns, hold 0.52 ns
     - setup 1.82 ns, hold 0.36 ns
   * - every output against the rising edge of ``host_clk_i``
     - valid at most 12 ns after the edge, held at least 0 ns
     - 7.13 to 9.77 ns
     - 2.85 to 4.10 ns

The sample hold needs the most care: the die asks for 1.48 ns at the slow corner, against the 2 ns that the transceiver guarantees. ``core_rst_n_i`` is asynchronous at the pin. ``test_mode_i`` is static.

Memory BIST
-----------

The BIST runs after every release of ``core_rst_n_i`` and on a BIST start packet (``0xA3``, ``0xA3``). It tests the twelve macros in four groups of three with March C- and takes about 235 us at 133 MHz (the power-on BIST window of the workload run, *Run 9: second full pass*). While it runs, samples are discarded, and a BIST started by a packet closes every frame in flight with a frame aborted packet.

At its end the chip drives ``mbist_done_o`` high and ``mbist_pass_o`` high if every macro passed, sets ``BIST_STATUS``, and sends a BIST report with a pass flag and a 32-bit signature per macro. The report is sent again after every release of ``host_rst_n_i``. A tester that sees only the pins waits for ``mbist_done_o`` and then reads ``mbist_pass_o``. The packet, the register and the fault-free signatures are given in the interface document (*Interface*, section Memory BIST). The BIST passed on the final netlist of the second full pass, done at 235.8 us in its simulation (*Run 9: second full pass*).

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
     - 1501 each
   * - 5 to 7
     - ``host_rx_data_i[5]`` to ``[7]`` (29, 32, 33)
     - ``host_tx_data_o[5]`` to ``[7]`` (46 to 48)
     - 1500 each

That is 12,005 flip-flops (the chain report of the second full pass). Chain 0 begins with the registers of the sample capture. The procedure is:

#. Hold ``test_mode_i`` high for the whole test, and ``core_rst_n_i`` and ``host_rst_n_i`` high. A low reset pin clears its domain at once in test mode.
#. Shift with ``scan_en_i`` high at 25 MHz on ``core_clk_i``, 1501 cycles for a full load. Drive the scan inputs at most 18 ns after a rising edge and hold them 2 ns after it. The scan outputs are valid 12 ns after a rising edge into 10 pF.
#. Capture with ``scan_en_i`` low for one cycle of the same clock. The shift constraints time the capture cycle at 25 MHz as well.
#. Hold the sample pins steady through shift and capture. They are not timed in test mode.

The scan flush through all eight chains passed on the final netlist of the second full pass (1,565 shift cycles, *Run 9: second full pass*). Shift-mode setup met at every corner in that sign-off, while hold in shift mode misses by up to 0.61 ns on functional paths into a clock gate's enable (see Known limitations). No capture was simulated and no test patterns exist, so the fault coverage is not known.

Keep-out
--------

The keep-out is reserved for the process monitor and trim fuses that the product line puts on every die. It is the square from (1942.20, 1943.88) to (2462.88, 2464.56) um from the die origin, 520.68 um on a side, at the northeast corner of the core (the floorplan of the final database, *Run 13: hand-off views*).

Only TopMetal1 and TopMetal2 cross it. They carry the core grid's mesh, straps 8 um wide with VDD and VSS alternating every 30 um, vertical on TopMetal1 and horizontal on TopMetal2. Below TopMetal1 it holds no cell, macro, wire, via or fill, and no TopVia1. The keep-out check of the final stream passed in *Run 9: second full pass*, and the abstract's check finds it obstructed on Metal1 to Metal5. Because the keep-out takes no fill, the 800 um density window over it misses the Metal2 and Metal3 minimum coverage, so DRC must be run again once the monitor and fuses are drawn in.

Power
-----

.. list-table::
   :header-rows: 1

   * - Power at the typical corner (mW)
     - Sustained workload
     - Power-on BIST
   * - Total
     - 36.51
     - 39.93
   * - Clock network
     - 22.42
     - 19.10
   * - Macros
     - 0.70
     - 14.60
   * - Leakage
     - 0.03
     - 0.03

The workload is four channels at option 1 MCS6 with three passes per symbol, after the power-on BIST. The BIST figure is of the same run, over the BIST alone. Both are sign-off power analyses of the final netlist with extracted parasitics (*Run 9: second full pass*). The pad ring's 3.3 V supply was not analysed. The BIST draws 9 % more than the workload, which the design review required it not to (see Known limitations). The grid was analysed only at the workload. The BIST's extra power lies within the grid's 25 % margin in total, but it sits in the macros, and its drop was not analysed.

Known limitations
-----------------

The functional limitations of this version are listed in the specification (*Specification*, sections Known loss and Known limitations). The die itself is not signed off, and these misses of the second full pass stand (*Run 9: second full pass*):

- Setup misses by 5.95 ns at the slow corner (1,780 endpoints) and by 0.49 ns at the typical corner, in the decoder's traceback and the BIST's compare paths, so the core does not reach 133 MHz at the slow corner.
- Hold misses by up to 0.61 ns and removal by up to 0.41 ns, on the decoder's metric state into a clock gate's enable and on the core reset's synchronizer into the traceback's resets.
- 327 pins break the slew limit and 90 the capacitance limit at the slow corner, and 212 clock pins at the decoder's metric banks exceed 150 ps of clock slew.
- Two nets break an antenna rule (ratio 218 and 203, at most 200).
- DRC misses Metal2 and Metal3 fill coverage in the one density window over the keep-out.
- The BIST draws more power than the workload.
- The fast timing model times the macros with their -55 C view, because they ship none at -40 C.

What was not checked
--------------------

- Capture, test patterns and fault coverage of the scan test.
- Dynamic IR drop, the drop during the BIST, and the IOVDD rail.
- The pads' own current ratings, electrostatic discharge and latch-up, and simultaneous switching of the 13 16 mA outputs.
- The supply sequence between VDD and IOVDD.
- The timing models against the sign-off's port timing, and the views in any tool outside this flow.
- Package, bond wires and board.
