First placement
===============

The first run of the flow on the whole design, at ``TWIDDLE_WIDTH`` 10, through synthesis, floorplan, power grid and placement (``make place THREADS=8`` at commit d9a88fe).

Size
----

Synthesis counted 54,957 cells without buffers and ties, and 0.893 mm2 of standard cells. The plan's estimate was about 33,000 cells and 0.78 mm2. An earlier synthesis of the same RTL at width 12 gave about 57,800 cells, so the width was set to 10, the accepted value nearest the estimate. The engines are the difference: each takes about 18,100 cells against 11,500 planned, of which about 3,200 are flip-flops (1,764 in the flip-flop delay lines) and most of the rest the two general rotators, since the kit has no full-adder cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at width 10
     - Cells at width 12
     - Plan
   * - forward FFT
     - 18,130
     - 20,275
     - 11,500
   * - inverse FFT
     - 18,153
     - 20,471
     - 11,500
   * - spectrum multiplier
     - 7,138
     - 7,121
     - 2,500
   * - link receiver
     - 5,742
     - 5,720
     - 2,500
   * - trace store
     - 2,894
     - not built
     - 3,500
   * - write packer
     - 1,271
     - not built
     - 700
   * - status sender, parser, framer
     - 1,620
     - 1,615
     - 1,900

Floorplan and placement
-----------------------

The floorplan script sized the core at 52.0% for the scan-replaced netlist plus the macros::

    floorplan: core 4274.88 x 1065.96 um, 4556851 um2, utilization 52.0%

After placement and repair::

    utilization_pct 52.8
    setup_wns_ns -0.022
    setup_tns_ns -0.022
    hold_wns_ns -0.662

The worst setup path runs from the position counter of the inverse engine's span-128 stage into the 56 write-data and 28 hold registers of its SRAM delay line, a fanout of 84 enables. It misses by 22 ps, within the 5% of the period (0.48 ns) that the plan allows before the first full pass. The store read path, from a bank's clock through ``A_DOUT`` to its read register, has 1.198 ns of slack, as the budget of 1.19 ns predicts::

    7.687    7.687 ^ u_trace_store.g_bank[2].u_port.u_bank.u_macro/A_DOUT[20]
    0.003    7.690 ^ u_trace_store.g_bank[2].u_port.read_data[20]$_DFF_P_/D
             1.198   slack (MET)

The hold misses, down to -0.662 ns, are all at macro inputs with ideal clocks. They are left to the tree, which clocks every macro about 0.5 ns early, and to hold repair.

The picture of this run, since replaced in runs/ by the final layout, coloured cells by unit: link receiver and status sender orange, parser and framer yellow, forward engine light blue, multiplier pink, inverse engine green, write packer red, store blue, macros dark grey. The data flows west to east along the south half as planned, and the forward engine spreads into the hub gap under the lane pins.

Not run
-------

Scan stitching, the clock tree, routing and sign-off were not run on this database.
