# ofdmrx

ofdmrx is a four-channel MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. Its frames follow the field order of IEEE 802.15.4g MR-OFDM with the design's own sequences and field layouts, so frames from standard transmitters are not received. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of run 24 (run record runs/r24_delay_lines.rst, commit `5f7b4fd`), drawn by `make picture` (scripts/layout_png.py).

## Release 1.0

Release 1.0 is commit `92dbd0f`, tagged `v1.0`. The chip is **not signed off**: one `make signoff` from a clean checkout of that commit ended in `SIGNOFF FAIL`, and so did the `signoff run signoff/ofdmrx_chip.toml --release` that followed it on the same build (run record runs/r15_release.rst). Every miss of that run stood in signoff/pending with its figure, cause and the attempts made, and the list now holds the misses of run 24. At the release, setup had had three attempts and the antenna nets two; hold, slew, capacitance and clock-pin slew have had the repairs at placement, after the tree and at global routing, but no finished repair on routed parasitics, so the release was cut before every miss had three well-founded attempts. The hand-off views of that run (`make handoff`) are what this release delivers, with the integration notes in doc/ (*Integration*). The pad order, the drop maps and the integration notes' figures are those of the release run; run 21's `make handoff` gave the same pad order. The commits after `92dbd0f` add its records, the denser front-end fill near the keep-out, the clock trees balanced at global routing (run 18), the scan enable in the shift hold repair at global routing, a faster bench, an ECO stage that was run in the chain once (run 19) and is not taken, the twiddle multipliers' register cut with margins and clock-pin buffers at global routing (run 21, the latest whole `make signoff`), the ECO stage in the chain of `make signoff` with a denser fill near the keep-out (`bcd411f`; run 22 ran it and run 23 finished it), a keep-out check that reads the wells and implants (`983e0d0`), rows that keep the cells' wells out of the keep-out (`c264bf2`), route guides for the ECO stage's new nets (`5d028fe`), and an ECO stage that removes delay lines of packed buffers from the paths that fail setup and changes the drivers of extracted nets over a slew or capacitance limit (`9d93e68`, `5f7b4fd`; run 24, the latest whole `make signoff`), single-fanout buffers removed in rounds (`3d20d76`, run 25), a second ECO pass with the extraction read again during the repair (`63b19c3`, `d9fe0a9`, `3e3389d`; run 28, whose second pass was never measured), `.ci/run` taking numpy and pytest from the distribution where the interpreter refuses pip, the front end's power update on blanked samples (`ccff198`, `101a70b`, `cbd159b`, `b57ed8d`) and the falling-edge input delays of `smp_sync_i` (`ccff198`), which run 30 lays out.

## Targets and results

