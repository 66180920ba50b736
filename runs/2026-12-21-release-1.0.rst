Release 1.0 run
===============

``make release SIGNOFF_CORES=14`` on a clean checkout of commit 4950d56, started as one
command at 20:35 on 2026-12-21 with ``build/`` linked to an empty folder, at 12 threads
in every layout stage. It cleaned the build, ran every stage to the views, then ran
``signoff run signoff/pulse_compressor.toml --release`` and the project's own checks,
the views check last. It ended at 00:07 the next day, after 3 h 33 min: 1 h 45 min to
the routed database (90 min of it in routing), 62 min for extraction, the ECO, GDS and
views, 39 min for sign-off and 7 min for the project's own checks.

Commit 4950d56 differs from 0a05618, the commit of the clean ``make signoff`` run
(``2026-12-21-clean-signoff.rst``), only in documents and in ``runs/signoff.csv``, the
record that this run compares against.

Verdict
-------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pulse_compressor: 31 passed; not applicable: frozen, rebuilt, levels

With ``--release`` sign-off compares each recorded figure with the committed
``runs/signoff.csv``. All 19 items passed, for example:

.. code-block:: text

   record setup_slack_ns   0.29418, recorded as 0.29418 (within 0.19)
   record hold_slack_ns    0.008492, recorded as 0.008492 (within 0.19)
   record cell_area_um2    1.194e+06, recorded as 1.194e+06 (within 2.39e+04)
   record power_mw         132.43, recorded as 132.44 (within 2.65)

Sign-off ran every check. Its report lists none as not run, and the three that do not
apply are the same as before: the configuration freezes nothing, lists no rebuilt view
and has no hardened block.

Own checks, on ``build/pulse_compressor/eco.odb`` of this run:

.. code-block:: text

   SCAN PASS 8 chains, 9574 registers
   XCHECK PASS 419 clk_core and 400 clk_acq edges
   memory set: PASS, 104 repository files and 83 built files checked
   check_floorplan: PASS, build/pulse_compressor/eco.odb
   views check: PASS, 12 passed, 0 failed

The views check in full:

.. code-block:: text

   PASS lef size: SIZE 4295.04 x 1088.64 um, die 4295.04 x 1088.64 um
   PASS lef ports: 215 netlist ports, 215 signal pins
   PASS lef TopMetal2: shapes on TopMetal2: 0
   PASS lef obstructions: core 4274.88 x 1065.96 um covered: Metal1 100.000%, Metal2 100.000%, Metal3 100.000%, Metal4 100.000%, Metal5 100.000%, TopMetal1 100.000%
   PASS pin order file: 215 rows for 215 ports
   PASS lef pin placement: 215 of 215 pins on the pin order file's edge, layer and position
   PASS memory list withdrawn shapes: left out as withdrawn: RM_IHPSG13_1P_2048x64_c2_bm_bist
   PASS memory list shapes: 27 shapes, used RM_IHPSG13_1P_1024x64_c2_bm_bist x 4, RM_IHPSG13_1P_256x32_c2_bm_bist x 1, RM_IHPSG13_1P_64x64_c2_bm_bist x 4
   PASS liberty slow setup: 211 ports, worst -4.1 ps at rst_acq_n (block 3.035 ns, model 3.030 ns)
   PASS liberty typ setup: 211 ports, worst -3.6 ps at rst_acq_n (block 3.806 ns, model 3.802 ns)
   PASS liberty typ hold: 209 ports, worst -1.2 ps at scan_out[7] (block 0.476 ns, model 0.475 ns)
   PASS liberty fast hold: 209 ports, worst -1.1 ps at scan_out[7] (block 0.290 ns, model 0.289 ns)

Against the clean sign-off run
------------------------------

The flow repeated exactly. The routed DEF before the ECO, the final DEF and the final
database (``eco.odb``) are byte for byte those of the clean run, and so are the scan chain
list, the clock report, the LEF abstract, the netlist, the three Liberty models, the pin
order and the memory list. The SPEF views and the SDC differ only in their date lines,
and the GDS was not compared. Of sign-off's 96 figures in its report, only the RTL
simulation time differs (4.41 s against 4.55 s). The layout picture, drawn again from
this run's database with ``scripts/layout_picture.py``, is byte for byte the committed
one.

=================================================  ====================  ====================
Figure                                             clean run (0a05618)   release (4950d56)
=================================================  ====================  ====================
setup slack, slow, ``func``                        +0.294 ns             +0.294 ns
hold slack, fast, ``func``                         +0.045 ns             +0.045 ns
hold slack, fast, ``shift``                        +0.0085 ns            +0.0085 ns
hold slack, slow                                   +0.104 ns             +0.104 ns
delay lines, worst of the four, slow               +0.294 ns             +0.294 ns
``clk_core`` spread on the final database, slow    0.375 ns              0.375 ns
hold buffers in the final database                 476                   476
cells, buffers and ties aside                      55,082                55,082
cell area                                          1,194,026 um2         1,194,026 um2
power, typical, workload bench                     132.4 mW              132.4 mW
static IR drop, VDD and VSS                        0.083% and 0.082%     0.083% and 0.082%
views check, largest model difference              4.1 ps                4.1 ps
=================================================  ====================  ====================

The delay-line figure comes from OpenSTA on this run's final database with sign-off's
slow extraction and constraints, as in the clean run's record: forward +0.822 and
+0.294 ns, inverse +0.907 and +1.272 ns, for the span-128 and span-64 lines.

What was not checked
--------------------

The same as in the clean run. The kit's extra DRC tables were not run
(``decks.extra_rules = false``, which sign-off allows for a design of over 10,000
cells), density and fill were not checked, and the SRAMs are black boxes in DRC and LVS.
The routing stage again ended with three router markers over an inverse delay-line
macro, which the ECO's incremental route cleared.
