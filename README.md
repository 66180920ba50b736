# Pulse compressor and trace store

`pulse_compressor` is one block of a phased-array ultrasonic flaw detector ASIC on IHP SG13G2. It takes the receive traces of a 32-element full-matrix capture from the capture memory, compresses two traces at a time against the stored chirp by fast convolution (a 256-point forward FFT, a multiply by the conjugate chirp spectrum and an inverse FFT), and keeps the compressed traces of two transmits in a four-bank store that the total-focusing pixel engine reads through four lanes. It runs at 105 MHz, with about 55,000 cells and nine SRAM macros placed flat.

Release 1.0 of the block is signed off, by one `make release` run from a clean checkout of commit 4950d56 (`runs/2026-12-21-release-1.0.rst`). Release 1.1 adds a register, `INVERSE_SCALE`, that lets the inverse engine's first one to three stages add without halving, so a compressed echo uses the 14-bit range (specification, sections Control registers, Butterfly and Reference model). It is built as a functional ECO on 1.0's routed database (`eco/README.rst`). **Release 1.1 is not signed off**: sign-off of its ECO database passes on the build, but its release run, `make release-1.1` from a clean checkout, has not been run. Its status is under Release 1.1 below.

![Routed layout, cells coloured by unit](runs/layout.png)

The picture is the final database of the release run (`runs/2026-12-21-release-1.0.rst`, commit 4950d56): link receiver orange, parser and framer yellow, forward FFT light blue, spectrum multiplier pink, inverse FFT green, write packer red, trace store blue, SRAM macros dark grey. The store banks line the north edge and the delay-line and chirp macros the south edge, with each engine's delay-line registers in the channel between its two macros.

## Status of release 1.0

Closed: `make release`, run once from a clean checkout of commit 4950d56 as one command at 12 threads, ends `SIGNOFF PASS pulse_compressor: 31 passed; not applicable: frozen, rebuilt, levels` with sign-off's release bars (`--release`), and its figures match the committed record `runs/signoff.csv` (all 19 record items pass). The project's own checks pass on the same database (scan shift simulation, four-state simulation, memory set, floorplan check), and so does the views check (12 of 12 items, models within 4.1 ps of the block's own port timing). `signoff/pending` holds no row for 1.0. The record comes from the clean `make signoff` run of commit 0a05618 (`runs/2026-12-21-clean-signoff.rst`). The flow repeats exactly at a fixed thread count: the release run's final database is byte for byte that of the clean run. Later commits add the memory-set check's test (`make test-memset`) and documents, and change no RTL, constraint, flow script or sign-off input.

Open, and not part of the sign-off: the kit's extra DRC tables were not run (`decks.extra_rules = false`, which sign-off allows for a design of over 10,000 cells), density and fill were not checked, and the SRAMs are compared as black boxes in DRC and LVS. These are left to the chip (Integration notes, section What the block's sign-off leaves to the chip).

The figures below come from the release run of commit 4950d56, unless the source column says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Pair throughput, `bench_pair_cycles` | at most 256 | 255.99 | sign-off bench |
| Transmit throughput, `bench_transmit_cycles` | at most 4,100 | 4,096 | sign-off bench |
| Read latency without conflict, `bench_max_read_latency` | at most 7 | 7 | sign-off bench |
| Reads per cycle on distinct banks, `bench_max_read_rate` | at least 4 | 4 | sign-off bench |
| `clk_core` 105 MHz, setup at slow corner, 5% OCV | slack at least 0 | +0.294 ns, on the forward engine's span-64 delay line | sign-off slack |
| Setup on both engines' delay lines, slow corner | at least 0.050 ns (closure goal) | +0.294 ns to +1.272 ns on the four lines | OpenSTA on sign-off's slow extraction |
| Hold at fast and slow corners | slack at least 0 | +0.045 ns (fast, `func`), +0.008 ns (fast, `shift`), +0.104 ns (slow) | sign-off slack |
| `clk_acq` 100 MHz and port budgets | met | met | sign-off slack and clocks |
| Scan shift 25 MHz | met | met | sign-off slack, mode `shift` |
| `clk_core` register arrival spread, slow | at most 0.4 ns (closure goal) | 0.375 ns (3.278 to 3.652); each macro 0.43 to 0.55 ns ahead of its registers | `scripts/clock_report.tcl` |
| Slew, capacitance, fanout | kit limits | met at every corner, both modes; largest capacitance 53.43 fF against 64, at `u_spectrum_multiplier.u_chirp.u_macro/A_DOUT[12]` | sign-off electrical |
| Utilization at the floorplan | 52% | 52.05% | `scripts/check_floorplan.tcl`, final database |
| Outline | 4:1 strip, fixed at RTL freeze | die 4295.04 x 1088.64 um (4,675,752 um2), core 4274.88 x 1065.96 um | sign-off goals |
| Routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1 for signals, nothing on TopMetal2 | sign-off routing |
| Static IR drop | at most 3% a rail | 0.083% VDD (1.00 mV), 0.082% VSS (0.98 mV) | sign-off ir |
| DRC and LVS | clean | DRC: the kit's main, front-end and well tables (590 rules) find nothing; extra tables not run. LVS: all 12 items pass, the SRAMs as black boxes | sign-off drc and lvs |
| Antenna | kit rules | met | sign-off antenna |
| Memory set | no 2048x64 reference | pass | `scripts/check_memory_set.sh` |
| Scan chains | 8, none crossing a domain | 7 x 1,196 to 1,197 on `clk_core`, 1 x 1,197 on `clk_acq`; shift simulation passes on the final database | `scripts/scan_shift_sim.sh` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, memory list | all written; the views check passes, models within 4.1 ps of the block's own port timing | `scripts/check_views.py` |
| Size | about 33,000 cells | 55,082 cells, buffers and ties aside; sign-off size passes against the locked limit | sign-off size |
| Power | reported | 132.4 mW at typical on the workload bench | sign-off power |

