Final sign-off run
==================

``signoff run signoff/pulse_compressor.toml -j 12 --record``, every group, both modes, all three corners, on the database and GDS of the flow with spaced banks and its timing ECO (``2026-12-21-timing-eco.rst``): floorplan to views by make at commit 53f1c41 on 12 threads, the ECO by the recipe of commit be09558 (its first round, 12 threads). The shift constraints were those of commit c5bce13. The project's own checks ran on the same database.

Results
-------

===========  ========  ==========================================================================
Check        Verdict   Figure
===========  ========  ==========================================================================
lock         pass
design       pass
size         pass      against the locked cell limit
structure    pass
bench        pass      ``bench_pair_cycles`` 255.99, ``bench_transmit_cycles`` 4,096,
                       ``bench_read_latency`` 7, ``bench_read_rate`` 4
coverage     pass
mutants      pass
gatesim      pass      24 runs, synthesized and final netlists
equiv        pass      with ``scan_en`` and ``test_mode`` at 0
rtl          pass      16 of 31,334 compare points on random cycles only
crossings    pass
placement    pass
antenna      pass
grid         pass
macros       pass
power        pass      workload activity from a run without cell delays
ir           pass      0.10% on VDD (1.25 mV), 0.09% on VSS, at 393 and 399 feed points
corners      pass
sdc          pass
constrained  pass
exceptions   pass
parasitics   fail      6 of 69,316 loaded nets have partial parasitics: open clock trunk nets
routing      fail      the same 6 trunk nets open, 1 Metal2 spacing and 8 Metal3 minimum-area
                       errors on them
slack        fail      setup, ``func``, slow: -0.745 ns, 8 endpoints. ``shift``: recovery
                       -5.94 ns and setup -5.20 ns from ``rst_core_n`` (constraint, fixed since)
electrical   fail      slew at slow: 54 pins, worst 3.283 ns against 2.507 ns. Slew at typical
                       and fast: 2 input pins of store bank 2 (0.721 ns against 0.476 ns)
clocks       fail      clock pin slew at typical: 160.7 ps against 150 ps, 1 pin
drc          not read  the kit's deck was still running when this record was written
lvs          fail      11 of 12 items pass; the 6 open clock trunk nets are each in 2 pieces
===========  ========  ==========================================================================

Own checks on the final database: the scan shift simulation passes through 8 chains (9,558 registers), the four-state simulation passes (419 ``clk_core`` and 400 ``clk_acq`` edges with no unknown control output), the memory-set check passes, the floorplan check passes (52.00% at the floorplan), and the clock report gives ``clk_core`` port registers within 185 ps of the mean at slow and every macro's clock 0.41 to 0.56 ns ahead of its registers.

Causes
------

Setup. The eight endpoints are the delay lines' write data and hold registers. Their paths cross the upper macro from the channel to the butterfly and back in one cycle, and the ECO's repair could only resize the crossing wires' drivers (``makeBufferedNet failed``). The sign-off figure, -0.745 ns, agrees with the flow's own extraction at 1.12 times nominal RC (-0.765 ns).

Open trunk nets. The ECO's detailed route reworked parts of six clock trunk nets, which carry the trunk's rule of double width and spacing, and left each open between two trunk buffers without a marker. None of the six had a changed cell. The next ECO takes the rule off before routing and checks its own extraction for open nets (``2026-12-21-eco-opens-and-buffers.rst``).

Shift-mode resets. The constraints of commit c5bce13 bounded each reset pin to 5 ns, but in shift mode the pins drive every register's reset through the whole reset tree. Commit c0f4a54 restored the 10 ns input budget of their clock and held the path from ``rst_acq_n`` into the core side of the link to one shift period, which passed every shift timing item but broke the specification's 5 ns bound on crossings (``fail limits/shift: set_max_delay: 40 (at most 5)`` in the sdc check of CI's early run). Now ``rst_core_n`` keeps the 10 ns budget, and ``rst_acq_n`` is timed from the pin with no outside delay, as in the functional mode, under the 5 ns crossing bound. ``signoff --only slack,sdc`` on this database then passes every shift item.

Slew. The 54 slow-corner pins are 17 drivers, their 34 loads and 3 store-bank inputs: single-strength gates driving wires across the macros, the same kind of net that holds the setup misses. The next ECO puts buffers beside such drivers (``2026-12-21-eco-opens-and-buffers.rst``).

From the flow's own extraction of the same database, the store read paths keep 1.452 ns of setup slack at the slow corner, and the macro inputs +0.104 ns of hold slack at the slow corner and +0.026 ns at the fast one.

DRC had not reported when this record was written. In the first run the deck's back-end, front-end and well tables finished within about 40 minutes and found only the errors at the abutting banks, while two of its extra tables ran for about three hours without finishing before the run was stopped. The ``record`` check's figures (``runs/signoff.csv``) are written only at the end of the run.
