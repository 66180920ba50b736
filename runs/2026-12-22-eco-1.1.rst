Release 1.1 functional ECO
==========================

The inverse-engine scaling of release 1.1 (``INVERSE_SCALE``) was built into release
1.0's routed database by ``make eco-layout``, at 12 threads. The start database is the
``build/pulse_compressor/eco.odb`` that ``make gds views`` rebuilt on this machine from
the frozen 1.0 sources. Sign-off of 1.0's configuration on that rebuild ended as the
release run did:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pulse_compressor: 31 passed; not applicable: frozen, rebuilt, levels

with the same figures to the last digit (setup +0.294178 ns, hold +0.04515 ns fast func,
+0.008492 ns fast shift, 132.43 mW, 55,082 cells). That run was ``signoff run
signoff/pulse_compressor.toml -j 5`` on the build, not a ``make signoff`` from a clean
checkout.

What the comparison found
-------------------------

``eco/cone_patch.py`` compared 1.0's synthesis with the synthesis of the patched RTL.

.. code-block:: text

   cone_patch: changed endpoints, 15 by new, 158 by simulation, 10 by new register, 14 by declared and proved different
   cone_patch: 2915 endpoints differ in structure or are new, 197 in function; 5 new registers, 2080 cells and 2085 nets to copy

So 2,915 end points differ in structure, because ABC maps even the unchanged units a
little differently, but only 182 register inputs differ in function: the outputs and the
first delay-line word of the inverse engine's span-1, span-2 and span-4 stages (168), and
14 bits of the held status word, which a SAT proof found different and random vectors
did not reach. The five new registers are the two ``INVERSE_SCALE`` bits and one level
register in each of the three stages. The simulation missed the sign bits of the stage
outputs, which differ only for a sum of exactly -1, and the rule for cones that read a
new register took them.

Runs that decided something
---------------------------

The first trials ran ``eco/functional.tcl`` on 1.0's routed database before its timing
ECO (``final.odb``), at 3 and 4 threads, and stopped once each had shown its fault.

1. The removal of dead logic crashed (``malloc_consolidate(): unaligned fastbin chunk``),
   because it read the pins of cells it had already destroyed. It now collects each
   round's cells first and finds nets again by name.
2. ``repair_design`` stopped with RSZ-3006: a buffer can't go in front of a pin of a
   held cell, and every start cell was held. The start registers are now left free,
   since no new net starts at one.
3. Placed at the origin, gates that fed only other new gates pulled whole carry chains
   across the die: setup -42.5 ns. Each gate now starts at the mean of the registers
   whose cones hold it.
4. With the setting decoded straight from the parser's register, the level entered every
   butterfly's carry chain after 3.4 mm of wire: setup -2.76 ns after repair, and still
   -2.32 ns with the register moved next to the stages. The RTL patch now holds each
   stage's level in a register beside the butterfly.
5. ``repair_timing`` stopped with ODB-0372 on a start net, chasing start paths that read
   -1.2 ns on placement estimates. New nets are now timed on estimates and start nets on
   1.0's extracted parasitics, and setup repair keeps to sizing, pin swaps and buffers.
6. The first ``make eco-layout`` on ``eco.odb`` had the level registers on the core clock,
   and the nearest clock pin of that tree was a clock gate's input on a trunk net. The detailed
   router ended with ``[ERROR DRT-0206] checkConnectivity error`` on ``clk_core_l2_2_2``.
   The level register moved to each stage's own gated clock in the RTL patch, and a new
   register now takes its clock from a register's pin.
7. That run still ended with DRT-0206 on the same trunk net, one pin not visited at
   ``clk_core_l3_5_1_buffer/A`` beside new cells, after the third pass had reached 137
   markers. No new pin was on that net; the router had moved its wires. Every clock net
   with a pin within 10 um of a new cell is now routed again as well.

The routed ECO
--------------

With those fixes, in the sources of commit a535db5, ``make eco-layout`` ran through on ``eco.odb`` (placement and repair in
about 10 minutes, routing in about 35):

