# Pulse compressor and trace store

`pulse_compressor` is one block of a phased-array ultrasonic flaw detector ASIC on IHP SG13G2. It takes the receive traces of a 32-element full-matrix capture from the capture memory, compresses two traces at a time against the stored chirp by fast convolution (a 256-point forward FFT, a multiply by the conjugate chirp spectrum and an inverse FFT), and keeps the compressed traces of two transmits in a four-bank store that the total-focusing pixel engine reads through four lanes. It runs at 105 MHz, with about 56,000 cells and nine SRAM macros placed flat.

The design in this checkout is release 1.2. It has the function of release 1.1, in which the register `INVERSE_SCALE` lets the inverse engine's first one to three stages add without halving, so a compressed echo uses the 14-bit range (specification, sections Control registers, Butterfly and Reference model). Release 1.2 mends two faults of 1.1. The status stream keeps a word offered until it is taken, so a sink that is ready on every other `clk_acq` cycle, or one that waits for `sts_valid`, receives every word (Interface, section Handshakes). Sample packets that the framer skips are checked for length, and a short or long one gets its type 0x3 word like an admitted packet (specification, section Packets). Release 1.2 is laid out by the whole flow from synthesis.

![Routed layout, cells coloured by unit](runs/layout.png)

The picture is release 1.2's final database from the sign-off run of commit 3f7899b (`runs/2026-12-23-release-1.2-signoff.rst`). Cells are coloured by unit: link receiver orange, parser and framer yellow, forward FFT light blue, spectrum multiplier pink, inverse FFT green, write packer red, trace store blue, SRAM macros dark grey. The store banks line the north edge and the delay-line and chirp macros the south edge, with each engine's delay-line registers in the channel between its two macros.

## Status of release 1.2

Release 1.2 is signed off. `make signoff`, run once from a clean clone of commit 3f7899b at 12 threads, rebuilt the design from synthesis to the views and ended `SIGNOFF PASS pulse_compressor: 30 passed; not applicable: frozen, rebuilt, levels, record`. The project's own checks passed on the same final database: scan shift simulation through all eight chains, the four-state simulation, the memory-set check, the clock report, the floorplan check and the views check (12 of 12). The run recorded its figures in `runs/signoff.csv` (`runs/2026-12-23-release-1.2-signoff.rst`). `signoff/pending` holds no row. The commits after 3f7899b change only documents and the bench notes.

Not part of the sign-off, and left to the chip (Integration notes, section What the block's sign-off leaves to the chip): the kit's extra DRC tables were not run (`decks.extra_rules = false`, which sign-off allows for a design of over 10,000 cells), density and fill were not checked, and the SRAMs are compared as black boxes in DRC and LVS. Release 1.2 has had no `make release` run with sign-off's release bars.

The figures below come from that run unless the source column says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Pair throughput, `bench_pair_cycles` | at most 256 | 255.99 | sign-off bench |
| Transmit throughput, `bench_transmit_cycles` | at most 4,100 | 4,096 | sign-off bench |
| Read latency without conflict | at most 7 | 7 | sign-off bench |
| Reads per cycle on distinct banks | at least 4 | 4 | sign-off bench |
| Compressed peak, single full-scale chirp A echo, GAIN 5, `INVERSE_SCALE` 3 | at least 4,000 LSB | 5,358 LSB (bench), 4,686 to 5,359 LSB over 1,025 delays (model) | sign-off bench, `make check-model` |
| Signal-to-error gain at GAIN 4, best setting over setting 0 | at least 10 dB | +11.6 dB chirp A, +12.7 dB chirp B | `make check-model` |
| Status stream to a sink ready on alternate cycles, both phases, and to one that waits for `sts_valid` | every word | every word, each within 2 cycles of its offer | bench, `test=link_reset` |
| Skipped short and long sample packets | one type 0x3 word each | 4 of 4 | bench, `test=malformed` |
| `clk_core` 105 MHz, setup at slow corner, 5% OCV | slack at least 0 | +0.231 ns, on the forward engine's span-64 delay line | sign-off slack |
| Hold at fast, typical and slow corners, both modes | slack at least 0 | +0.0075 ns (fast), +0.047 ns (typical), +0.105 ns (slow), on a scan path into the framer at fast and typical | sign-off slack |
| `clk_acq` 100 MHz and port budgets | met | met; port registers at most 0.198 ns from the mean clock arrival (limit 0.5) | sign-off slack and clocks |
| Scan shift 25 MHz | met | met | sign-off slack, mode `shift` |
| Slew, capacitance, fanout | kit limits | met at every corner, both modes; largest capacitance 44.74 fF against 64, at a forward delay line's `A_DOUT[32]` | sign-off electrical |
| Utilization at the floorplan | 52% | 52.20% | `scripts/check_floorplan.tcl`, final database |
| Outline | 4:1 strip, fixed at RTL freeze | die 4295.04 x 1088.64 um, core 4274.88 x 1065.96 um, unchanged | sign-off goals |
| Routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1 for signals, nothing on TopMetal2 | sign-off routing |
| Static IR drop | at most 3% a rail | 0.087% VDD (1.04 mV), 0.095% VSS (1.14 mV) | sign-off ir |
| DRC and LVS | clean | DRC: the kit's main, front-end and well tables (590 rules) find nothing; extra tables not run. LVS: all 12 items pass, the SRAMs as black boxes | sign-off drc and lvs |
| Antenna | kit rules | met | sign-off antenna |
| Memory set | no 2048x64 reference | pass | `scripts/check_memory_set.sh` |
| Scan chains | 8, none crossing a domain | 7 x 1,199 to 1,200 on `clk_core`, 1 x 1,194 on `clk_acq` (9,588 flip-flops); shift simulation passes on the final database | `scripts/scan_shift_sim.sh` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, memory list | all written; the views check passes, models within 6.8 ps of the block's own port timing | `scripts/check_views.py` |
| Coverage | 90% of lines and branches | 98.1% lines, 98.4% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%); survivors in `tb/README.rst` | sign-off mutants |
| Size | about 33,000 cells | 55,848 cells, buffers and ties aside; sign-off size passes against the locked limit | sign-off size |
| Power | reported | 132.8 mW at typical on the workload bench | sign-off power |
| `clk_core` register arrival spread, slow | reported | 0.631 ns (3.273 to 3.904); each macro 0.42 to 0.59 ns ahead of its registers | `scripts/clock_report.tcl` |

