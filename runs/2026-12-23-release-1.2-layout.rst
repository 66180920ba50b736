Release 1.2, first whole-flow layout
====================================

Release 1.2 is release 1.1's function with the mends of the status stream and of skipped sample packets, in ``rtl/`` itself, so it is laid out by the whole flow and not as an ECO. The flow ran once in a clean clone of commit 7a4a5b7 (``make gds views``, 12 threads). The later commits up to f30a980 change only the bench and documents, so the build stands for them too. It had reached the timing ECO's incremental route, not the final database, when this record was written.

Stages
------

.. code-block:: text

   floorplan: standard cells 60089, 1071674 um2
   floorplan: core 4274.88 x 1065.96 um, 4556851 um2, utilization 52.2%
   cts: after repair, setup WNS 0.073 ns TNS 0.000 ns (slow), hold WNS 0.049 ns (fast) 0.055 ns (slow)
   route: global route, setup WNS -0.499 ns TNS -2.673 ns (slow), hold WNS -0.070 ns (fast) -0.193 ns (slow)
   route: global route repaired, setup WNS 0.293 ns TNS 0.000 ns (slow), hold WNS 0.048 ns (fast) 0.091 ns (slow)

Synthesis gives 55,863 cells (sign-off's ``synth_cells``, 901,863 um2 of logic), 766 more than release 1.0's 55,097, and the outline of release 1.0 holds them at 52.2%. Global route has no overflow on any layer. Metal4 carries 1.0% of its capacity and Metal5 4.5%, because the macros block Metal1 to Metal4.

Detailed route
--------------

The first pass of the detailed router went from 20,422 markers to 25 after its 64 iterations, and stayed between 11 and 78 from iteration 13 on. Antenna repair then found 30 violations, and the second pass started at 868 markers and came down to 71 to 76 by iteration 59, at up to ten minutes an iteration on one thread. The markers of iteration 52 were 37 shorts and 4 metal spacing markers, all below y = 250 um, in two places:

.. code-block:: text

   x 2800 to 2900 um   20 on Metal5, 1 on TopMetal1   inverse engine, beside its delay-line macros
   x 1300 to 1500 um   9 on Metal5, 10 on TopMetal1   forward engine, beside its delay-line macros

   violation type: Short
           srcs: net:VSS net:clknet_3_1__leaf_u_fft_inverse.u_stage_1.chain_clock
           bbox = (2856.3800, 195.1000) - (2856.5800, 196.3000) on Layer Metal5

Of the 41 markers, 27 touch ``VDD`` or ``VSS``. So the signal wires that climb to Metal5 and TopMetal1 over the delay-line channels meet the grid's straps there, which the global router does not see as overflow. The same RTL without the two mends, built to routing at 8 threads earlier in the day, ended its first pass with 4 markers, and release 1.0's clean run ended routing with 3 that its timing ECO's incremental route cleared (``2026-12-21-clean-signoff.rst``). The cells that ``INVERSE_SCALE`` adds in the inverse engine's first stages sit in the same channel, so we take the channels to be close to what the router can finish, with the outcome set by small changes of the placement.

Routed result and timing ECO
----------------------------

The second pass ended at 57 markers, with 5 nets over the antenna limit, and the routed database timed as follows on the flow's nominal extraction and then on the timing ECO's own extraction at the slow corner:

.. code-block:: text

   route: 57 detailed-router markers
   route: routed, setup WNS 0.904 ns TNS 0.000 ns (slow), hold WNS -0.004 ns (fast) 0.004 ns (slow)
   eco: input routed, setup WNS 0.689 ns TNS 0.000 ns (slow), hold WNS -0.016 ns (fast) 0.016 ns (slow)
   eco: 20 cells new, resized or moved, 36 nets routed again

So timing is far from the problem, and the hold misses are of the size that the ECO's own repair closes. The ECO's incremental route started at 152 markers and was at 22 after 16 iterations, still falling by about one marker an iteration.

Not run
-------

The flow's timing ECO, the views and every layout and timing check of sign-off are not run on this build, and neither are the project's own checks on a final database. If the markers stay after the timing ECO's incremental route, what follows is a placement change in those two channels, judged at global route and by the router's first pass, not a router setting.

Function checks
---------------

``signoff run signoff/pulse_compressor.toml --only lock,design,bench,coverage,mutants,size,crossings,faults -j 8`` in the same clone at commit f30a980:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ERROR crossings    0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/pulse_compressor/eco.odb
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 212 s
   PASS  faults       1 of 1 items passed, 2 s
   figures: bench_pair_cycles=255.99 bench_transmit_cycles=4096 bench_read_latency=7 bench_read_rate=4 bench_compressed_peak=5358 synth_cells=55863

Coverage is 98.1% of lines and 98.4% of branches, and the mutants are caught at 93.3% (28 of 30) and 95% in control logic (19 of 20). The survivors are 11 and 20 of the earlier releases and 103 in the status collector, listed in ``tb/README.rst``. The crossings check needs the final database, so it could not run.
