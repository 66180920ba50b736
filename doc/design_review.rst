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

Release 1.1 change
------------------

The inverse-engine scaling of release 1.1 (``INVERSE_SCALE``) was reviewed twice from the requirements, the specification and the change alone. The first reading measured the change in a copy of the model on the committed cases and on a sweep of single echoes. The second worked cases through the specification and the RTL patch: a write in mid-transmit, a write between frames while the inverse engine still holds the last valid frame, a write in the first cycle after a core reset, a clamp at each setting, and the acknowledgement in the status stream. Rows E4 and E5 concern the ECO layout of release 1.1, which the whole-flow layout of later commits replaces.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A target of no saturation on the committed chirp A cases can't hold at any setting, since three stress pairs clamp on purpose at setting 0, and at GAIN 5 most committed pairs saturate in the multiplier.
     - serious
     - Stress pairs are left out of the figures and reported with their clamp counts. The peak target is for a single echo in one receiver, the other at zero, over a stated sweep of delays.
     - ``make check-model`` (peak transmit, 4,688 to 5,358 LSB with no clamp), and ``read_rate`` (``FIGURE compressed_peak``).
   * - E2
     - Two unhalved stages give 11.9 dB and reach 2,680 LSB at some delays, short of the aims. Span 4 grows the values up to 1.35 times (chirp A) and 1.53 times (chirp B).
     - serious
     - The top setting covers spans 1, 2 and 4, the peak target is 4,000 LSB, and the growth at span 4 is stated with the clamp table.
     - ``make check-model``: clamp counts of every setting; ``read_rate``: clamp transmit, all 24 clamps of the unhalved stages.
   * - E3
     - Measured at GAIN 2, setting 0 already reaches 35.2 dB at GAIN 4, so a gain at GAIN 2 shows nothing. At setting 3 the model check's fixed bounds fail.
     - serious
     - The gain is measured at GAIN 4, the highest free of multiplier saturation on the echo pairs. The check's bounds are derived for each setting.
     - ``make check-model`` (+11.6 dB chirp A, +12.7 dB chirp B at GAIN 4).
   * - E4
     - The new registers lengthen a scan chain, so a 1.0 shift program is off by their bits, which the frozen port and pin checks can't see. The 1.0 timing ECO moves resized cells, which the frozen placement check rejects.
     - medium
     - The integration notes give 1.1's chain lengths, and its chain order is handed over with the views. Start cells stay locked in the ECO, and repair works on new cells only.
     - The scan shift simulation of the ECO database with its own chain file, and sign-off's frozen check.
   * - E5
     - Leaving the ECO out of ``make signoff`` contradicts the requirements, and a change to the 1.0 views script would alter 1.0's released abstract.
     - medium
     - ``make signoff`` and CI cover both configurations. The whole-outline obstruction is written by a step of the 1.1 views alone.
     - ``make signoff``; the views check with ``--whole-outline`` on the 1.1 abstract.
   * - E6
     - A write to ``INVERSE_SCALE`` in mid-transmit makes the framer flush the chain inside a transmit. The specification allows this for every configuration packet, but the handover model treats a flush inside a transmit as an error, so that path is not model-checked. It was already so for ``GAIN`` in 1.0.
     - medium
     - The write packer writes nothing of an invalid frame, so the transmit completes. The handover model still leaves configuration flushes out, and the specification's model section says what it checks.
     - ``chirp_reload``: two writes inside one transmit (pairs at settings 3, 1 and 2), each acknowledged, the transmit handed over and every sample checked.
   * - E7
     - Full-scale echoes in both receivers of a pair clamp at GAIN 5 and setting 3 at 635 of 1,025 delays, and no status word reports it.
     - medium
     - The specification states the settings measured clear for the host to keep to. No clamp status is added in this ECO.
     - ``make check-model`` (clamp table).
   * - E8
     - The order of a write's type 0x6 word against the type 0x1 word of the transmit before it was not stated.
     - minor
     - The interface states that the order is free.
     - ``chirp_reload`` compares status words as a set within each phase.
   * - E9
     - A link reset right after a write empties the status FIFO and loses the acknowledgement, with no type 0x8 word.
     - minor
     - The integration notes ask the host to write again any register whose acknowledgement it has not received after a link reset. The register keeps its value.
     - ``link_reset``: the setting survives a link reset.
   * - E10
     - The new saturation function returns with ``return``, which Yosys's own SystemVerilog reader rejects.
     - none
     - No change. The flow reads the RTL with ``read_slang``, which accepts it, and 1.1's synthesis runs in every ``make signoff``.
     - ``make eco-synth``.

Cases worked with no fault: a write between frames, while the inverse engine still holds the last valid frame, changes nothing computed, because the write waits until that frame is written and the stages only pass held data across a frame boundary; a write in the first cycle after a core reset is applied at once and acknowledged; a core reset returns the register to 0 and a link reset leaves it; writes to 0x03 and up stay unknown; only data bits 1:0 are read; setting 0 computes what release 1.0 computes; the register's path to the three stages has several nanoseconds to spare by estimate.

Status stream and skipped packets
---------------------------------

Two faults of the release 1.1 RTL were found at the ports, S1 and S2 below. Their mends were reviewed from the requirements, the specification and the change alone, working cases through the RTL by hand and then in simulation: both phases of a sink that is ready on every other cycle, a sink that answers ``sts_valid`` a cycle late, a link reset and a core reset with words queued, the timing of ``sts_ready`` at the pin, scan shift, and skipped packets that are short, long, exactly 192 words, only a header, cut by either reset, or met while the status collector is busy. That reading found no fault in the RTL and the two gaps in the interface below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Four status words queued, then ``sts_ready`` high on every other ``clk_acq`` cycle. The sender offered each word for one cycle and an untaken word again two cycles later, so in one phase no offer met a ready cycle and 0 of 4 words arrived in 2,000 cycles. A sink that raises ``sts_ready`` the cycle after it sees ``sts_valid`` got nothing either.
     - serious
     - The status FIFO's head register drives ``sts_valid`` and ``sts_data`` and is popped by ``sts_ready`` at the pin, so a word stays offered until it is taken. The interface states the valid/ready rule, and ``sts_ready`` as the one input without a port register.
     - ``link_reset``, first phase: both phases of the 1, 0 pattern and the late-answering sink, each word within 8 cycles and none twice. Every run checks that an offered word stays until taken.
   * - S2
     - Short and long sample packets that the framer skips (no chirp loaded, a rejected header, the pair after an out-of-sequence discard) gave no type 0x3 word, because the length checks sat only in the framer.
     - medium
     - The parser counts the body words of a skipped packet and reports a short or long one with the same type 0x3 word as an admitted packet.
     - ``malformed``, first phase: three short and one long skipped packet, each with its type 0x3 word, and the transmit after them checked.
   * - S3
     - The interface gave the outcome of an access in the first cycle after each reset for the capture link and the lanes but not for the status stream, where words still move until the link's local reset is asserted.
     - minor
     - Rows for ``sts_ready`` while ``rst_acq_n`` falls, in the first cycle after it rises, and during a core reset.
     - ``link_reset``: ``sts_ready`` held high through a link reset.
   * - S4
     - ``sts_ready`` reaches 28 registers (head word and valid bit, fill pointer, pop pointer and its Gray copy), not only the head register, and every one of them is a port register for the budget and the skew rule.
     - minor
     - The interface names them.
     - Sign-off's clocks check on port-path registers, and the port registers section of ``scripts/clock_report.tcl``.