The size is that of the design as built. The kit has no full-adder cell, so the rotators and the spectrum multiplier take far more gates than the estimate allowed, and each engine keeps 1,764 delay-line flip-flops. Nothing was padded or cut. Figures for the outline at RTL freeze: synthesized and scan-replaced standard-cell area 1,062,268 um2, macro area 1,307,230 um2, core 4274.88 x 1065.96 um (4,556,851 um2 at 52.0%), die 4295.04 x 1088.64 um.

## Release 1.1

![ECO database of release 1.1, new cells in black](runs/layout_1_1.png)

The picture is the ECO database of release 1.1 (`runs/2026-12-22-eco-1.1-timing.rst`), with 1.0's cells pale and the cells that 1.0's database lacks in black: the new cones of the inverse engine's span-1, span-2 and span-4 stages in the east half, the held status word's cones along the south edge from the parser towards the centre, and repair buffers.

Release 1.1 is **not signed off**, because its release run has not been run. Its function is closed: the specification and model give every setting's accuracy and clamps (`make check-model`), and `make eco-bench` (also in CI) passes on the patched sources, with `bench_compressed_peak` 5,358 LSB against the goal of 4,000. Its layout passes sign-off on the build: `make eco-signoff-checks` on the ECO database of commit 821a779 ends `SIGNOFF PASS pulse_compressor_1_1: 30 passed; not applicable: rebuilt, levels, faults, record`, and the project's own checks and the views check pass on it (`runs/2026-12-22-eco-1.1-timing.rst`). That run was made on a build that `make eco-layout` brought up to date stage by stage, not from a clean checkout. `signoff/pending` holds no row. What remains is `make release-1.1`, which rebuilds both releases from a clean checkout and runs 1.1's sign-off again with `--release`.

