Timing ECO and the flow with spaced banks
=========================================

Two runs of the timing ECO stage (``flow/eco.tcl``) and one flow from floorplan to views with the store banks 4.8 um apart (commit 53f1c41, 12 threads). The ECO extracts the routed database in a session of its own at 1.12 and 0.88 times the kit's nominal RC, splits clock nets over eight loads, upsizes clock buffers whose sinks see more than 160 ps at the slow corner, runs ``repair_design``, setup repair with 0.2 ns of margin and hold repair, and routes the changed nets again.

First attempts
--------------

Extraction inside the ECO session, before the repair, altered the routed wires in memory. The detailed router then stopped reading them back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(225.6, 0.84) end=(226.08, 1.26), layer Metal2 on net cap_credit

and, with those nets' wires removed, started from 469,547 violations. The stored database has no such segment. Extraction now runs in ``flow/extract.tcl``, whose session writes nothing back.

A second ECO round on the first round's database stopped on both databases at the end of detailed routing, on the clock trunk's nets, which carry the double-width rule::

    Error: checkConnectivity break, net clk_core_trunk_5
    [ERROR DRT-0206] checkConnectivity error.

The stage therefore runs one round. The database of the flow below is that round's output, written as ``eco_1`` by the two-round recipe and renamed ``eco``; the single-round recipe runs the same script on the same inputs.

Results
-------

Setup and hold from the flow's extraction at 1.12 and 0.88 times nominal RC. The first run's ECO with 0.05 ns of margin is the attempt that led to the 0.2 ns margin.

=================================  ===========================  ===========================  ===========================
Figure                             Commit d43fffc, margin 0.05  Commit d43fffc, margin 0.2   Commit 53f1c41, margin 0.2
=================================  ===========================  ===========================  ===========================
Setup WNS, TNS before the ECO      -1.713 ns, -34.07 ns         -1.713 ns, -34.07 ns         -3.813 ns, -92.86 ns
Cells new, resized or moved        49                           55                           98
Nets routed again                  123                          147                          230
Router markers after the ECO       0                            0                            0
Setup WNS, TNS after the ECO       -0.352 ns, -0.801 ns         -0.192 ns, -0.249 ns         -0.765 ns, -2.557 ns
Hold WNS after, fast / slow        +0.018 / +0.084 ns           +0.018 / +0.083 ns           +0.026 / +0.104 ns
=================================  ===========================  ===========================  ===========================

The flow with spaced banks placed and built its tree as the run before (placed WNS +0.413 ns, +0.211 ns after the tree, clk_core skew 1.03 ns at slow), and its detailed route ended with no marker after 7 passes and 4 more after antenna repair. But its routed setup was worse (-3.813 ns at 1.12 RC), on the same delay-line paths, and the single ECO round left four endpoints short by up to 0.765 ns.

In every run the repair reported ``makeBufferedNet failed`` on the drivers of the crossing wires, so it could only resize those cells and swap their pins, and each reroute of the crossing wires cost 0.2 to 0.6 ns against the repair's estimate. The paths that stay are the delay lines' write data and hold registers, whose path crosses the upper macro twice in one cycle, from the channel to the butterfly above and back. The next fix belongs in placement: keeping each delay-line stage's butterfly and output registers in the channel with its delay line, so that no path crosses a macro twice.

An ECO with more repair, not kept
---------------------------------

After the final sign-off run a third attempt ran on the routed database of the spaced-bank flow, with three additions: every signal driver with more than 1 ns of slew at the slow corner got a buffer beside it (298 buffers), a clock sink that its strongest leaf buffer still reached too slowly got a buffer of its own (6), and every net with a non-default rule, the clock trunk, was routed again whole. Repair then estimated -0.584 ns, and 414 cells and 1,047 nets changed. Its detailed route went 3,824, 877, 811, 460, 442, 372 and 352 markers and then stayed at 352, so the attempt was stopped and the script was not kept. The committed ECO is the single round that made the final database.
