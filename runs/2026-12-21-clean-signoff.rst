Clean sign-off runs
===================

Two builds from a clean checkout, each started as one make command with ``build/``
linked to an empty folder, at 12 threads in every layout stage (``THREADS``, which is
part of each stage's stamp). Sign-off ran on 14 cores (``SIGNOFF_CORES``, which sets
only ``signoff run -j``). Both builds carry the RTL and tree-stage changes of
``2026-12-21-delay-line-loop-and-clock-groups.rst`` and the outline fixed at RTL freeze.
The reference for the before-and-after tables is ``r1``, the database of
``2026-12-21-final-signoff-3.rst``.

First build, commit 6da56de
---------------------------

``make release`` built every stage to the views in 2 h 19 min, then stopped at
sign-off:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile passed ``--record`` with ``--release``. A release run compares its figures
with the committed ``runs/signoff.csv``, so the record has to come from an earlier
``make signoff``. Commit 0a05618 leaves ``--record`` out of ``make release``.

``make signoff-checks`` in the same checkout then found every stage up to date and ran
sign-off with ``--record`` on that build:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 232 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_spectrum_multiplier.u_chirp.u_macro/A_DOUT[11] 70.46 fF (at most 64)
   SIGNOFF FAIL pulse_compressor (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

The chirp memory's ``A_DOUT[11]`` pin sits at x 2074 um and its read register at
x 2314 um, so the pin drove 240 um of wire alone. The flow's own extraction of the ECO's
input read the same 70 fF, and the ECO's ``repair_design`` reported two capacitance
violations but buffered only one net, since it sizes a repair on its own wire estimate.
The ECO now finds every macro output over its capacitance limit on the extracted
parasitics and puts a ``sg13g2_buf_4`` at the pin to drive the old loads (commit
0a05618). On this build's database, in a session of its own, that step found and
buffered exactly this one pin.

Every other check passed on the first build, and so did the project's own checks and
the views check. Its figures are in the tables below as ``first``.

Second build, commit 0a05618
----------------------------

``make signoff SIGNOFF_CORES=14`` from a clean checkout, one command, started at 16:56
and ended at 20:18. Its routed DEF (``final.def``, before the ECO) is byte for byte that of
the first build, so at a fixed thread count the flow repeats exactly, and the two builds
differ only from the ECO on, which buffered the chirp output:

.. code-block:: text

   eco: input routed, setup WNS 0.289 ns TNS 0.000 ns (slow), hold WNS -0.016 ns (fast) 0.020 ns (slow)
   eco: 2 clock buffers added for fanout
   eco: 0 clock buffers upsized for slew
   eco: 0 clock buffers added halfway to far sinks
   eco: 1 macro outputs buffered for capacitance
   eco: non-default rule taken off 244 nets
   eco: 17 cells new, resized or moved, 33 nets routed again
   eco: 0 detailed-router markers
   extract: eco, setup WNS 0.289 ns TNS 0.000 ns (slow), hold WNS 0.033 ns (fast) 0.107 ns (slow)
   eco reroute: 1 nets routed again
   eco reroute: 0 detailed-router markers

Verdict:

.. code-block:: text

   SIGNOFF PASS pulse_compressor: 30 passed; not applicable: frozen, rebuilt, levels, record

===========  ==========================================================================
Check        Figure
===========  ==========================================================================
lock         PASS, 2 of 2 items passed
frozen       N/A, the configuration freezes nothing
rebuilt      N/A, no [[rebuilt]] view is listed
design       PASS, 14 of 14 items passed
size         PASS, 2 of 2 items passed
bench        PASS, 16 of 16 items passed
structure    PASS, 6 of 6 items passed
placement    PASS, 3 of 3 items passed
grid         PASS, 7 of 7 items passed
antenna      PASS, 1 of 1 items passed
parasitics   PASS, 3 of 3 items passed
electrical   PASS, 19 of 19 items passed
coverage     PASS, 3 of 3 items passed
slack        PASS, 42 of 42 items passed
crossings    PASS, 10 of 10 items passed
corners      PASS, 12 of 12 items passed
equiv        PASS, 6 of 6 items passed
macros       PASS, 15 of 15 items passed
mutants      PASS, 2 of 2 items passed
exceptions   PASS, 3 of 3 items passed
constrained  PASS, 19 of 19 items passed
clocks       PASS, 16 of 16 items passed
sdc          PASS, 23 of 23 items passed
gatesim      PASS, 24 of 24 items passed
power        PASS, 4 of 4 items passed
routing      PASS, 6 of 6 items passed
ir           PASS, 2 of 2 items passed
rtl          PASS, 7 of 7 items passed
lvs          PASS, 12 of 12 items passed
drc          PASS, 3 of 3 items passed
levels       N/A, no macro is a hardened block with a gds and no netlist
goals        PASS, 6 of 6 items passed
faults       PASS, 1 of 1 items passed
record       N/A, 17 figures were written to runs/signoff.csv, not compared
===========  ==========================================================================

Own checks on the same database (``build/pulse_compressor/eco.odb``): 

.. code-block:: text

   SCAN PASS 8 chains, 9574 registers
   XCHECK PASS 419 clk_core and 400 clk_acq edges
   memory set: PASS, 104 repository files and 84 built files checked
   check_floorplan: PASS, build/pulse_compressor/eco.odb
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

Delay-feedback loop
-------------------

The worst setup path of each 64x64 delay line, with OpenSTA on the final database at the
slow corner with the sign-off constraints and 5% OCV, on sign-off's extraction and on the
flow's own (the kit's nominal rules scaled by 1.12):