The figures below come from that sign-off run, unless the source column says otherwise.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Compressed peak of a single full-scale chirp A echo, GAIN 5, setting 3 | at least 4,000 LSB | 5,358 LSB (bench), 4,686 to 5,359 LSB over a sweep of 1,025 delays (model) | sign-off bench, `make check-model` |
| Signal-to-error gain at GAIN 4, best setting over setting 0 | at least 10 dB | +11.6 dB chirp A, +12.7 dB chirp B | `make check-model` |
| Setting 0 computes as release 1.0 | bit for bit | the 1.1 bench checks every run at setting 0 against 1.0's expected files | sign-off bench |
| Throughput, latency and read rate | as 1.0 | 255.99 and 4,096 cycles, 7 cycles, 4 reads a cycle | sign-off bench |
| Mutants, 1.1 sources | at least 85% of all, 70% of control | 27 of 30 (90%), control 19 of 20 (95%); the four survivors are listed in the run record | sign-off mutants |
| Setup at slow corner, 5% OCV | slack at least 0 | +0.099 ns (`func`), +0.411 ns (`shift`) | sign-off slack |
| Hold at fast and slow corners | slack at least 0 | +0.040 ns (fast, `func`), +0.009 ns (fast, `shift`, 1.0: +0.008 ns), +0.091 ns (slow) | sign-off slack |
| Slew, capacitance, fanout | kit limits | met at every corner, both modes | sign-off electrical |
| Cells added, moved, nets routed again | at most 2,500, 0, 5,500 | 2,330 added (1,420 removed), 0 moved or resized, 4,789 nets | sign-off frozen and goals |
| Outline, ports, pins, pin order, start placement | unchanged from 1.0 | unchanged | sign-off frozen |
| Equivalence with the patched RTL's synthesis, gate simulation | pass | pass | sign-off equiv, gatesim |
| DRC and LVS | clean | DRC: main, front-end and well tables find nothing, extra tables not run. LVS: all 12 items pass | sign-off drc, lvs |
| Static IR drop | at most 3% a rail | 0.083% (1.00 mV) | sign-off ir |
| Power | reported | 132.9 mW at typical on the workload bench | sign-off power |
| Memory set | no 2048x64 reference | pass | `scripts/check_memory_set.sh` |
| Scan chains | 8, shift simulation through every chain | 9,582 registers, 1,196 to 1,200 a chain | `scripts/scan_shift_sim.sh` |
| Hand-off views | as 1.0, abstract obstructed over the whole outline | written, views check passes | `scripts/check_views.py --whole-outline` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `eco/` | release 1.1: RTL and bench patches, its design file, and the functional ECO scripts (`eco/README.rst`) |
| `model/` | bit-exact reference model, the generator of `tests/cases`, its check against floating point, and the Murphi models |
| `tests/cases/` | bench stimulus and expected store contents, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the pin order |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks: memory set, floorplan, scan shift, four-state simulation, clock report, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, rumur (Debian package, for `make model` only) and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/pulse_compressor.toml` (release 1.0) and from `signoff run signoff/pulse_compressor_1_1.toml` (release 1.1) counts as signed off.

## Commands

The test command, which continuous integration runs on a clean clone:

    make ci

It runs the open-net check, the memory-set check and the views check on their test cases, checks the model and the generated cases, runs `signoff run signoff/pulse_compressor.toml --only lock,design,bench,coverage,mutants` and the same for `signoff/pulse_compressor_1_1.toml` on the patched sources (`make bench`, `make eco-bench`), runs the flow through placement with the memory-set and floorplan checks, and runs `signoff run --early` on the placed database.

The stages run in order, each from the checkpoint of the one before, in `build/pulse_compressor/`: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (one round of timing repair on the routed database's extracted parasitics, an incremental route, and a check of its own extraction for open nets, whose nets are routed again), `gds` and `views` (GDS, LEF abstract, netlist, SDC for the `func` and `shift` modes, pin order, memory list, and Liberty and SPEF for each corner, in `views/`; see Integration notes, section Hand-off views). A stage is redone when the content of its inputs changes. `make signoff` cleans the build, runs every stage to the views, then runs `signoff run signoff/pulse_compressor.toml` and the project's own checks (scan shift simulation, four-state simulation, memory set, clock report, the floorplan check on the final database and the views check). `make release` does the same with sign-off's release bars (`--release`), and compares the run's figures with the committed `runs/signoff.csv` instead of writing it, so it follows a `make signoff` whose record has been committed. `make signoff-checks` does the same on the build as it stands, which make first brings up to date stage by stage, and records the run's figures in `runs/signoff.csv`. `make test-opens` shows the open-net check passing a whole net and failing an open one, `make test-memset` the memory-set check passing the memory list's left-out row and failing on a used row, an extended row, a list outside the views, a netlist and a script that name a withdrawn shape, and `make test-views` the views check passing a stub block and failing on each of its bad inputs. `make check-views` runs the views check on the build as it stands. `make power-sources` writes the sign-off feed points from the power grid. `make model` runs the Murphi models (outside CI). `THREADS` sets the thread count of every stage (12, which leaves three of the machine's 15 cores free; results depend on it, so it is part of each layout stage's stamp), and `TWIDDLE_WIDTH` the twiddle width (10, accepted 10 to 14). `build/` may be a link to a cache folder; nothing under it is committed.

Release 1.1 is built in `build/pulse_compressor_1_1/` from 1.0's build: `make eco-source` (the patched copy of `rtl/` and `tb/`), `eco-synth`, `eco-layout` (the cone comparison, the functional ECO on 1.0's `eco.odb` and its route, extraction, the post-route setup repair on the extracted parasitics, the final extraction and the open-net check), `eco-gds`, `eco-views` (1.0's view scripts on the ECO database, the abstract then obstructed over the whole outline, and the scan chain order), `eco-check-views` and `eco-picture`. `make eco-signoff-checks` runs `signoff run signoff/pulse_compressor_1_1.toml` and the project's own checks on the ECO database, and fails if the ECO removed other cells than `signoff/pulse_compressor_1_1.removed.toml` lists. `make signoff` runs both releases' checks from a clean build, and `make release-1.1` does the same and then runs 1.1's sign-off once more with `--release`.
