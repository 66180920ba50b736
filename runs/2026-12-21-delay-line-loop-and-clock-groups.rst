Delay-line loop and clock groups
================================

Two experiment builds at three threads, ``build/x1`` and ``build/x2``, judged at the tree
stage and at global route. Both carry the RTL and tree-stage changes of commit d7f256b.
``x1`` still sized its core from the netlist (4264.32 x 1069.74 um), and ``x2`` has the
outline fixed at RTL freeze. The reference is the database of
``2026-12-21-final-signoff-3.rst`` (``r1``).

The delay-feedback loop
-----------------------

On ``r1`` the worst endpoint of the whole block was the inverse engine's span-128 line,
``position[0]`` to ``hold[13]``, with 8 ps at the slow corner on sign-off's extraction and
-3 ps on the flow's own. Reading the path on the flow's slow extraction (commit 1894ff5
scripts, ``report_checks -fields {slew cap fanout}``) showed where the 8.6 ns went:

.. code-block:: text

   8   0.057  0.303  0.563   4.002 v ...u_delay.position[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
   7   0.135  0.358  0.485   4.487 v place17231/X (sg13g2_buf_2)         (2972,147)
   2   0.086  0.439  0.376   5.273 v _68645_/Y (sg13g2_inv_1)            (2489,140)
   4   0.037  0.542  0.641   5.914 ^ _68646_/Y (sg13g2_a21oi_1)          (2958,140)
   2   0.064  0.981  0.882   7.695 ^ _73722_/Y (sg13g2_o21ai_1)          (2837,147)
   1   0.079  1.203  1.020  11.121 ^ _73753_/Y (sg13g2_o21ai_1)          (3103,257)
   1   0.004  0.096  0.142  12.045 v _73756_/Y (sg13g2_o21ai_1)          (2842,140)

The macro spans x 2415 to 3200 and y 175 to 240, and its registers sit in the channel
below it (y 130 to 155). A macro word held the earlier sample in bits 0 to 27 and the
later one in bits 28 to 55, so the read select joined two pins about 390 um apart
(``_68645_`` at x 2489 to ``_68646_`` at x 2958), and the new sample went back to
``hold[i]`` and to word bit 28+i, again half a macro apart. The select itself reached
its first gate through two buffers, 1.46 ns after its clock edge. The adders sat above
the macro, so the loop crossed it twice on single-strength gates (0.88 and 1.02 ns). The
launch clock of ``position[0]`` also came 0.5 ns after the capture clock of ``hold[13]``,
because the stage's one gated tree served the channel and the cells above the macro, and
its branches ran back and forth across it.

The fix is in ``rtl/fft_sram_delay.sv``. The two samples now alternate bit by bit in the
word, so each select and each write pair joins neighbouring pins. The line's registers
have a clock gate of their own, so their tree stays in the channel. Four registers that
toggle with the position parity drive the selects, one for each quarter of the word.
The testbench passes on the new RTL (``signoff run --only design,bench``: 16 of 16
items, pair 255.99 cycles, transmit 4,096 cycles, latency 7, rate 4).

Clock groups
------------

The clock report now breaks the ``clk_core`` arrivals down by group. On ``r1`` at the
slow corner (extracted, commit 1894ff5 scripts with the group breakdown added):

.. code-block:: text

   group                                   registers  min_ns  mean_ns  max_ns  mean_offset
   u_write_packer.u_chain_gate.u_cell            172   3.713    3.738   3.924        0.525
   u_spectrum_multiplier.u_gate.u_cell           288   3.325    3.455   3.496        0.242
   u_fft_inverse.u_stage_0.u_gate.u_cell         183   3.316    3.337   3.421        0.124
   ...
   u_fft_forward.u_stage_4.u_gate.u_cell         256   3.062    3.076   3.085       -0.137
   u_fft_inverse.u_rotate_2.u_gate.u_cell        248   2.944    3.096   3.120       -0.116

The write packer's chain gate clocked registers beside the store hub (x 1900 to 2070) and
at the east end (x 2880 to 3280). The tree stage had moved the gate to their mean
position at x 2601, between the two, and its tree reached both with 600 um branches.
Groups that arrived late were left late, because the tree stage held the early groups
back only to near the mean of all registers.

The tree stage now clones a gate whose registers lie in groups more than 200 um apart,
one gate beside each group, and holds every group back to the latest group's mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r1`` (before)
     - ``x1``
     - ``x2``
   * - gates cloned
     - none
     - 3
     - 1
   * - ``clk_core`` spread at the tree stage, slow (placement parasitics)
     - 1.032 ns (3.512 to 4.545)
     - 0.349 ns (4.166 to 4.515)
     - 0.292 ns (3.858 to 4.150)
   * - ``clk_core`` spread at the tree stage, fast
     - 0.555 ns
     - 0.189 ns
     - 0.152 ns
   * - mean ``clk_core`` arrival at the tree stage, slow
     - 3.732 ns
     - 4.322 ns
     - 4.057 ns
   * - port registers, farthest from the mean, slow
     - 0.239 ns (extracted)
     - 0.091 ns
     - 0.175 ns
   * - hold buffers inserted at the tree stage
     - 517
     - 509
     - 427
   * - setup WNS at global route, before repair
     - -3.386 ns
     - -0.330 ns
     - -0.105 ns
   * - buffers of the slew repair at global route
     - 187 in 168 nets
     - 86 in 91 nets
     - 101 in 106 nets
   * - setup WNS at global route, after repair
     - +0.344 ns
     - +0.066 ns
     - +0.265 ns

Holding every group back to the latest costs insertion delay: the mean arrival rose by
about 0.3 ns on ``x2``. The latest groups were the inverse engine's span-32 flip-flop
line (930 registers) and the forward engine's fifth rotator, whose gates hang below the
early roots' own trees. The reset pins' 5 ns bound counts from the mean arrival, so it
loses what the mean gains: on ``x1`` its slack at the tree stage fell from 0.51 to
0.08 ns. Neither build was routed in detail, and the final figures are those of the
clean run that follows.
