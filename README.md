# Pulse compressor and trace store

`pulse_compressor` is one block of a phased-array ultrasonic flaw detector ASIC on IHP SG13G2. It takes the receive traces of a 32-element full-matrix capture from the capture memory, compresses two traces at a time against the stored chirp by fast convolution (a 256-point forward FFT, a multiply by the conjugate chirp spectrum and an inverse FFT), and keeps the compressed traces of two transmits in a four-bank store that the total-focusing pixel engine reads through four lanes. It runs at 105 MHz, with about 55,000 cells and nine SRAM macros placed flat.

![Routed layout, cells coloured by unit](runs/layout.png)

The picture is the final database of `runs/2026-12-21-final-signoff-2.rst` (stage scripts of commit 6316c3e to the routed database, ECO of commit fccf3eb with `ECO_BUFFERS=none`): link receiver orange, parser and framer yellow, forward FFT light blue, spectrum multiplier pink, inverse FFT green, write packer red, trace store blue, SRAM macros dark grey. Store banks line the north edge and the delay-line and chirp macros the south edge, with each engine's delay-line registers in the channel between its two macros.

## Status

The design is **not signed off**. The last whole `signoff run`, every group in both modes at every corner on the final database and GDS, ends `SIGNOFF OPEN`: 28 checks pass, DRC and LVS among them, and two stay open in `signoff/pending` (`runs/2026-12-21-final-signoff-2.rst`). They are setup at the slow corner, where 9 delay-line write data and hold registers miss by up to 0.736 ns, and slew, where 52 pins at the slow corner and 2 store-bank inputs at the typical and fast corners are over their limits. Both come from single-strength gates driving wires across the upper delay-line macros. An ECO that puts buffers beside those drivers has not yet routed clean: with 134, 83 or 55 new buffers (`ECO_BUFFERS=critical` at two sets of thresholds, `ECO_BUFFERS=slew`) the detailed router stays at 28 to 121 markers on TopMetal1 and Metal5 over the macros, where the rerouted nets cross (`runs/2026-12-21-eco-opens-and-buffers.rst`). The kit's extra DRC rule tables were left out of the run (`decks.extra_rules = false`, as at a release for a design of over 10,000 cells), since one of them had checked 45 of its 179 rules after 2 h 48 min. The RTL is frozen: from here on an RTL change needs a reason from a report, a review or a failing test.

The figures below come from that run (`runs/signoff.csv`, written by `signoff run ... --record`) on that database, with the configuration and pending list of commit 4274ea4, unless the source column says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Pair throughput, `bench_pair_cycles` | at most 256 | 255.99 | sign-off bench |
| Transmit throughput, `bench_transmit_cycles` | at most 4,100 | 4,096 | sign-off bench |
| Read latency without conflict, `bench_max_read_latency` | at most 7 | 7 | sign-off bench |
| Reads per cycle on distinct banks, `bench_max_read_rate` | at least 4 | 4 | sign-off bench |
| `clk_core` 105 MHz, setup at slow corner, 5% OCV | slack at least 0 | -0.736 ns, 9 of 19,775 endpoints, 2.658 ns in all (open) | sign-off slack |
| Hold at fast and slow corners | slack at least 0 | +0.038 ns, both modes | sign-off slack |
| `clk_acq` 100 MHz and port budgets | met | met | sign-off slack and clocks |
| Scan shift 25 MHz | met | met | sign-off slack, mode `shift` |
| Slew, capacitance, fanout | kit limits | slew open: 52 pins at slow (worst 3.323 ns against 2.507 ns), 2 store-bank inputs at typical (0.737 ns against 0.476 ns) and fast; capacitance and fanout met | sign-off electrical |
| Utilization at the floorplan | 52% | 52.00% | `scripts/check_floorplan.tcl`, final database |
| Outline | 4:1 strip, fixed at RTL freeze | core 4274.88 x 1065.96 um, die 4295.04 x 1088.64 um | floorplan, commit 53f1c41 |
| Routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1 for signals, nothing on TopMetal2 | final GDS |
| Static IR drop | at most 3% a rail | 0.10% VDD (1.25 mV), 0.09% VSS | sign-off ir |
| DRC and LVS | clean | DRC: the kit's main, front-end and well tables find nothing; extra tables not run. LVS: all 12 items pass, the SRAMs as black boxes | sign-off drc and lvs |
| Memory set | no 2048x64 reference | pass | `scripts/check_memory_set.sh` |
| Scan chains | 8, none crossing a domain | 7 x 1,194 to 1,195 on `clk_core`, 1 x 1,197 on `clk_acq`; shift simulation passes on the final database | `scripts/scan_shift_sim.sh` |
| Size | about 33,000 cells | 54,961 cells, buffers and ties aside; sign-off size passes against the locked limit | sign-off size |
| Power | reported | 131.2 mW | sign-off power |

Figures for the outline at RTL freeze: synthesized and scan-replaced standard-cell area 1,062,268 um2, macro area 1,307,230 um2, core 4274.88 x 1065.96 um (4,556,851 um2 at 52.0%), die 4295.04 x 1088.64 um.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `model/` | bit-exact reference model, the generator of `tests/cases`, its check against floating point, and the Murphi models |
| `tests/cases/` | bench stimulus and expected store contents, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the pin order |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks: memory set, floorplan, scan shift, four-state simulation, clock report, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, rumur (Debian package, for `make model` only) and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/pulse_compressor.toml` counts as signed off.

## Commands

The test command, which continuous integration runs on a clean clone:

    make ci

It runs the open-net check on its two cases, checks the model and the generated cases, runs `signoff run signoff/pulse_compressor.toml --only lock,design,bench,coverage,mutants`, runs the flow through placement with the memory-set and floorplan checks, and runs `signoff run --early` on the placed database.

The stages run in order, each from the checkpoint of the one before, in `build/pulse_compressor/`: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (one round of timing repair on the routed database's extracted parasitics, with `ECO_BUFFERS=critical` buffers beside weak drivers of long wires, an incremental route, and a check of its own extraction for open nets, whose nets are routed again), `gds` and `views` (GDS, LEF abstract, netlist, SDC, and Liberty and SPEF for each corner, in `views/`). A stage is redone when the content of its inputs changes. `make signoff` cleans the build, runs every stage to the views, then runs `signoff run signoff/pulse_compressor.toml` and the project's own checks (scan shift simulation, four-state simulation, memory set, clock report and the floorplan check on the final database). `make signoff-checks` does the same on the build as it stands, which make first brings up to date stage by stage, and records the run's figures in `runs/signoff.csv`. `make test-opens` shows the open-net check passing a whole net and failing an open one. `make power-sources` writes the sign-off feed points from the power grid. `make model` runs the Murphi models (outside CI). `THREADS` sets the thread count of each tool, `ECO_BUFFERS` the ECO's driver buffers (`none`, the default, or `slew` or `critical`, which have not yet routed clean), and `TWIDDLE_WIDTH` the twiddle width (10, accepted 10 to 14). `build/` may be a link to a cache folder; nothing under it is committed.
