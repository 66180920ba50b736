Delay-line channels
===================

The flow from floorplan to detailed route at commit d43fffc, on 12 threads. It followed the routing run recorded in ``2026-12-20-routing.rst``, whose detailed router stalled at about 1,800 shorts over the upper delay-line macros.

Cause
-----

Counting, for each macro, the cells on its signal nets showed where the wires came from. On the clock-tree database of commit b427ad4, 311 of the 341 nets of each upper delay-line macro ended above that macro: its tie cells, the read registers' input logic, the write data's hold cells and the address drivers. The layout picture showed why. The channel between the two macros of each engine was empty, although the floorplan had only half blocked it. OpenROAD's global placer keeps every cell out of a placement blockage, even one with a density limit, so the channel took nothing, and the upper macro's pins, which face the channel, were reached over the macro. The global router dropped those wires through the macro's pin band from TopMetal1, where the detailed router met the macro's Metal4 supply pins and could not clear the shorts::

    net3206
    1202400 172800 1209600 266400 TopMetal1
    1202400 172800 1209600 180000 Metal4

Opening the channel alone brought the tie cells into it, but not the registers. A register between a macro pin and a butterfly has one net each way, and the placer left the upper macro's registers above it with the butterflies.

Fix
---

The floorplan no longer blocks the channels. Before global placement, each delay line's 153 registers are placed in the half of the channel on its macro's pin side, in four rows, each beside the macro pin that it reaches through at most three cells. They are held while the rest is placed around them and then legalized with everything else. Metal4 over every macro is now an obstruction for the router, and each clock gate moves to the mean position of its registers before the tree is built.

After this, every cell on the upper forward macro's signal nets sits in the channel, and the wires that cross a macro are the delay line's input and output (about 60 per macro).

Results
-------

=====================================  ==========================  ==========================
Figure                                 Before (commit b427ad4)     After (commit d43fffc)
=====================================  ==========================  ==========================
Placed setup WNS (slow, ideal clocks)  +0.134 ns                   +0.532 ns
Setup WNS after the tree (estimated)   -0.010 ns                   +0.296 ns
Hold WNS after the tree, fast / slow   +0.041 / +0.088 ns          +0.050 / +0.059 ns
clk_core register skew, slow           1.440 ns                    0.968 ns
Wire at global route                   5,329,000 um                4,433,421 um
Router markers after passes 1 to 5     26,450 to 2,128             19,000, 4,893, 3,788, 85, 26
Router markers at the end              about 1,800 (stopped)       0 after 19 passes
Antenna violations at the end          not reached                 0
Setup WNS, TNS after extraction        not reached                 -1.055 ns, -10.004 ns
Hold WNS after extraction, fast/slow   not reached                 +0.004 / -0.003 ns
=====================================  ==========================  ==========================

The router's last markers before it converged were three TopMetal1 spacing errors over the upper forward macro. The kit's technology LEF gives TopMetal1 a pitch of 2.28 um but a width and spacing of 1.64 um, so wires on neighbouring tracks are too close, and the router has to leave every other track empty. After antenna repair (21 nets) a second detailed route ended with no marker. Each pass took under five minutes on 12 threads.

Setup is missed by 24 endpoints, all in the delay lines' hold and write data registers. Their paths leave the channel through the position register's select logic, cross the upper macro to the butterfly's adders and come back to the channel, and two weak drivers take most of the time on the crossing wires::

     3    0.124    1.609    1.302    6.845 ^ _57963_/Y (sg13g2_a21oi_1)
     2    0.122    1.134    0.930    9.014 v _58553_/Y (sg13g2_nand2_1)
                                    -1.055   slack (VIOLATED)

These are left to the timing ECO on the routed database (``flow/eco.tcl``), which repairs on extracted parasitics and routes the changed nets again.
