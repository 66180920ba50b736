Release 1.2, TopMetal1 tracks and sign-off runs
===============================================

The first layout of release 1.2 (``2026-12-23-release-1.2-layout.rst``) left the detailed router with 25 to 76 markers over the upper delay-line macros of both engines, most of them Metal5 and TopMetal1 shorts against the supply straps, although global route showed no overflow. This run finds the cause in the TopMetal1 track grid, changes it, and signs the design off from a clean checkout.

Cause
-----

The floorplan made TopMetal1 tracks at the platform's 2.28 um pitch. TopMetal1 wires are 1.64 um wide with 1.64 um spacing (3.28 um pitch in the technology LEF), so a wire on one of those tracks blocks both neighbours. The global router counts every track, so it gave TopMetal1 1.66 times the capacity that it counts at the layer's own pitch (171,888 against 103,638 in the table below), which is more than the detailed router can use. The upper macro of each delay-line pair blocks Metal1 to Metal4, and its Metal5 is cut every 15 um by the macro grid's straps, so the wires from the channel registers up to the butterflies can cross it only on TopMetal1 or go round the macro ends.

We read the global routes of the clock-tree database of commit 1e81818 twice in a separate OpenROAD session, once with the committed tracks and once with TopMetal1 tracks at 3.28 um, and counted the nets whose guides cross the middle of each upper macro. About 140 nets have pins both below and above each upper macro.

.. code-block:: text

   upper delay line   TopMetal1 tracks   nets over it on TopMetal1   TopMetal1 capacity, whole block
   forward            2.28 um            106                         171,888
   inverse            2.28 um             87
   forward            3.28 um             36                         103,638
   inverse            3.28 um             27

With the layer's own pitch the router sends the rest round the macro ends on Metal4, which carries 1.2% of its capacity. Total wire length at global route rose from 4.37 to 4.44 m.

Fix
---

``flow/floorplan.tcl`` makes TopMetal1 tracks at 3.28 um (offset 1.64 um). ``flow/route.tcl`` also gives the antenna repair at global route a 30% ratio margin, because each net that the detailed wires still break costs a second pass of the detailed router. That margin did not spare the second pass in either run below (29 nets after the first pass), but with the tracks mended that pass took 4 iterations.

First run
---------

``make signoff`` at 12 threads in a clean clone of commit 4dbab39.

.. code-block:: text

   route: global route repaired, setup WNS 0.286 ns TNS 0.000 ns (slow), hold WNS 0.048 ns (fast) 0.064 ns (slow)
   [INFO DRT-0199]   Number of violations = 20700.    first pass, iteration 0
   [INFO DRT-0199]   Number of violations = 0.        first pass, iteration 7
   [INFO GRT-0012] Found 29 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.        second pass, iteration 3
   route: 0 detailed-router markers
   extract: routed, setup WNS -0.271 ns TNS -0.370 ns (slow), hold WNS -0.017 ns (fast) 0.043 ns (slow)
   eco: 37 cells new, resized or moved, 71 nets routed again
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 detailed-router markers
   extract: eco, setup WNS 0.227 ns TNS 0.000 ns (slow), hold WNS 0.031 ns (fast) 0.106 ns (slow)

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (commit 7a4a5b7)
     - This run (commit 4dbab39)
   * - Detailed router, first pass
     - 25 markers after 64 iterations (85 minutes)
     - 0 markers after 8 iterations (about 18 minutes)
   * - Detailed router, second pass after antenna repair
     - 57 markers after 64 iterations (about 105 minutes)
     - 0 markers after 4 iterations (about 8 minutes)
   * - Timing ECO's incremental route
     - 152 to 22 and back to 46 markers, not converging
     - 0 markers, 0 antenna nets
   * - Synthesis to final database
     - not reached
     - 82 minutes

The routed database misses setup by 0.271 ns on the flow's slow extraction, on the forward engine's ``real_link[191]``: a single-strength ``a21oi_1`` drives 161 fF of wire to it with a 2.06 ns edge. The timing ECO repairs it, and its own extraction gives +0.227 ns.

Sign-off of the first run
-------------------------

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 257 s
           fail hold/shift/fast_1p32V_m40C: -0.017081 ns (at least 0), rst_core_n to u_core_reset.u_sync.stage1$_DFF_P_/D; 1 of 19818 endpoints miss, by 0.01708 ns in all
   ERROR ir           1 of 2 items passed, 1304 s
           error drop/VDD: power.sources: ['TopMetal1', 1898.6, 70.0] lies on no wire of VDD
   SIGNOFF FAIL pulse_compressor (not signed off): 28 passed; failed: ir, slack; not applicable: frozen, rebuilt, levels, record

The project's own checks and the views check passed on that database. Two causes, each with its fix in commit 3f7899b:

- In the shift mode sign-off times ``rst_core_n`` as a ``clk_core`` input with no outside delay, and the reset synchronizer's first stage sits on a late tap. The functional constraints check no hold from the pin, so neither the flow's repair nor the timing ECO saw the path. The timing ECO now puts a ``sg13g2_dlygate4sd1_1`` in front of that stage's D pin.
- One short VDD strap piece beside the forward engine's lower delay line moved from x = 1898.60 to 1900.76 um with the new tracks. Both positions lie on a track of their grid (1.64 + 832 x 2.28 and 1.64 + 579 x 3.28 um), so we take the power grid generator to place that piece on a track. The committed feed points no longer met it. ``make power-sources`` wrote them again from the new grid. With them, ``signoff run ... --only ir`` on the first run's database passed (VDD 0.087%, VSS 0.095%).

Second run
----------

``make signoff`` at 12 threads in a clean clone of commit 3f7899b. Up to the routed database it repeated the first run exactly (the same figures in every stage's log). The timing ECO then changed 38 cells instead of 37, routed with 0 markers and 0 antenna nets, and its extraction gave setup +0.227 ns and hold +0.031 ns (fast).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 253 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  lvs          12 of 12 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 1672 s
   SIGNOFF PASS pulse_compressor: 30 passed; not applicable: frozen, rebuilt, levels, record
   SCAN PASS 8 chains, 9588 registers
   XCHECK PASS 419 clk_core and 400 clk_acq edges
   memory set: PASS, 130 repository files and 84 built files checked
   check_floorplan: PASS, build/pulse_compressor/eco.odb
   views check: PASS, 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (4dbab39)
     - Second run (3f7899b)
   * - Setup, slow, ``func``
     - +0.231 ns
     - +0.231 ns
   * - Hold, fast, ``shift``
     - -0.017 ns (``rst_core_n``)
     - +0.0075 ns (a scan path into the framer)
   * - Hold, fast, ``func``
     - +0.0075 ns
     - +0.0075 ns
   * - IR drop, VDD and VSS
     - error on the VDD feed points, VSS 0.095%
     - 0.087%, 0.095%
   * - Verdict
     - SIGNOFF FAIL (slack, ir)
     - SIGNOFF PASS

The run wrote its figures to ``runs/signoff.csv``. Not run: ``make release`` with sign-off's release bars, and the kit's extra DRC tables (``decks.extra_rules = false``). The mutation check drew a different set of mutants than the function run of commit f30a980 and found one new survivor, the pop-pointer synchronizer's second stage without reset in the link FIFO, which ``tb/README.rst`` lists with the reason the ports can't show it. Hold at the fast corner is +7.5 ps on a scan path and the ``clk_core`` register arrivals spread over 0.631 ns at the slow corner (``scripts/clock_report.tcl``, 0.375 ns in release 1.0), which sign-off does not bound.
