# ofdmrx

ofdmrx is a four-channel MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. Its frames follow the field order of IEEE 802.15.4g MR-OFDM with the design's own sequences and field layouts, so frames from standard transmitters are not received. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of run 36 (run record runs/r36_margin_diodes.rst, commit `98c71fc`), drawn by `make picture` (scripts/layout_png.py). The drop maps in runs/ are run 36's too (`make handoff-docs`); the pad order in doc/ is unchanged from the release run.

## Release 1.0

Release 1.0 is commit `92dbd0f`, tagged `v1.0`. The chip is **not signed off**: one `make signoff` from a clean checkout of that commit ended in `SIGNOFF FAIL`, and so did the `signoff run signoff/ofdmrx_chip.toml --release` that followed it on the same build (run record runs/r15_release.rst). Every miss of that run stood in signoff/pending with its figure, cause and the attempts made, and the list now holds the misses of run 36. At the release, setup had had three attempts and the antenna nets two; hold, slew, capacitance and clock-pin slew have had the repairs at placement, after the tree and at global routing, but no finished repair on routed parasitics, so the release was cut before every miss had three well-founded attempts. The hand-off views of that run (`make handoff`) are what this release delivers, with the integration notes in doc/ (*Integration*). The pad order and the integration notes' figures are those of the release run, and runs 21, 31, 34, 35 and 36 gave the same pad order; the drop maps in runs/ are run 36's. The commits after `92dbd0f` add its records, the denser front-end fill near the keep-out, the clock trees balanced at global routing (run 18), the scan enable in the shift hold repair at global routing, a faster bench, an ECO stage that was run in the chain once (run 19) and is not taken, the twiddle multipliers' register cut with margins and clock-pin buffers at global routing (run 21, the latest whole `make signoff`), the ECO stage in the chain of `make signoff` with a denser fill near the keep-out (`bcd411f`; run 22 ran it and run 23 finished it), a keep-out check that reads the wells and implants (`983e0d0`), rows that keep the cells' wells out of the keep-out (`c264bf2`), route guides for the ECO stage's new nets (`5d028fe`), and an ECO stage that removes delay lines of packed buffers from the paths that fail setup and changes the drivers of extracted nets over a slew or capacitance limit (`9d93e68`, `5f7b4fd`; run 24, the latest whole `make signoff`), single-fanout buffers removed in rounds (`3d20d76`, run 25), a second ECO pass with the extraction read again during the repair (`63b19c3`, `d9fe0a9`, `3e3389d`; run 28, whose second pass was never measured), `.ci/run` taking numpy and pytest from the distribution where the interpreter refuses pip, the front end's power update on blanked samples (`ccff198`, `101a70b`, `cbd159b`, `b57ed8d`) the falling-edge input delays of `smp_sync_i` (`ccff198`), which run 31 laid out (runs/r31_streak_layout.rst), the ECO stage's design-rule step on macro input pins and pads' core-side outputs (`1018b42`, `9fb9a00`; runs 32 and 33), and its buffers at heavy stages of failing paths and at single loads over their slew limits (`3dd6d57`; run 34, runs/r34_heavy_stages.rst), the antenna diodes at the SRAM macros with the stricter antenna check on the stream (`b617a2e`; run 35, runs/r35_macro_diodes.rst), and the ECO stage's diodes at gate inputs near the antenna limit (`98c71fc`; run 36, runs/r36_margin_diodes.rst).

## Targets and results

