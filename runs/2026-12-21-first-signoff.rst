First whole sign-off run
========================

``signoff run`` with every group, both modes and all three corners, on the routed database of the run in ``2026-12-20-delay-line-channels.rst`` (commit d43fffc), before any timing ECO, and its GDS. The configuration was the committed one with the database and GDS of the routing stage. It took 34 minutes on 8 cores up to LVS. Of the kit's DRC deck, the back-end, front-end and well tables and four of six extra tables finished. The other two were still running after about three hours, at a lowered priority beside the next flow, when the run was stopped, so the run gave no verdict for DRC, the record or the run as a whole.

What passed
-----------

Lock, design, size, structure, bench, coverage, mutants, gate simulation, equivalence, RTL match, crossings, placement, antenna, grid, macros, routing, power, parasitics, corners, constrained, exceptions, sdc and LVS passed. LVS treats the three SRAM shapes as black boxes. Equivalence and the RTL match compare with ``scan_en`` and ``test_mode`` at 0, and 16 of the 31,334 compare points of the RTL match rest on 20,000 random cycles instead of a proof.

What failed
-----------

============  ==============================================================  ==========================================
Check         Figure                                                          Cause and fix
============  ==============================================================  ==========================================
slack         setup, ``func``, slow: -1.7115 ns, 62 endpoints                 Delay-line paths that cross the upper macro
                                                                              twice. Timing ECO (``flow/eco.tcl``).
slack         hold, fast, both modes: -0.006 ns, ``scan_in[5]`` to one SCD    Hold repair in the ECO.
slack         recovery and setup, ``shift``: -9.65 ns from ``rst_acq_n``      The shift constraints gave the reset pins
                                                                              the 10 ns budget of the data inputs. They
                                                                              now keep the functional reset timing.
electrical    slew, slow: 55 pins, worst 3.18 ns against 2.51 ns             Weak drivers on the crossing wires.
                                                                              ``repair_design`` in the ECO.
electrical    capacitance: 366 fF on ``u_link_receiver.read_data[24]``        ``repair_design`` in the ECO.
electrical    fanout: two gated clock roots drive 16 buffers                  The tree builder's choice. The ECO splits
                                                                              every clock net over 8 loads.
clocks        clock pin slew, typical: 158 ps against 150 ps, 6 pins         A leaf buffer above the upper forward macro
                                                                              drives channel registers across it. The
                                                                              ECO upsizes such buffers.
ir            error: a VDD feed point lies on no VDD wire                     The TopMetal1 strap at x = 1898.6 um is cut
                                                                              beside a delay-line macro. Feed points are
                                                                              now written only where a strap runs.
drc           802 ``M1.b`` and 4 ``NW.b1``                                    All along the two edges where store banks
                                                                              abut. Neighbouring banks now stand 4.8 um
                                                                              apart.
============  ==============================================================  ==========================================

The sign-off figure for setup, -1.7115 ns, equals the flow's own extraction scaled to 1.12 times the nominal RC (-1.713 ns), which the ECO now uses, while the routing stage's nominal extraction read -1.055 ns.

The worst setup path starts at the delay line's position register in the channel, crosses the upper macro to the butterfly's adders and comes back to the channel's write data register. Two cells that drive the crossing wires take 2.2 ns::

     3    0.124    1.609    1.302    6.845 ^ _57963_/Y (sg13g2_a21oi_1)
     2    0.122    1.134    0.930    9.014 v _58553_/Y (sg13g2_nand2_1)
