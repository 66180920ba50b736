Second final sign-off run
=========================

``signoff run signoff/pulse_compressor.toml -D build=build/e0 --out build/signoff_e0b -j 7 --record``: every group, both modes, all three corners, on the database and GDS of the ``ECO_BUFFERS=none`` ECO of ``2026-12-21-eco-opens-and-buffers.rst``. The flow was built by make from an empty build folder up to the routed database (``make route THREADS=12``), with stage scripts that are the same from commit 6316c3e to 4274ea4. That build was copied to ``build/e0`` for the ECO at commit fccf3eb (``make eco BUILD=build/e0 ECO_BUFFERS=none THREADS=6``; with ``none`` the ECO does the same at 4274ea4), then the GDS and the views (``make gds views``, same settings). The sign-off configuration and pending list are those of the commit that adds this record. The kit's extra DRC tables were left out (``decks.extra_rules = false``). The run took 33 minutes on 7 cores and wrote ``runs/signoff.csv``.

A first run of the same command, with the pending list of the run before, gave the same figures for every check. It failed parasitics, routing, LVS and clocks only because pending rows named items that now pass, and those rows were taken out.

Verdict: ``SIGNOFF OPEN pulse_compressor (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record``.

Results
-------

===========  ========  ==========================================================================
Check        Verdict   Figure
===========  ========  ==========================================================================
lock         pass
design       pass
size         pass      54,961 cells, buffers and ties aside
structure    pass
placement    pass
bench        pass      ``bench_pair_cycles`` 255.99, ``bench_transmit_cycles`` 4,096,
                       ``bench_read_latency`` 7, ``bench_read_rate`` 4
antenna      pass
grid         pass
equiv        pass      with ``scan_en`` and ``test_mode`` at 0
crossings    pass
coverage     pass
parasitics   pass      0 of 69,317 loaded nets with no or partial parasitics, every corner
electrical   open      slew at slow: 52 pins, worst 3.323 ns against 2.507 ns; at typical and
                       fast: 2 store bank 2 inputs (0.737 ns against 0.476 ns, 0.427 ns against
                       0.38 ns). Capacitance and fanout pass
corners      pass
slack        open      setup, ``func``, slow: -0.736 ns, 9 of 19,775 endpoints, 2.658 ns in all.
                       41 of 42 items pass: hold +0.038 ns (fast), every shift-mode item
macros       pass
exceptions   pass
clocks       pass      clock pin slew 119.7 ps at typical (at most 150); port skew within limits
constrained  pass
sdc          pass
gatesim      pass      24 runs
power        pass      131.2 mW
routing      pass      0 of 69,349 signal nets open, 0 rule violations, 0 shorts
ir           pass      0.10% on VDD (1.25 mV), 0.09% on VSS, at 393 and 399 feed points
mutants      pass
lvs          pass      247,411 instances, 70,103 nets and 217 ports compared; SRAMs as black boxes
drc          pass      590 rules of the kit's main, front-end and well tables; extra tables not run
rtl          pass      16 of 31,334 compare points on random cycles only
goals        pass
faults       pass
===========  ========  ==========================================================================

Own checks on the same database (``build/e0/eco.odb``): the scan shift simulation, the four-state simulation, the memory-set check, the clock report and the floorplan check (52.00% at the floorplan) all pass.

What stays open
---------------

Both open items come from the same nets: single-strength gates (o21ai_1, xor2_1) driving wires across the upper delay-line macros. The ECO of this database adds no buffer beside them (``2026-12-21-eco-opens-and-buffers.rst``).
