Run 11: BIST power
==================

The second full pass measured the power-on BIST above the sustained decoding that sizes the grid, which misses review row DR-12. This run traced the BIST window's power to its instances, changed the BIST's write data (commit ``e6d0b72``), and compared the old and the new netlist at placement.

Diagnosis
---------

The sign-off power check of the second full pass read both windows from one workload run, the BIST from 1,200 to 236,420 ns and the decoding after it::

    total  39.93 mW on the run test=workload, mode func, corner typ_1p20V_25C    (signoff/ofdmrx_chip_bist.toml)
    total  36.51 mW on the run test=workload, mode func, corner typ_1p20V_25C    (signoff/ofdmrx_chip.toml)

.. list-table:: Before, routed database of the second full pass (mW)
   :header-rows: 1

   * - Part
     - Sustained workload
     - Power-on BIST
   * - Clock network
     - 22.42
     - 19.10
   * - Registers
     - 8.40
     - 4.40
   * - Combinational
     - 4.81
     - 1.77
   * - Macros
     - 0.70
     - 14.60
   * - Pads
     - 0.17
     - 0.06
   * - Total
     - 36.51
     - 39.93

The excess is all in the macros. Clock, registers and logic draw 10.4 mW less during the BIST than during decoding. The check's instance table, read against its own activity annotation, shows what still toggles during the BIST:

- The ``core_clk`` tree above the clock gates runs at 133 MHz in both windows. It has 643 buffers (16.7 mW) and ends at 552 clock gates, 568 ungated registers and the SRAM branch. The flow clones every gate with more than 32 sinks down to the leaf level, so this tree runs whatever the gates do.
- Of 562 clock gates, 500 stay closed through the whole BIST. Of the 61 that open part of the time, 30 are the BIST's own (MISR, wrapper output and high-half gates) and 31 sit in the host link, the sample capture and the controller's address counter. One deinterleaver gate with an active-low enable stays open, with 12 registers behind it.
- 580 registers are clocked in every cycle (3.44 mW). They are the controller's 59, the ungated control registers of the idle datapath (pass scheduler, equalizer, deinterleaver, decoder, arbiters and queues) and the host FIFOs. 1,386 registers are clocked part of the time (0.93 mW), mostly collars and wrapper output registers, and 10,039 not at all.
- The macros take 14.60 mW. Their BIST data pins take 5.56 mW of it, by the Liberty energies and the annotated toggle rates. One register, ``bist_data``, drove all 512 data pins of the 14 ports and changed 104 million times a second, because in the paired elements of the march the read compare value and the write data alternate. The rest is the clock-pin energy of the marching ports' accesses. The buffer tree of ``bist_data`` added 0.53 mW in 128 buffers.

The unit clock gates and the collars of idle groups are therefore already closed. What the BIST adds is data-pin toggling on ten or eleven idle ports and on every read.

Fix
---

``mbist_ctrl`` keeps one write data register per group and one per port B of the two-port macros. Each is loaded only by a write of its own group and port, so the data pins move at element boundaries alone, 126 times in a whole BIST over all 14 ports. The compare value has its own register. Writes, reads, signatures, pass flags, BIST_EN, the enables around its edges and the BIST's length are unchanged (done at 236,420 ns in both netlists).

The unit bench of the controller now checks that the write data of a port moves only with a write of that port. It refused a copy of the controller that loads every group's data in every cycle, while that copy's signatures still matched.

Comparison at placement
-----------------------

The old netlist (main at ``eab53d4``) and the new one were placed in their own flow folders with ``make -C flow place NUM_CORES=4``. Sign-off's power check was run on each placed database with both configurations, through a results folder that links ``6_final.odb``, ``6_final.sdc`` and ``1_2_yosys.v`` to the placed files (``-D results=``). All four runs failed in extraction::

    ERROR power        0 of 1 items passed, 342 s
            error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log
    [WARNING RCX-0107] Nothing is extracted out of 92350 nets!

So the sign-off check cannot judge a placed database. Its activity step had finished first, and the bench passed on both placed netlists. The nearest comparison is OpenROAD's ``report_power`` on each placed database, with that activity annotation, the kit's typical Liberty and placement parasitics (``estimate_parasitics -placement``). It has no clock tree and no routed wire, so only the difference between the two netlists carries over. The macro figure does not depend on wiring, and the old netlist's 14.60 mW at placement matches the routed figure above.

.. list-table:: Placement, report_power on each placed database (mW)
   :header-rows: 1

   * - Part
     - BIST, old
     - BIST, new
     - Workload, old
     - Workload, new
   * - Registers
     - 4.34
     - 4.34
     - 8.40
     - 8.44
   * - Combinational
     - 1.34
     - 0.86
     - 4.04
     - 4.10
   * - Clock gates, no tree
     - 0.69
     - 0.69
     - 0.94
     - 0.94
   * - Macros
     - 14.60
     - 9.07
     - 0.68
     - 0.68
   * - Pads
     - 0.64
     - 0.64
     - 0.75
     - 0.75
   * - Total
     - 21.61
     - 15.60
     - 14.80
     - 14.90

The BIST window drops by 6.01 mW and the workload window rises by 0.10 mW with the new placement. Applied to the routed figures, the BIST would draw about 33.9 mW against about 36.6 mW for the workload. This is an estimate until a routed database is measured.

The placements themselves are alike. Setup at slow with placement parasitics reads -0.17 ns (TNS -0.50 ns) on the new database and -0.27 ns (TNS -1.54 ns) on the old. Cell area is 1.494 and 1.493 mm\ :sup:`2`, and the placer's overflow ended at 0.100 and 0.099.

Tests on the new RTL
--------------------

``make unit``, ``make function`` (9 of 9 bench runs, coverage 98.6 % of lines and 97.8 % of branches, 27 of 30 and 19 of 20 mutants caught, none drawn in the changed code), ``make -C tests/acs`` (15,064 cycles at ``ACS_UNITS`` 16 and 7,971 at 64), ``make reset4`` and ``make bist-power`` pass.

Not checked
-----------

- The routed sign-off power of the new netlist was not run, so R12 stays open in signoff/pending until ``make bist-power-final`` of the next full pass.
- The clock tree above the gates (16.7 mW) is unchanged and is now the largest part of the BIST's power. A gate per unit would not stop it while the flow clones gates to the leaf level.
- The power analysis weights each clock-pin condition of a macro by independent pin probabilities, so the access energy of the marching ports is an estimate. Per-group write and read enables would lower that figure without saving any access, so they stay shared.
- The pending rows that name ``u_mbist_ctrl/bist_data$_DFF_PN0_`` refer to a register that the new netlist no longer has.
