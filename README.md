# ofdmrx

ofdmrx is a four-channel IEEE 802.15.4g MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of the second full pass (run record runs/r09_second_pass.rst), drawn by `make picture` (scripts/layout_png.py).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | bench `test=workload`, `d206ade` |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs`, `d206ade` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 10 of 10 pass, with the DR-19 snapshot hold and a DR-20 host reset of three symbols in `test=host_reset`; 56 s together, over the guideline (open) | `make function`, `fd45e92` |
| Line and branch coverage | at least 90 % each | 98.6 % and 97.8 % | sign-off coverage, `d206ade` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench, and four are argued equivalent in run 12's record | sign-off mutants, `fd45e92` |
| Synthesized size | at most 1.5 times the planned cells | 68,601 logic cells | sign-off size check on the scan-stitched placement of `5236a35` |
| Core utilization | 52 % | 52.3 % (2084 um core, 2844 um die, 8.09 mm² at RTL freeze) | placement 11, `57f2ea2` |
| Placed setup at slow, 1.08 V 125 C, 5 % OCV | about -0.38 ns at placement | -0.27 ns, TNS -1.54 ns | placement 11, `57f2ea2` |
| Setup and hold after routing, every mode | met | setup -5.95 ns slow, -0.49 ns typical; hold -0.61 ns func and shift, removal -0.41 ns fast (open) | second full pass, `0c4a1fc` |
| Slew and capacitance | Liberty's and the SDC's limits | 327 slew and 90 capacitance pins over at slow (open) | second full pass, `0c4a1fc` |
| Clock-pin slew | at most 150 ps | 972.5 ps at typical, 212 pins (open) | second full pass, `0c4a1fc` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.13 % VDD, 0.14 % VSS | second full pass, `0c4a1fc` |
| Strap and via current at 1.25 times the power | under 70 % of DCCURRENTDENSITY | worst 26.1 % of DCCURRENTDENSITY (37.3 % of the allowance), on a Metal1 rail | second full pass, `0c4a1fc` |
| Workload power | recorded | 36.5 mW, sustained decoding after the power-on BIST | second full pass, `0c4a1fc` |
| BIST power | below the workload's | 39.9 mW routed, above it; with per-group write data the BIST window draws 6.0 mW less at placement, an estimate of about 33.9 mW routed (open until routed) | second full pass, `0c4a1fc`; run 11, `e6d0b72` |
| DRC and LVS of the final GDS | clean | DRC fails one Metal2 and Metal3 density window over the keep-out; LVS clean; antenna 2 nets (open). The denser fill of `fb660aa` clears that window: sign-off DRC of the second pass's stream filled again found no marker | second full pass, `0c4a1fc`; fill of `fb660aa` on that stream |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 235.8 us); 8 chains, 12,005 flip-flops flush | second full pass, `0c4a1fc` |
| Four-state reset, keep-out, floorplan rules on the final design | pass | pass | second full pass, `0c4a1fc` |

The design is not signed off, and the second full pass (run record runs/r09_second_pass.rst) holds the chip's routed figures. It repairs slew and capacitance after the clock tree and hold in scan shift, and fills every metal layer. Setup, the functional hold and removal, the clock-pin slew at the decoder's metric banks, the BIST's power and one density window miss there. Each miss stands in signoff/pending with its figure and cause.

Since then, run 10 (runs/r10_correlation.rst) traced the 5.5 ns between placed and routed setup to nets that run round the interior macros (about 1.9 ns), to the platform's wire RC (about 2.1 ns) and to sign-off's 12 % more capacitance at the slow corner (1.0 ns). The flow now estimates with RC fitted to extraction and one set of layer adjustments, the decoder's band between the survivor banks is 600 um instead of 200, and the repair after global routing runs again. The release rule of design review row DR-14 (run 12) and the BIST's write data per group (run 11) changed the RTL, the fill clears the density window, and `make handoff` builds the views for chip integration (run 13). The third pass (run 14) with these sources stopped at global routing, before the committed flow's last changes, so none of them has been measured on a routed database yet.

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL and the current-density script's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 22 minutes on a clean checkout of commit `7469fda` at 15 cores, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). The first full pass took about 1.6 hours to GDS and 1.8 hours of sign-off at 8 threads on commit `8f96d77`. In the second, the flow took about 2.1 hours to GDS, and sign-off ran in parts beside it (one hour with LVS, DRC 31 minutes without the kit's extra rules). None of it is part of `make ci`, which now also runs the BIST power comparison on its own test inputs.

`make handoff` writes the views for chip integration from a finished build and its whole sign-off run to build/handoff: the stream, a LEF abstract with the bond pads as pins, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF per corner, the constraints of each mode, the pad order, and the peak-load IR and current-density reports with a drop map per rail. It takes about 3 minutes at 3 threads, and `make handoff-test`, part of `make ci`, shows each of its generators refusing a bad input. The integration notes in doc/ (*Integration*) describe the die for the team that packages it, and `make handoff-docs` copies the pad order and drop maps into doc/ and runs/.

The RTL is frozen at commit `57f2ea2` (see the specification's section on RTL freeze). Since then, an RTL change needs a reason from a report, a review row or a failing test.

build/ should be a link to a folder outside the checkout, so that a clean checkout starts with no results.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, and the cell models that Verilator needs outside signoff |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | bench vectors (cases/), unit benches, the ACS_UNITS test and the project's own checks |
| flow/ | constraints by mode and the flow scripts |
| scripts/ | floorplan and scan check, current density, layout picture |
| handoff/ | the hand-off views' scripts and their Makefile |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes and pad order |
| runs/ | run table, run records, the layout picture and the drop maps |
