# Gridiron-ZSE

Gridiron-ZSE is the zero-suppression engine of a binary-readout vertex-detector sensor with 1,024 columns and 512 rows, read as a rolling shutter. It drives the row select, takes each row back from the end-of-column latches as four 64-bit beats per 256-column bank, keeps only the strings of hits, packs them into ping and pong frame memories and sends each finished frame out on four 100 Mb/s lanes with a forwarded clock. A 32-bit APB port holds the hot-column mask, the settings and the counters. It is one flat IHP SG13G2 block of about 32,000 cells and eight RM_IHPSG13_2P_256x32_c2_bm_bist macros, with an L-shaped outline, closing at 140 MHz on the line clock with a scheduled clock skew.

![Placed cells by unit, with the macros, the notch and the pins, drawn from the final database by `make layout-png`](doc/layout.png)

Release 2.2 is the block's current all-layer revision, all-layer revision 3. `ID` reads 0x5A5E_0301 and `CONTROL` resets with `run` clear (Gridiron-ZSE interface, Revisions). It carries a delay cell on each `lane_d` data path, hold repaired with a margin, gated spare flops and spare gates spread over the core so that a metal-only change can reach and clock them, and an antenna diode beside each macro input and each gate that a macro output drives, so that the nets into and out of the SRAMs keep the antenna ratio with the SRAMs' own wires and gates counted (runs/antenna_macros.rst). Release 2.2 is the flow of commit ebfb00e, built from a clean checkout with nothing set but `PATH`, `PDK_ROOT`, `FLOW_HOME` and an empty `HOME` (runs/release_2_2.rst). `make signoff` built it and ended in SIGNOFF PASS with every own check passing, the GDS antenna check and `make check-views` included, and `signoff run --release` passed. Every figure below comes from that build.

| target | limit | measured | run |
|---|---|---|---|
| cells | about 32,000 | 31,627 logic cells, buffers and ties aside, 7,919 scan registers, and 662 spare cells apart | release_2_2 |
| outline | die at most 3,455,000 um2, 52% starting utilization | 1,896 x 1,822 um less a 664 x 729 um notch, 3,454,512 um2, 52.04% at the floorplan | release_2_2 |
| setup, func, slow / typical / fast | 0 | +0.649 / +3.045 / +3.395 ns | release_2_2 |
| hold, func and shift, slow / typical / fast | 0, goal +0.020 | +0.165 / +0.091 / +0.055 ns | release_2_2 |
| `lane_d` hold at fast, flat and as the chip reads the views | 0, target +0.06 in the chip's view | +0.176 and +0.131 ns | release_2_2 |
| lane offset | 1.2 ns, target 1.0 ns at slow | +0.742 to +0.743 ns at slow, +0.310 ns at fast | release_2_2 |
| port skew, clock slew | 0.5 ns in func and 1.2 ns in shift, 150 ps at typical | 0.293 ns in func, 0.305 ns in shift, 127 ps | release_2_2 |
| skew schedule, each offset within 100 ps of plan | slow and fast, no offset over 1.2 ns, lanes at least 0.24 ns at fast | 20 of 20 offsets (16 macro clock pins, 4 lane registers) and 32 of 32 scanner spreads at each corner | release_2_2 |
| skew within a domain, insertion delay | 0.6 ns, 2.7 ns | clk_line 0.594 ns at slow, at most 2.425 ns in func and 2.475 ns in shift | release_2_2 |
| domains' shift insertion, from the line domain's | 0.32 ns at slow, 0.12 ns at fast | readout -0.145 and -0.048 ns, APB -0.083 and -0.030 ns | release_2_2 |
| capacitance, fanout, slew, port buffers | 0 pins over | 0 | release_2_2 |
| hold buffers | under 8% of cell area | 1.09% | release_2_2 |
| spare reach from any logic cell | 200 um to a spare of each gate kind, 300 um to a spare flop of its domain | 190.8 um (buffer), 287.8 um (readout flop) | release_2_2 |
| spare area | about release 1.2's 9,634.5 um2 | 11,031.6 um2 in 77 clusters, 14.5% more | release_2_2, spare_cells |
| static IR drop | 3% per rail | 0.094% | release_2_2 |
| DRC, LVS | clean | 0 deck markers, 0 router markers, LVS clean | release_2_2 |
| antennas in the GDS, the SRAMs' wires and gates included | ratio 200, each driver and diode counted from the metal that joins it | 0 markers, and 2,720 macro pins and gates that macros drive with a diode within 40 um | release_2_2, antenna_macros |
| power, workload run | | 58.04 mW at typical | release_2_2 |
| drain of four full memories | at most 82,000 ns | 81,920 ns | release_2_2 |
| testbench, gate simulation | every run passes | 12 of 12 on RTL, 24 of 24 on netlists | release_2_2 |
| line and branch coverage | 90% | 100% and 100% | release_2_2 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | release_2_2, mutants |