.. code-block:: text

   eco: 2080 gates and 5 registers added, 182 register inputs moved
   eco: 1420 start cells removed, their outputs no longer used
   eco: placed, before repair, setup WNS 0.289 ns TNS 0.000 ns (slow), hold WNS 0.033 ns (fast) 0.107 ns (slow)
   eco: placed, setup WNS 0.271 ns TNS 0.000 ns (slow), hold WNS 0.033 ns (fast) 0.107 ns (slow)
   eco: 233 clock nets beside new cells routed again
   eco: 2205 cells added, 1420 removed, 2760 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 detailed-router markers
   extract: eco, setup WNS -1.884 ns TNS -77.382 ns (slow), hold WNS 0.025 ns (fast) 0.086 ns (slow)
   spef opens: pass, 0 of 70365 nets open

The new registers joined chains 2, 3 and 5 (``eco/scan_chains.tcl``, written after this
run, traced the database: 9,579 registers in 8 chains, 1,196 to 1,199 each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (start)
     - Release 1.1 ECO
   * - Setup WNS, slow, extracted
     - +0.294 ns
     - -1.884 ns (TNS -77.4 ns)
   * - Hold WNS, fast and slow, extracted
     - +0.045 ns, +0.104 ns
     - +0.025 ns, +0.086 ns
   * - Cells added, removed
     -
     - 2,205, 1,420
   * - Nets routed again
     -
     - 2,760
   * - Detailed-router markers
     - 0
     - 0
   * - Scan registers
     - 9,574
     - 9,579

Setup fails on the new carry chains. The worst path, from the span-1 stage's level
register to ``u_fft_inverse.real_link[186]``:

.. code-block:: text

   3.737 ^ u_fft_inverse.u_stage_7.full_scale$_DFF_PN0_/CLK
   4.056 v u_fft_inverse.u_stage_7.full_scale$_DFF_PN0_/Q
   6.057 ^ fanout21587/X         (five buffers of the level's fanout tree)
  12.626 ^ eco_cell_874/Y        (15 bits of ripple carry, nand2 and o21ai)
  14.390 ^ u_fft_inverse.real_link[186]$_DFF_PN0_/D
  12.506   data required time, slack -1.884

The level enters the carry-in of all four adders of the stage and selects the 56
saturating multiplexers, so repair built a tree of about 2 ns in front of the carry
chains, and the routed wires added about 2 ns to the placement estimate. At placement
the same paths read +0.27 ns.

Fix for the next run: the carry-in must not wait for the fanout tree. The RTL patch is
to hold the rounding constant in a register of its own, the complement of the level,
which drives only the four carry inputs, while the level register keeps driving the
multiplexers at the end of the path. Failing that, each adder can be built twice, with
and without the carry, and the level selects between them at the end. The ECO of this
run is not signed off.

Also corrected after this run, without effect on its database: the chain tracing moved
from ``eco/functional.tcl`` into ``eco/scan_chains.tcl``, since it stopped at the scan
inputs' port buffers and listed empty chains, and new registers' names now escape their
brackets as the start registers' names do, since extraction wrote parasitics of the two
``INVERSE_SCALE`` registers' nets under names that timing could not find. The GDS, the
picture and the checks below were made from this database by their recipes' commands,
not by make, because those corrections changed the ECO stage's stamp.

Sign-off of the ECO database
----------------------------

``signoff run signoff/pulse_compressor_1_1.toml -j 12 --record`` on this database and its
GDS (commit 869bf46's configuration, the except list with ``FILLER_*``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  structure    6 of 6 items passed, 117 s
   PASS  crossings    10 of 10 items passed, 334 s
   PASS  placement    3 of 3 items passed, 146 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  lvs          12 of 12 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2158 s
   ERROR power        0 of 1 items passed, 708 s
           error run: the parasitics do not fit the layout (net u_packet_parser.inverse_scale\[1\]$_DFFE_PN0P_ not found)
   ERROR ir           0 of 1 items passed, 708 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail nets_rerouted: 4467 (at most 3000)
   SIGNOFF FAIL pulse_compressor_1_1 (not signed off): 23 passed; failed: frozen, power, ir, parasitics, slack, electrical, goals; not applicable: rebuilt, levels, faults, record
   FAIL  frozen       5 of 6 items passed, 641 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
           note: placement: frozen.except allows 1420 changes
   FAIL  slack        40 of 42 items passed, 317 s
           fail setup/func/slow_1p08V_125C: -1.8811 ns (at least 0), u_fft_inverse.u_stage_7.full_scale$_DFF_PN0_/Q to u_fft_inverse.real_link[186]$_DFF_PN0_/D; 116 of 19825 endpoints miss, by 76.52 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.003457 ns (at least 0), rst_core_n to u_core_reset.u_sync.stage1$_DFF_P_/D; 1 of 19798 endpoints miss, by 0.003457 ns in all
   FAIL  electrical   7 of 19 items passed, 291 s
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst u_fft_inverse.u_stage_7.second_half$_DFF_PN0_/Q 67 (at most 8)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_fft_inverse.u_stage_7.second_half$_DFF_PN0_/Q 400 fF (at most 300)
   FAIL  parasitics   0 of 3 items passed, 288 s
           fail slow_1p08V_125C: 8 of 70365 loaded nets have no or partial parasitics (unrouted or open?): u_framer.abort_pending, net16045, net19971, clknet_leaf_49_clk_core_tap_3, eco_net_1866 and 3 more

The equivalence check proves the ECO's netlist equal, register by register, to the
synthesis of the patched RTL, so the cone comparison missed no changed register and the
removal took nothing that is still needed. The placement item passes with the 1,420
removed cells as its only exceptions, so no start cell moved. Each miss is in
``signoff/pending`` with its cause:

* Setup, above.
* Hold in shift mode on the reset pin's synchronizer, thinnest already in 1.0 (+8.5 ps).
  The ECO routed 233 clock nets again and repaired no start path.
* Fanout and capacitance on start registers' outputs that the new cones load directly.
  1.0's repair had buffered their old loads, and the ECO holds start nets. The next run
  puts a new buffer between such a register and its new loads.
* Parasitics of the two ``INVERSE_SCALE`` registers' nets, whose names the ECO wrote with
  bare brackets. ``eco/functional.tcl`` now escapes them.
* Power and IR drop did not run, for the parasitics' naming fault.
* Nets routed again: sign-off counts 4,467 (cells added 2,205, removed 1,420, moved 0,
  resized 0), against the ECO's own 2,760, because the router also moved neighbours'
  wires. The goal of 3,000 was sized on the ECO's count and must be sized again.
* The except list's ``FILLER_*``, which matched no change. ``eco/frozen_except.py`` no
  longer writes it.

The project's own checks on this database, by their recipes' commands:

.. code-block:: text

   SCAN PASS 8 chains, 9579 registers
   XCHECK PASS 419 clk_core and 400 clk_acq edges
   memory set: PASS, 127 repository files and 149 built files checked
   check_floorplan: PASS, build/pulse_compressor_1_1/eco.odb

The views of this database were not written, so the views check did not run on 1.1.

Reading the failing paths
-------------------------

The routed ECO database was timed again on its extracted parasitics, beside 1.0's.

* Setup. The span-1 stage's adders in 1.0 take 4.5 ns from ``delay_out`` to the next
  register, with nets of 4 to 16 fF (slack +4.3 ns). The same ripple in the ECO took
  6.6 ns with nets of 12 to 27 fF, and the level register's fanout tree of five buffers
  added 2.0 ns in front of it. The gates of one stage all started at nearly the same
  mean of their registers, so the legalizer scattered them in no order.
* Hold in shift mode. ``input19037``, the buffer of ``rst_core_n``, had 3 loads in 1.0
  and 5 in the ECO. The two new loads were a copy of the reset bypass, copied with the
  new registers' reset cones although the ECO joins the new registers to a start
  register's reset net, so the copy drove nothing. Its route made the wire to
  ``u_core_reset.u_sync.stage1`` shorter (data arrival 5.7 ps earlier, fast corner).

Changes after this reading, none of them laid out in this record:

* The RTL patch holds the complement of each stage's level in a second register,
  ``round_up``, which drives only the four carry inputs. The 1.1 bench, coverage and
  mutants pass on it (``signoff run signoff/pulse_compressor_1_1.toml --only
  lock,design,bench,coverage,mutants``: 5 passed, ``bench_compressed_peak=5358``).
* ``eco/cone_patch.py`` copies only a new register's data cone. On the new patch it lists
  2,074 gates and 8 registers, and no load on ``rst_core_n``.
* ``eco/functional.tcl`` moves each new gate a few rounds to the mean of the cells that
  share its nets before legalization, gives a start net that new loads take past a
  fanout of 8 or 100 um from its driver a buffer for those loads, repairs setup with a
  margin of 0.5 ns, and prints timing at global route.

A first ``make eco-layout`` with these changes stopped before placement, on a lookup of
a new register by its unescaped name; that is corrected, and the layout has not been run
again.

These changes were laid out afterwards, with further fixes, in
``2026-12-22-eco-1.1-timing.rst``.