=======================  ==============================  =================  =================
Line                     ``r1``                          first              second
=======================  ==============================  =================  =================
forward, stage 0         not read                        +0.822 / +0.818    +0.822 / +0.818
forward, stage 1         not read                        +0.294 / +0.289    +0.294 / +0.289
inverse, stage 0         not read                        +0.907 / +0.903    +0.907 / +0.903
inverse, stage 1         +0.008 / -0.003                 +1.273 / +1.271    +1.272 / +1.271
=======================  ==============================  =================  =================

Each entry is sign-off's extraction / the flow's, in ns. Stage 0 is the span-128 line of
each engine and stage 1 the span-64 line. On the first build the forward stage-1 path
runs from ``read_select[2]`` through a fanout buffer, the sum logic and a single-strength
``a22oi`` that drives 158 fF of wire (1.60 ns), to ``wdata[53]``.

On ``r1`` the worst endpoint of the whole block was in the inverse engine's stage-1 line
(``position[0]`` to ``hold[13]``), +8 ps on sign-off's extraction and -3 ps on the
flow's. The macro word there held the earlier sample in bits 0 to 27 and the later in
bits 28 to 55, so the select and each write pair joined pins about 390 um apart, and the
line's registers shared a gated tree with the cells above the macro. With the samples
interleaved bit by bit, a clock gate for each line and four copies of the read select,
the worst line path is now the forward stage-1 write data, ``read_select[2]`` to
``wdata[53]``. Both extractions read every line path positive, and they agree within
5 ps. They differ because the flow scales the kit's nominal rules by 1.12 on resistance
and capacitance alike, while sign-off's note says that its slow corner takes the nominal
capacitance times 1.12, so the flow reads long wires a little slower. On ``r1`` the loop
passed by less than the 11 ps that the two extractions differed on it, which is why they
differed in sign there.

Clock spread and hold buffers
-----------------------------

====================================================  ================  ================  ================
Figure                                                ``r1``            first             second
====================================================  ================  ================  ================
``clk_core`` spread at the tree stage, slow           1.032 ns          0.292 ns          0.292 ns
``clk_core`` arrivals on the final database, slow     2.944 to 3.924    3.278 to 3.652    3.278 to 3.652
``clk_core`` spread on the final database, slow       0.981 ns          0.375 ns          0.375 ns
``clk_core`` spread on the final database, fast       0.427 ns          0.155 ns          0.155 ns
mean ``clk_core`` arrival, slow                       3.213 ns          3.520 ns          3.520 ns
macro clock ahead of its registers, slow              0.40 to 0.55 ns   0.43 to 0.55 ns   0.43 to 0.55 ns
hold buffers inserted at the tree stage               517               427               427
hold buffers in the final database                    586               476               476
====================================================  ================  ================  ================

The spread is the range of the latest ``clk_core`` arrival over all registers,
clock gates and macros aside, from ``scripts/clock_report.tcl`` on the flow's extraction
of the final database. Each macro's clock still leads its registers by about 0.5 ns at
the slow corner, as planned. The hold buffers are the ``hold*`` delay cells in the final
DEF, and the tree stage's share comes from its log (``RSZ-0032``).

Routing
-------

Both builds ended the routing stage with three router markers over an inverse
delay-line macro, after the detailed router's 64 passes: a TopMetal1 short between two
signal nets and two Metal5 shorts of one of them to the supply straps. The kit's
technology LEF gives TopMetal1 a pitch of 2.28 um for wires 1.64 um wide and 1.64 um
apart, so neighbouring tracks can't both carry a wire, and the router spent 40 of the
stage's 72 minutes on these markers. The ECO's incremental route cleared all three, and
sign-off's routing check found no violation and no short. The ECO's check of its own
extraction found one clock net open (``clk_core_l2_1_1``) on the first build, and routed
it again.

What was not checked
--------------------

The kit's extra DRC tables were not run (``decks.extra_rules = false``, which sign-off
allows for a design of over 10,000 cells), density was not checked, and the SRAMs are
black boxes in DRC and LVS. Shift-mode hold at the fast corner is the thinnest figure,
+0.0085 ns from ``rst_core_n`` to the core reset synchronizer, which ``test_mode``
bypasses in that mode. No release run (``make release``) was made on commit 0a05618.
