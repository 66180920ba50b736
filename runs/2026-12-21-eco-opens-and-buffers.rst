ECO: open trunk nets and buffers beside weak drivers
====================================================

The flow was built again by make from synthesis to the routed database on 12 threads (``make route THREADS=12``), with stage scripts that are the same from commit 6316c3e on. Each ECO ran by ``make eco`` in a copy of that build, on 6 to 8 threads. Its routed database gives the same figures as the one of ``2026-12-21-timing-eco.rst``: setup -2.893 ns on nominal extraction, 0 router markers, and -3.813 ns, TNS -92.861 ns at slow on the ECO's extraction at 1.12 times nominal RC. Each ECO below starts from that database.

What the first ECO left
-----------------------

Open trunk nets. ``scripts/spef_opens.py`` reads an extracted SPEF and lists each net whose pins fall into more than one piece of its resistor network. On the first ECO's database it lists the same six clock trunk nets that sign-off's routing, parasitics and LVS checks reported (``clk_core_trunk_3``, ``clk_core_l1_0_1``, ``clk_core_l2_0_2``, ``clk_core_l2_1_2``, ``clk_core_l2_3_1``, ``clk_core_l3_6_1``, each in 2 pieces), and none on the routed database before it. No cell on those nets had changed: the detailed router reworked them while it repaired the regions around them, and all six carried the trunk's non-default rule of double width and spacing. The check fails on ``tests/cases/spef_open.spef`` (``make test-opens``).

Weak drivers. The worst setup path runs from ``u_fft_inverse.u_stage_1.g_sram.u_delay.position[0]`` to ``hold[13]`` of the same delay line. Three single-strength gates on it drive wires across the upper macro: ``_73722_`` (o21ai_1, 197 fF, 2.31 ns), ``_73753_`` (o21ai_1, 80 fF, 1.03 ns) and ``_73754_`` (xor2_1, 64 fF, 1.19 ns). The kit has no stronger o21ai or xor2, and the ECO's ``repair_timing`` could not buffer them on extracted parasitics (``RSZ-0075 makeBufferedNet failed``). The 54 slow-corner slew pins of the final run are 17 such drivers, their loads and three store-bank inputs.

ECO runs
--------

==========================  ==============  ==================================================================
ECO                         Nets rerouted   Result
==========================  ==============  ==================================================================
buffer beside every driver  893 (339 new    detailed route at 3148, 837, 765, 528, 492, 443 markers after six
with an edge over 1 ns      buffers)        passes, on Metal4, Metal5 and TopMetal1 over the macros; stopped.
                                            A second try with the routing stage's layers and track reserves
                                            set for the incremental global route gave the same numbers
                                            pass for pass, and was stopped too
critical, very slow and     497 (134 new    1853, 396, 416, 233, 223, 196, 188, 177, 165, 149, 129, 97, 31, 24,
macro-input nets, first     buffers)        24, 24, 17, 43, 32, 29, 28, 28 markers, on TopMetal1 and Metal5 over
thresholds                                  the macros at the end; stopped after 22 passes
``ECO_BUFFERS=critical``    397 (83 new     1666, 320, 321, 147, 134, 125, 121, 121, 121 markers; stopped
as committed                buffers)
``ECO_BUFFERS=slew``: nets  345 (55 new     1395, 302, 238, 131, 124, 124, 122, 120, 120 markers, a few
over 2.3 ns and macro       buffers)        fewer a pass at the end; stopped
inputs only
``ECO_BUFFERS=none``        231             0 markers after four passes and the antenna pass, 0 open nets.
                                            Setup -0.755 ns, TNS -2.761 ns at slow; hold +0.033 ns fast,
                                            +0.108 ns slow (own extraction)
==========================  ==============  ==================================================================

In each ECO the non-default rule comes off every net before the detailed router runs (226 nets), so the router mends any trunk net as a plain one. The trunk's wide wires stay as routed.

The first ``critical`` set was every driver slower than 0.8 ns on a path within 0.3 ns of failing setup at slow (60 drivers on the routed database), every net with a pin over 2 ns (78), and every macro input over 0.45 ns. The committed set is every driver slower than 1 ns on a failing path, every net with a pin over 2.3 ns, and every macro input over 0.5 ns. Neither routed clean, so the final database comes from ``ECO_BUFFERS=none``, the default, and its sign-off run is ``2026-12-21-final-signoff-2.rst``.

Each rerouted net crosses the macros again, and the markers that stay are TopMetal1 spacing and shorts there. The kit's technology LEF gives TopMetal1 a pitch of 2.28 um for wires 1.64 um wide and 1.64 um apart, so only 70% of its tracks can carry a wire beside another, while the global router counts them all less the 15% reserve. An ECO with the committed ``critical`` set that counted on 60% of the TopMetal1 tracks in its incremental global route (``set_global_routing_layer_adjustment TopMetal1 0.4``) went 1533, 335, 355, 200, 189 markers in its first five passes, much as the first set had, and was stopped; the setting was not kept.

Repair at global route instead
------------------------------

The weak drivers were then repaired before detailed routing. The routing stage runs ``repair_design -slew_margin 50 -cap_margin 20`` and ``repair_timing -setup -setup_margin 0.3`` on global-route parasitics ahead of its hold repair (commit 133adfa), and was run again by make from the tree stage's database on 14 threads (``make gds views BUILD=build/r1 THREADS=14``, ECO with ``ECO_BUFFERS=none``):

======================================  ===========================================================
Step                                    Setup at slow, hold (flow's own timing)
======================================  ===========================================================
global route                            -3.386 ns, TNS -42.833 ns
after ``repair_design`` with margins    -0.909 ns, TNS -3.162 ns; 187 buffers in 168 nets, 69
                                        cells resized
after ``repair_timing -setup``          +0.344 ns
detailed route                          0 markers after the antenna pass; -0.292 ns on nominal
                                        extraction, -0.878 ns, TNS -1.146 ns at 1.12 RC
ECO (43 cells, 85 nets rerouted)        0 markers, 0 open nets; setup +0.005 ns at slow, hold
                                        +0.031 ns fast, +0.090 ns slow. Sign-off's antenna check
                                        found 2 nets over the limit (ratios 202.8 and 240.9)
ECO with up to three antenna rounds     14 and then 4 diodes, 0 markers, 0 antenna violations, 0
at a 20% margin (commit 2603a61)        open nets; setup -0.003 ns at slow, hold +0.031 ns fast,
                                        +0.090 ns slow. Sign-off: setup +0.008 ns
======================================  ===========================================================

Its sign-off run is ``2026-12-21-final-signoff-3.rst``.