Every figure below comes from run 24 unless the row names another run. Run 24's RTL and constraints predate `ccff198`, `101a70b`, `cbd159b` and `b57ed8d`, which change the front end's power update on blanked samples, and `ccff198`, which times `smp_sync_i` against the falling edge of `smp_clk_i`. The layout of the present sources (run 30, runs/r30_blank_streak.rst) had not reached sign-off when this was written, so the layout figures below are of the earlier front end. Run 24 is `make signoff NUM_CORES=12 SIGNOFF_JOBS=12` in a clean clone of `1a1a224` with an empty build folder, moved to `9d93e68` during its route stage and to `5f7b4fd` after its ECO stage stopped on a name lookup; the stages before the ECO stage kept their input hashes, so their results are those of a run from `5f7b4fd` (runs/r24_delay_lines.rst). Run 23's figures are in runs/r23_eco_opens.rst, run 21's in runs/r21_multiplier_cut.rst and the release run's in runs/r15_release.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | `make ci` on `8812b97` (sign-off's bench figure) |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs` in `make ci` on `8812b97` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 12 of 12 pass (17 of 17 items); the runs took 103 s in all in `make ci` on `8812b97` beside its other tests, and 133 s with eleven runs in run 24's sign-off run, over the guideline (open, below) | `make ci` on `8812b97`, run 24 |
| Line and branch coverage | at least 90 % each | 98.7 % and 97.9 % | `make ci` on `8812b97` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20, one more of each draw proved equivalent by the command; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench and four are argued equivalent in run 12's record | `make ci` on `8812b97` |
| Synthesized size | at most 1.5 times the planned cells | 79,867 logic cells, buffers and ties aside (bar 96,000), 12,409 registers | run 24, `5f7b4fd` |
| Core utilization | 52 % (band of 52 ± 2 %) | 53.74 % of the 2083 um core at placement, cells 1.556 mm² and macros 0.775 mm² (floorplan check) | run 24, `5f7b4fd` |
| Die area | at most 8,088,336 um² | 8,088,336 um² (2844 um square) | run 24, `5f7b4fd` |
| Setup after routing, func and mbist | met | -0.227 ns slow (TNS -11.76 ns, 103 endpoints), +2.648 ns typical, +4.233 ns fast (open); shift met at every corner (+0.107 ns slow), its outputs too | run 24, `5f7b4fd` |
| Hold after routing | met | met at every corner and mode: +0.053 slow, +0.101 typical, +0.047 ns fast in func, mbist and shift | run 24, `5f7b4fd` |
| Recovery and removal | met | met at every corner and mode; removal at least +0.410 ns (func, fast), recovery at least +1.045 ns | run 24, `5f7b4fd` |
| Slew and capacitance | Liberty's and the SDC's limits | met at every corner and mode | run 24, `5f7b4fd` |
| Clock-pin slew | at most 150 ps | 143.33 ps at typical | run 24, `5f7b4fd` |
| `core_clk` port skew in shift | the sign-off limit of 1.2 ns | 0.671 ns | run 24, `5f7b4fd` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.162 % (1.945 mV), worst rail (VDD) | run 24, `5f7b4fd` |
| Workload power | recorded | 42.84 mW, sustained decoding after the power-on BIST, 28.40 mW of it in the clock network | run 24, `5f7b4fd` |
| BIST power | below the workload's | 40.16 mW (clocks 25.22, macros 9.07, registers 4.45, logic 1.32) against 42.84 mW | run 24 (`make signoff`'s BIST power run), `5f7b4fd` |
| DRC and LVS of the final GDS | clean | DRC clean, LVS matched, no antenna net | run 24, `5f7b4fd` |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 235.8 us); 8 chains, 12,409 flip-flops flush | run 24, `5f7b4fd` |
| Four-state reset, keep-out, floorplan rules, routed layers, current density on the final design | pass | pass in run 24's own checks, the keep-out check reading the wells and implants | run 24, `5f7b4fd` |

## Status

Closed in run 24 (runs/r24_delay_lines.rst): the 13 open nets of the ECO stage (routing, LVS and extraction now find every net wired), the slew and capacitance pins at slow, the shift output `mbist_done_o`, and the NWell slivers in the keep-out (the keep-out check that reads the wells passes). Earlier runs closed the antenna nets and the density window over the keep-out (run 23), hold, clock-pin slew and slew at typical and fast (run 21, runs/r21_multiplier_cut.rst).

Open, each in signoff/pending with its attempts where sign-off measures it:

- The layout of the present sources. Commits `ccff198`, `101a70b`, `cbd159b` and `b57ed8d` change the front end's power update on blanked samples, so that a frame far above the idle noise, or after a quiet input, is no longer blanked whole, while impulses of up to seven samples leave the estimate unchanged; `ccff198` also times `smp_sync_i` against the falling edge of `smp_clk_i`. Run 29 laid out `cbd159b` and was stopped in detailed routing (runs/r29_blanking.rst). Run 30 lays out the present sources (runs/r30_blank_streak.rst); it had not reached its sign-off when this was written, so no figure of the table above is of this front end, and the chip at this commit has no layout, stream or sign-off of its own.

- Setup at slow in func and mbist, -0.227 ns (103 endpoints, TNS -11.76 ns): the equalizer's `out_fifo` from `m_scale` (60 endpoints), then the Viterbi ACS unit's second bank and path metric, the Viterbi `cm_wdata`, four clock-gate enables, the metric bank, `u_multiply2` and `u_fe_timing`. The ECO stage removed 63 delay-line buffers (runs of packed single-fanout rebuffer cells that the setup repairs of the clock-tree and global-route stages make) and its sizing took its own estimate from -1.11 to -0.15 ns; the worst path at sign-off still carried four single-fanout buffers. Commit `3d20d76` removes shorter runs too, in up to four rounds, and run 25's ECO stage then read +0.04 ns in its own estimate but -0.19 ns (TNS -1.52 ns) in the flow's own extraction of its routed database: the resizer estimates the nets of each cell that it sizes from placement, which on the worst decoder path read 0.38 ns too optimistic. Commits `63b19c3`, `d9fe0a9` and `3e3389d` add a second ECO pass on the first pass's routed database and, after each sizing round, read the extraction again for the nets whose pins are unchanged and estimate the rest again. Run 27 showed the first pass's routed database at -0.19 ns (TNS -5.30 ns) before the last of these commits; run 28, with all of them, routed its first pass to -0.20 ns (TNS -5.13 ns) by the same measure, so sizing on the routed database does not close the decoder's worst paths; its second pass was stopped by the end of its session and never measured (runs/r25_buffer_rounds.rst). The repairs that make the delay lines are not changed.
- The bench's twelve runs took 103 s in `make ci` on `8812b97`, and eleven runs took 133 s in run 24 beside the sign-off run's other groups, and 56.6 s beside the flow in run 21, against the command's 40 s guideline. A profile of the bench (callgrind and perf on the sign-off command's own build) put about half of the time into the scheduling of the design's 236 gated clocks and a quarter into the clock-gate cell model, and 0.3 % into the testbench itself, so no testbench change was found that gains much; the ten runs took 141 s one at a time on the loaded machine this time, while commit `926e8c6` records 35.8 s one at a time at an instruction count within 0.4 % of today's build, so the difference is the machine's load, which was not measured.
- Workload power is 42.84 mW with the balance and clock-pin buffers. The BIST draws less (see the table).

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL and the current-density script's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 62 minutes on a clean checkout of commit `5d028fe` with an empty home folder, beside a sign-off run and side runs of the flow, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS, with two passes of the ECO stage on the routed database, and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). Run 21 took 2 hours 21 minutes to GDS, 55 minutes for the whole sign-off run and 3 hours 16 minutes to its verdict at 8 threads, before the own checks and the hand-off views. With the ECO stage the chain is longer: in run 22 the route stage ended 3 hours 42 minutes after the start, beside a CI run; in run 23 the ECO stage took 1 hour 42 minutes, the finishing stage and the stream 24 minutes, and the whole sign-off run 1 hour 55 minutes beside side runs of the flow, so a whole `make signoff` at 8 threads now takes about 6 to 7 hours. Run 24 at 12 threads took 3 hours 53 minutes to the end of routing, 1 hour 20 minutes in the ECO stage, 20 minutes to the stream, 1 hour 12 minutes for the whole sign-off run and 25 minutes for the BIST power run, the own checks and the hand-off views. None of it is part of `make ci`, which now also runs the BIST power comparison on its own test inputs.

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
