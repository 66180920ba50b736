Third final sign-off run: SIGNOFF PASS
======================================

``signoff run signoff/pulse_compressor.toml -D build=build/r1 --out build/signoff_r1 -j 13 --record``: every group, both modes, all three corners, on the database and GDS that make built with the stage scripts of commit 2603a61: the routing stage with slew, capacitance and setup repair at global route, and the ECO with ``ECO_BUFFERS=none`` and up to three antenna rounds (``2026-12-21-eco-opens-and-buffers.rst``). The build started from a copy of the tree stage's database of the make build from an empty folder (``make gds views BUILD=build/r1 THREADS=14``). The pending list was empty. The kit's extra DRC tables were left out (``decks.extra_rules = false``). The run took 29 minutes on 13 cores and wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF PASS pulse_compressor: 30 passed; not applicable: frozen, rebuilt, levels, record``.

Results
-------

===========  ==========================================================================
Check        Figure
===========  ==========================================================================
lock         pass
design       pass
size         54,961 cells, buffers and ties aside (at most 99,000)
structure    pass
placement    pass
bench        ``bench_pair_cycles`` 255.99, ``bench_transmit_cycles`` 4,096,
             ``bench_read_latency`` 7, ``bench_read_rate`` 4
antenna      no net over the limit
grid         pass
parasitics   0 of 69,523 loaded nets with no or partial parasitics, every corner
electrical   slew, capacitance and fanout within limits at every corner, both modes
coverage     97.4% of lines, 95.7% of branches
crossings    pass
slack        42 of 42: setup +0.008 ns at slow (``u_fft_inverse.u_stage_1`` delay line,
             ``position[0]`` to ``hold[13]``), hold +0.038 ns at fast
corners      pass
equiv        with ``scan_en`` and ``test_mode`` at 0
macros       pass
constrained  pass
exceptions   pass
clocks       pass
sdc          pass
gatesim      24 runs
mutants      28 of 30 caught (93.3%), control 19 of 20 (95%); the survivors are the two
             listed in ``tb/README.rst``
power        131.2 mW at typical, workload bench
routing      0 of 69,555 signal nets open, 0 rule violations, 0 shorts
rtl          16 of 31,334 compare points on random cycles only
ir           0.11% on VDD (1.26 mV), 0.10% on VSS (1.18 mV), at 393 and 399 feed points
lvs          247,484 instances, 70,309 nets and 217 ports compared; SRAMs as black boxes
drc          590 rules of the kit's main, front-end and well tables, no marker; extra
             tables not run, density not checked
goals        pass
faults       pass
===========  ==========================================================================

Own checks on the same database (``build/r1/eco.odb``): the scan shift simulation passes through 8 chains (9,558 registers), the four-state simulation passes (419 ``clk_core`` and 400 ``clk_acq`` edges), the memory-set check passes, and the floorplan check passes (52.00% at the floorplan). The clock report gives ``clk_core`` register arrivals from 2.944 to 3.924 ns at slow (mean 3.213 ns), ``clk_acq`` within 0.167 ns, and each delay-line and chirp macro's clock 0.40 to 0.55 ns ahead of its registers at slow.

What is thin
------------

Setup passes by 8 ps at the slow corner, on the same delay-line path that failed before the repair at global route. The flow's own extraction reads it at -0.003 ns.