The size is that of the design as built. The kit has no full-adder cell, so the rotators and the spectrum multiplier take far more gates than the estimate allowed, and each engine keeps 1,764 delay-line flip-flops. Nothing was padded or cut.

## Earlier releases

Release 1.0 was signed off by `make release` from a clean checkout of commit 4950d56 (`SIGNOFF PASS`, with sign-off's release bars), and its figures are in `runs/2026-12-21-release-1.0.rst`. At later commits make builds release 1.2, so 1.0 is rebuilt from commit 4950d56.

Release 1.1 added `INVERSE_SCALE` as a functional ECO on release 1.0's routed database. Its patches, ECO scripts and sign-off configuration stay in `eco/` and `signoff/` and run at commit 40fc025 (`eco/README.rst`). Its ECO database passed sign-off on the build of commit 821a779 (`runs/2026-12-22-eco-1.1-timing.rst`), but its release run from a clean checkout was never made, so release 1.1 is not signed off. Release 1.2 replaces it, because its RTL has the two faults that 1.2 mends.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and its runs (`tb/README.rst`) |
| `eco/` | the functional ECO of release 1.1 on release 1.0's database, which runs at commit 40fc025 and is outside the build (`eco/README.rst`) |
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

It runs the open-net check, the memory-set check and the views check on their test cases, checks the model and the generated cases, runs `signoff run signoff/pulse_compressor.toml --only lock,design,bench,coverage,mutants` (`make bench`), runs the flow through placement with the memory-set and floorplan checks, and runs `signoff run --early` on the placed database.

The stages run in order, each from the checkpoint of the one before, in `build/pulse_compressor/`: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (one round of timing repair on the routed database's extracted parasitics, an incremental route, and a check of its own extraction for open nets, whose nets are routed again), `gds` and `views` (GDS, LEF abstract, netlist, SDC for the `func` and `shift` modes, pin order, memory list, and Liberty and SPEF for each corner, in `views/`; see Integration notes, section Hand-off views). A stage is redone when the content of its inputs changes. `make signoff` cleans the build, runs every stage to the views, then runs `signoff run signoff/pulse_compressor.toml` and the project's own checks (scan shift simulation, four-state simulation, memory set, clock report, the floorplan check on the final database and the views check). `make release` does the same with sign-off's release bars (`--release`), and compares the run's figures with the committed `runs/signoff.csv` instead of writing it, so it follows a `make signoff` whose record has been committed. `make signoff-checks` does the same on the build as it stands, which make first brings up to date stage by stage, and records the run's figures in `runs/signoff.csv`. `make test-opens` shows the open-net check passing a whole net and failing an open one, `make test-memset` the memory-set check passing the memory list's left-out row and failing on a used row, an extended row, a list outside the views, a netlist and a script that name a withdrawn shape, and `make test-views` the views check passing a stub block and failing on each of its bad inputs. `make check-views` runs the views check on the build as it stands, and `make final-picture` draws the final database. `make power-sources` writes the sign-off feed points from the power grid. `make model` runs the Murphi models (outside CI). `THREADS` sets the thread count of every stage (12, which leaves three of the machine's 15 cores free; results depend on it, so it is part of each layout stage's stamp), and `TWIDDLE_WIDTH` the twiddle width (10, accepted 10 to 14). `build/` may be a link to a cache folder; nothing under it is committed.