Every layout figure below comes from run 36 unless the row names another run. Run 36 is `make signoff NUM_CORES=12 SIGNOFF_JOBS=12` on `98c71fc` in run 35's checkout and build folder: its stages up to detailed routing are run 35's, kept by their input hashes (run 35 made them from an empty build folder on `b617a2e`, with the same inputs), and the ECO stage, the finishing stage, the stream and the sign-off ran again. Its RTL and constraints are those of `b57ed8d` (the front end's blanked-sample streak) and `ccff198` (`smp_sync_i` timed against the falling edge of `smp_clk_i`), its ECO stage that of `3dd6d57` with the diodes at gate inputs near the antenna limit of `98c71fc`, and its antenna diodes at the SRAM macros those of `b617a2e`. Its sign-off ended in `SIGNOFF OPEN`, with `slack` open on setup at slow alone, and the project's stricter antenna check on the stream passed (runs/r36_margin_diodes.rst). Run 35's figures are in runs/r35_macro_diodes.rst, run 34's in runs/r34_heavy_stages.rst, run 31's in runs/r31_streak_layout.rst, run 24's, on the earlier front end, in runs/r24_delay_lines.rst, run 21's in runs/r21_multiplier_cut.rst and the release run's in runs/r15_release.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | `make ci` on `8812b97` (sign-off's bench figure) |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs` in `make ci` on `8812b97` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 12 of 12 pass (17 of 17 items); the runs took 48 s in all in run 36's sign-off run and 103 s in `make ci` on `8812b97` beside its other tests, over the guideline (open, below) | run 36, `make ci` on `8812b97` |
| Line and branch coverage | at least 90 % each | 98.7 % and 97.9 % | `make ci` on `8812b97` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20, one more of each draw proved equivalent by the command; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench and four are argued equivalent in run 12's record | `make ci` on `8812b97` |
| Synthesized size | at most 1.5 times the planned cells | 79,991 logic cells, buffers and ties aside (bar 96,000), 12,427 registers | run 36, `98c71fc` |
| Core utilization | 52 % (band of 52 ± 2 %) | 53.94 % of the 2083 um core, cells 1.565 mm² and macros 0.775 mm² (floorplan check on the placed database) | run 36, `98c71fc` |
| Die area | at most 8,088,336 um² | 8,088,336 um² (2844 um square) | run 36, `98c71fc` |
| Setup after routing, func and mbist | met | -0.136 ns slow (TNS -3.14 ns, 68 endpoints), +2.720 ns typical, +4.260 ns fast (open); shift met at every corner, its outputs too (+0.112 ns slow at `mbist_done_o`). Run 35: -0.215 ns slow (TNS -3.69 ns, 74 endpoints); run 34: -0.399 ns slow (TNS -8.95 ns, 93 endpoints); run 24 on the earlier front end: -0.227 ns slow (TNS -11.76 ns, 103 endpoints) | run 36, `98c71fc` |
| Hold after routing | met | met at every corner and mode: +0.082 ns slow in func, mbist and shift, +0.086 ns typical, +0.051 ns fast | run 36, `98c71fc` |
| Recovery and removal | met | met at every corner and mode; removal at least +0.296 ns (func, fast), recovery at least +1.588 ns | run 36, `98c71fc` |
| Slew and capacitance | Liberty's and the SDC's limits | slew, capacitance and fanout met in every mode and corner | run 36, `98c71fc` |
| Clock-pin slew | at most 150 ps | 143.19 ps at typical | run 36, `98c71fc` |
| `core_clk` port skew in shift | the sign-off limit of 1.2 ns | 0.642 ns | run 36, `98c71fc` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.168 % (2.02 mV), worst rail (VSS) | run 36, `98c71fc` |
| Workload power | recorded | 42.83 mW, sustained decoding after the power-on BIST, 28.08 mW of it in the clock network by the sign-off's clock figure | run 36, `98c71fc` |
| BIST power | below the workload's | 39.68 mW against the workload's 42.83 mW | run 36 (`make signoff`'s BIST power run), `98c71fc` |
| DRC and LVS of the final GDS | clean | DRC clean, LVS matched, no antenna net in the sign-off's check | run 36, `98c71fc` |
| Antenna ratios on the stream, macros' own layout included | at most the technology LEF's 200 | no gate over the limit, at an SRAM pin or in the standard cells (31 rules, 0 violations) | run 36 (`make antenna-final`), `98c71fc` |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 235.8 us); 8 chains, 12,427 flip-flops flush | run 36, `98c71fc` |
| Four-state reset, keep-out, floorplan rules, routed layers, current density on the final design | pass | pass in run 36's own checks, the keep-out check reading the wells and implants | run 36, `98c71fc` |

## Status

Global routing puts a diode beside every signal input of an SRAM and every gate input that an SRAM output drives (2,924 in runs 35 and 36), the ECO stage puts one beside every gate input that check_antennas reads within 3 % of its limit (15 in run 36), and the project's stricter antenna check finds no gate over the limit on run 36's stream (runs/r36_margin_diodes.rst, runs/r35_macro_diodes.rst). Closed in run 34 (runs/r34_heavy_stages.rst): the slew of the sample memory's `A_MEN` and `A_ADDR[2]` and of `host_clk_i`'s pad output, and the setup misses that run 31 added in the channel arbiter's `mem_din` and the BIST controller's `br_data`. Closed in run 24 (runs/r24_delay_lines.rst): the 13 open nets of the ECO stage, the slew and capacitance pins at slow, the shift output `mbist_done_o`, and the NWell slivers in the keep-out. Earlier runs closed the density window over the keep-out (run 23), hold, clock-pin slew and slew at typical and fast (run 21, runs/r21_multiplier_cut.rst).

The layout of the present sources is run 36's: the front end of `b57ed8d`, the falling-edge input delays of `smp_sync_i` of `ccff198`, the ECO stage of `3dd6d57` with the margin diodes of `98c71fc`, and the macro diodes of `b617a2e`. The sign-off's `sdc`, `constrained` and `clocks` groups pass, slew, capacitance and fanout are met in every mode and corner, and hold, recovery, removal, DRC, LVS, the sign-off's antenna check, IR drop and the project's own checks, the stricter antenna check among them, pass on the final netlist and stream. The tree holds no ECO script or metal patch made for one layout alone: the ECO stage (flow/eco.tcl, flow/eco_route.tcl) is part of every `make signoff`.

Open, the first two in signoff/pending with their figures and attempts:

- Setup at slow in func and mbist, -0.136 ns in run 36 (68 endpoints, TNS -3.14 ns): the FFT's `u_delay5` ring entries (-0.136 ns, 12 endpoints, from the ring's pointer), the equalizer's `out_fifo` (-0.086 ns, 48 endpoints), 7 endpoints in the Viterbi decoder (-0.043 ns at most) and the FFT's `u_multiply1` (-0.025 ns, 1 endpoint). Run 35, with the same logic and the same stages up to detailed routing, read -0.215 ns, worst at the decoder's `cm_wdata`, which has +0.147 ns in run 36. Run 34, on run 31's routed database, read -0.399 ns, worst at `u_delay5`, where the pointer register and the ring entry hang behind different clock gates on branches that part about 1 ns from the clock pin, so the 5 % derate acts on 3.2 to 3.7 ns of unshared clock path. Run 36's failing paths were not expanded. What is left is the clock tree (a shorter unshared clock path between gated branches, at the tree and global-route stages) or register stages in the failing paths, an RTL change with the sign-off report as its reason.
- The sign-off command's antenna check (a row whose reason starts with 'tool:'): it runs check_antennas on the routed database, which does not see the metal and gates inside the SRAM macros. The project's own `make antenna-final` (scripts/strict_antenna.sh) stands in: a copy of the kit's KLayout antenna deck, generated at run time, in which a diode or driver counts only from the metal that joins it, on the final stream with the macros' own layout. It passes on run 36's stream. The row stays open while the sign-off command's own check cannot see inside the macros.
- The bench's twelve runs took 48 s in run 36's sign-off run and 103 s in `make ci` on `8812b97` beside its other tests, against the command's 40 s guideline. A profile of the bench (callgrind and perf on the sign-off command's own build) put about half of the time into the scheduling of the design's 236 gated clocks and a quarter into the clock-gate cell model, and 0.3 % into the testbench itself, so no testbench change was found that gains much.
- Workload power is 42.83 mW with the balance and clock-pin buffers (run 36). The BIST draws less (see the table).

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL, and the current-density script's and the stricter antenna check's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 24 minutes on a clean checkout of commit `b617a2e` with an empty home folder, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS, with two passes of the ECO stage on the routed database, and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). Beside the sign-off run it runs the stricter antenna check on the stream (`make antenna-final`, 43 minutes at 4 threads in run 36). Run 21 took 2 hours 21 minutes to GDS, 55 minutes for the whole sign-off run and 3 hours 16 minutes to its verdict at 8 threads, before the own checks and the hand-off views. With the ECO stage the chain is longer: in run 22 the route stage ended 3 hours 42 minutes after the start, beside a CI run; in run 23 the ECO stage took 1 hour 42 minutes, the finishing stage and the stream 24 minutes, and the whole sign-off run 1 hour 55 minutes beside side runs of the flow, so a whole `make signoff` at 8 threads now takes about 6 to 7 hours. Run 24 at 12 threads took 3 hours 53 minutes to the end of routing, 1 hour 20 minutes in the ECO stage, 20 minutes to the stream, 1 hour 12 minutes for the whole sign-off run and 25 minutes for the BIST power run, the own checks and the hand-off views. Run 31 at 12 threads took 2 hours 13 minutes to the end of routing, 1 hour 21 minutes for both ECO passes, the finishing stage and the stream, and 1 hour 11 minutes for the whole sign-off run. Run 34, on run 31's routed database at 12 threads, took 1 hour 17 minutes for both ECO passes, 10 minutes for the finishing stage and the stream, 1 hour 3 minutes for the whole sign-off run and 17 minutes for the own checks, the BIST power run and the hand-off views. Run 35 at 12 threads from an empty build folder took 3 hours 23 minutes to the stream (2 hours 9 minutes to the end of detailed routing, 1 hour 6 minutes for both ECO passes) and 45 minutes for the whole sign-off run. Run 36, from run 35's routed database at 12 threads, took 1 hour 27 minutes for both ECO passes with the margin diodes, 8 minutes for the finishing stage and the stream, 43 minutes for the whole sign-off run and the stricter antenna check beside it, and 13 minutes for the own checks, the BIST power run and the hand-off views. None of it is part of `make ci`, which also runs the BIST power comparison and the stricter antenna check on their own test inputs.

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
| scripts/ | floorplan and scan check, current density, stricter antenna check, layout picture |
| handoff/ | the hand-off views' scripts and their Makefile |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes and pad order |
| runs/ | run table, run records, the layout picture and the drop maps |
