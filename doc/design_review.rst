Design review
=============

The plan was reviewed against the requirements before design work started, and a second set of cases was read against it later. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a 16-word input FIFO the 9 words needed at a pair's start leave 6.9 ``clk_acq`` cycles for a credit round trip of 9 to 10, so pairs took 257 to 260 cycles.
     - serious
     - 32-word FIFO and 32 credits, covering a round trip of 20 cycles. The capture memory answers a credit within 4 cycles.
     - ``workload``: ``bench_pair_cycles`` and ``bench_transmit_cycles`` with a sender that answers each credit after 4 cycles.
   * - 2
     - A flush that fired whenever the FIFO ran dry in mid-frame put a zero into a pair or started a frame off its boundary.
     - serious
     - An empty FIFO in mid-frame only stops the chain. A flush frame starts only at a frame boundary, after pair 15 or an aborted pair with the FIFO empty, or when a configuration packet waits.
     - ``stalls`` (two seeds): random link stalls in mid-frame and at boundaries, every sample checked against the model.
   * - 3
     - With the buffer checked at the framer, a reader that releases transmit T-1 only after T is ready deadlocks.
     - serious
     - The buffer is taken at the write packer on the first word of a transmit, and the chain waits there.
     - Murphi model of the handover (deadlock, ownership) and ``slow_reader``.
   * - 4
     - A ready level with one buffer select cannot show a second held buffer.
     - serious
     - ``pix_buf_ready`` and ``pix_buf_release`` are one-cycle strobes, the reader may hold both buffers and a release frees the older.
     - ``slow_reader``, and ``bench_transmit_cycles`` measured between strobes.
   * - 5
     - A chirp packet right after pair 15 was written while pairs 14 and 15 still had to pass the multiplier, and its writes collided with the multiplier's reads.
     - serious
     - A configuration packet is applied only when the chain holds no valid frame, and waits at the FIFO head while the chain drains.
     - ``chirp_reload``: chirp and GAIN reload between transmits, both transmits checked against the model.
   * - 6
     - After a core reset the parser dropped words up to the next ``cap_last``, losing a good packet, and a reset in pair 5 handed over a partial transmit.
     - serious
     - Packet starts are marked on the ``clk_acq`` side. After a core reset the parser skips to a marked word and the framer waits for pair 0.
     - ``core_reset``: ``rst_core_n`` alone between packets and in mid-traffic, with a lane request and a packet in the first cycle after it ends.
   * - 7
     - A link reset in mid-pair left a partial frame in the FFT, shifting later frames or handing over half a trace.
     - serious
     - The core aborts a cut packet. The framer pads the frame and tags it invalid, the transmit is discarded with a status word and the framer waits for pair 0. Malformed packets take the same path.
     - ``link_reset`` and ``malformed``: status words checked, no partial transmit handed over.
   * - 8
     - ``VDDARRAY!`` runs on Metal4 above the pin band of every macro, so Metal5 straps over the pin band only left the array supply open.
     - serious
     - Metal5 straps cross every macro over its full height, and ``VDDARRAY!`` joins ``VDD`` in the global connections.
     - Floorplan check and the power grid of the placed run. In the last whole sign-off run (runs/2026-12-21-final-signoff-3.rst) the macros and grid checks pass, static IR drop is 0.11% on VDD and 0.10% on VSS, and every LVS item passes, opens and shorts included. The run before it (runs/2026-12-21-final-signoff.rst) failed LVS on six clock trunk nets that the first timing ECO had left open.
   * - 9
     - A 50 um channel between facing delay-line macros was filled with registers, butterflies and hold cells before the tree and repair.
     - serious
     - A 100 um channel that holds only the macro-side registers, with the butterflies above it.
     - Placement and routing of the delay lines (runs/2026-12-20-delay-line-channels.rst). A half-density blockage had kept the global placer out of the channels altogether, so it was removed, and placement now holds each delay line's 153 registers in its channel half, beside the macro pins. Global route then has no overflow, and the detailed route ends with no marker.
   * - 10
     - The read budget took the SRAM access at a sharp slew and light load and a plain flip-flop setup, and left out the macro input hold of up to 1.05 ns.
     - serious
     - Every macro's clock arrives about 0.5 ns before the registers around it, and delay cells fix the remaining hold.
     - Timing of the final database on extracted parasitics (runs/2026-12-21-final-signoff.rst): the store read paths have 1.452 ns of setup slack at the slow corner, and the macro inputs +0.104 ns of hold slack at the slow corner and +0.026 ns at the fast one, with each macro's clock 0.41 to 0.56 ns ahead of its registers at the slow corner. Sign-off finds no hold miss at either corner. In the last whole run (runs/2026-12-21-final-signoff-3.rst) no hold item fails, and the worst hold of all is +0.038 ns at the fast corner, on a register path.
   * - 11
     - Sized at 52% from the scan netlist, the final layout reads 55 to 56% after the tree and repair.
     - serious
     - Utilization is measured at the floorplan on the synthesized, scan-replaced netlist plus macros. The final figure is reported, not bound.
     - CI floorplan check (52.0% at the floorplan, 53.1% after placement).
   * - 12
     - Port registers on ``test_mode`` and ``scan_en`` put them in a chain, so the reset bypass switches during shift.
     - minor
     - The four scan ports are exempt from the port-register rule.
     - Scan shift simulation through every chain (passes on the clock-tree netlist, 8 chains).
   * - 13
     - The block and the capture memory leave ``rst_acq_n`` a cycle apart, so the first credit can reach a sender still in reset.
     - minor
     - The first credit is returned four ``clk_acq`` cycles after release, and the integration notes say so.
     - ``late_capture``: the capture model leaves reset one cycle after the block.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronously asserted reset of one side lets a running FIFO pointer see a pop that drops inside its setup window, so some bits step and others hold. The same holds for the status FIFO's write pointer, and ``rst_acq_n`` cleared core-side FIFO registers that feed the running parser.
     - serious
     - Each reset pin is sampled by a synchronizer of its own domain. A stop bit blocks transfers into running logic one edge before the local reset, which is asserted and released from a register.
     - Sign-off's recovery and removal timing of the local resets, and the ``core_reset`` and ``link_reset`` runs.
   * - S2
     - A core reset during a chirp load leaves a spectrum mixed from two loads, and later transmits are handed over as good.
     - serious
     - ``chirp_valid`` is cleared by a core reset and by the first spectrum word, and set by a complete chirp packet. Sample packets are skipped and reported while it is clear.
     - ``chirp_reset``.
   * - S3
     - A read accepted on the same edge as a release could be granted after the next transmit's first write to its bank and return new data.
     - serious
     - A release waits for every request accepted before it or on the same edge.
     - Murphi model of the store pipeline, and ``slow_reader`` (the four-lane release case, latencies 7 to 10, all four with the old data).