## State

- Release 2.2 is the frozen base from commit ebfb00e on. `eco/base_manifest.sha256` holds the sha256 sums of its Makefile, design JSON, RTL, flow scripts, settings and constraints, and `BASE_SHA256` in eco/eco.mk holds its `10_final.odb`'s. A later metal-only change adds its stages and checks beside the base's and edits none of them, and a change to a build stage goes into the next all-layer release. Release 2.2's RTL differs from release 2.1's in the value of `ID` alone, and its flow is release 2.1's.
- Earlier releases stay buildable from their own commits. Release 2.1 is the flow of commit 7677a79 (runs/release_2_1.rst). At bed3d77 the stages rebuilt release 2.0's `10_final.odb` and `final.gds` byte for byte (runs/antenna_macros.rst). `make signoff` at commit ef809a2 rebuilds release 1.2's base byte for byte and release 1.4's metal-only revision on it. Release 1.3 is the flow of commit 6d5c09f.
- A metal-only change on the base is a folder under eco/changes. The scratch change `discard_flag` holds a sticky discard flag in one spare flop behind its re-tied clock gate. It is a trial on release 2.0's base, not a release, and runs at commit c6edc66, where `BASE_SHA256` and the base's files are release 2.0's (runs/metal_discard_flag.rst). Its case patch does not apply to release 2.2's cases, which read the new `ID`, and neither `make signoff` nor CI runs it. On release 2.0's base `make signoff-eco CHANGE=discard_flag SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS gridiron_zse_discard_flag (29 passed) and SIGNOFF TARGETS PASSED, with 12 nets rerouted, all touched, no clock net among them and no new clock sink. The stage takes among near spares one that keeps every logic cell within reach of another of its kind.
- Closed: specification, reference model, RTL of release 2.2, testbench, constraints by mode with `scan_en` and capture timed in shift, the flow from RTL to GDS with a fixed outline, port buffers, scan chains, gated and spread spare cells, the scheduled clock trees balanced in shift, the lane data delay, wire estimates fitted to the extraction, hold repair with a margin at both corners in both modes, the post-route ECO stage, the metal-only stage with every untouched wire and the trunks' spacing held, the hand-off views with a standalone SDC, a chain table and a chip-level check of the lanes, antenna diodes beside the macros' pins with a check of the GDS that sees inside the SRAMs, and the project's own checks. The findings of the release 1.4 review are R41 to R46 in doc/design_review.rst, R47 is the antennas at the macros, and R48 is release 2.1's `ID`.
- Open: the spares take 11,031.6 um2, 14.5% more than release 1.2's, where the aim was about the same area. A second planning, with flop groups on checkerboards of their own, came to 10,189.7 um2 in a clean build of 2c3b08a but stopped in the post-route ECO on a clock-pin slew of 0.173 ns at typical, since far spare readout clock gates shared a register's clock net. With one spare gate a leaf it stopped on 0.182 ns. The base's files were returned to the release's (runs/spare_cells.rst). `signoff/pending` lists the area, an own target that sign-off does not judge.
- Open: a used spare register is clocked one clock-gate delay after its leaf, and a flop group that the global-route fix-up adds stands in a cluster of its own without spare gates (doc/integration.rst, Spare cells).
- Open, a limit of sign-off: its antenna check runs `check_antennas` on the routed database, which sees no wire or gate inside the SRAMs. It passed release 2.0, whose GDS holds three nets into SRAM address pins at ratios of 269, 223 and 201 against 200. `signoff/pending` lists it as a `tool:` row, and our own `make check-antenna-gds` stands in for it, the kit's antenna deck changed at run time to count each driver and diode only from the metal that joins it. It passes release 2.2 and fails release 2.0. `signoff` 1.6d's antenna check, tried again, still passes release 2.0 (runs/antenna_macros.rst).
- Open: eight spare readout clock gates hang, four each, on the two clock nets that also clock the `read_select_data` registers of banks 0 and 2, the farthest 1,194 um and 831 um in Manhattan distance from the net's driver (runs/release_2_2.rst).
- Open: `clk_line` skew at slow is 0.594 ns against the limit of 0.6 ns, from `banks[1].bank.segment[1].scanner.overflow` at 1.831 ns to `banks[3].bank.capture.row_address[7]` at 2.425 ns. Release 2.1 had 0.534 ns. The early register hangs straight on a buffer of the tree's seventh level beside its leaf buffers, so its clock passes one buffer fewer than a register on a leaf (runs/release_2_2.rst).
- Open: the metal-only stage keeps new wires away from clock nets only. The scratch change's new routes couple onto untouched nets of a bank's `space_drops` path, and on release 2.0's base the worst func setup at slow fell from +0.457 to +0.331 ns, still met (runs/metal_discard_flag.rst).
- Two surviving mutants are listed in runs/mutants.rst as weaknesses of the bench.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the block off.
- Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, KLayout, `python3` with the KLayout module (`klayout.db`), GNU make, `patch`, `diff`, `cmp` and `sha256sum`, all found on `PATH`.
- The IHP SG13G2 kit under `$PDK_ROOT` and the flow scripts' platform files under `$FLOW_HOME/platforms/ihp-sg13g2`, read in place.
- `PATH`, `PDK_ROOT` and `FLOW_HOME` are the only variables the build needs. `make check-tools`, the first step of `make signoff`, names any tool, module or kit file that it cannot find.

## Tests

`make signoff` checks the tools and rebuilds every stage of the base from a clean checkout to `10_final.odb`. Then it signs the base off with `signoff/gridiron_zse.toml`, the whole `signoff run` and the project's own checks: floorplan and spare cells, skew schedule and clock tree at slow and fast on sign-off's parasitics, hold buffers, the scan shift and four-state simulations of the final netlist, TopMetal2 spacing, the diodes at the macros (`make check-macro-diodes`), antennas in the GDS with the SRAMs' own wires and gates (`make check-antenna-gds`, about 18 minutes), and the hand-off views with `make check-views`. It fails unless the verdict is SIGNOFF PASS and every own check passes, and names what failed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

A metal-only change on the base is a folder under eco/changes, signed off on its own with `make signoff-eco CHANGE=NAME` (doc/integration.rst, Metal-only changes). Before the stage, `make metal-base` stops on a base whose sha256 or whose scripts, settings, constraints and sources are not the release's. The stage fails on a rerouted net that the patch did not touch, a rerouted clock net that it does not name, a new wire closer to a trunk than its non-default rule allows, and a clock net whose extracted capacitance or coupling moves by more than 1 fF.

The test command is `bash .ci/run`. It runs the reference model's unit tests, then `make ci-signoff`, which is `signoff run signoff/gridiron_zse.toml --only lock,design,bench,coverage,mutants`, beside `make -j3 flow-place early`, the flow through placement and scan stitching with the floorplan and scan check and `signoff run --early` on the stitched database, where make runs the timing report, the floorplan check and the early run side by side. `make ci` runs the same steps one after another. On an idle machine `bash .ci/run` took 6 min 42 s at commit a2668ee and 6 min 37 s at fe079a8, against 7 min 59 s at 0aa5cd1 before the checks ran side by side. At 34b7552 it took 5 min 7 s on a later, faster host with the same stages (runs/release_2_0.rst), so it meets the six minutes aimed at only on such a host. At d542033, with the antenna cases added, it took 9 min 44 s on an idle host where synthesis took 163 s and placement 204 s (runs/release_2_1.rst). At ebfb00e it took 8 min 11 s beside the release build's detailed routing, and at 42cbcf3 7 min 35 s on an idle host, with synthesis 118 s and placement 153 s (runs/release_2_2.rst). Synthesis, placement and the early run take most of it. CI also runs `make test-antenna-gds`, the GDS antenna check's four small cases.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `gridiron_zse` |
| tb/ | self-checking testbench, twelve runs selected by `+test=NAME` |
| model/ | Python reference model and the case generator |
| tests/cases/ | generated inputs and expected outputs of each run |
| constraints/ | `func.sdc`, `shift.sdc` and the skew schedule |
| flow/ | one Yosys or OpenROAD script per stage, settings by stage |
| scripts/ | the project's own checks |
| signoff/ | the base's sign-off configuration, locked limits and open items |
| eco/ | the metal-only stage and its checks, and each change's folder under eco/changes |
| doc/ | plan, interface, design review and integration notes |
| runs/ | run table and records |
