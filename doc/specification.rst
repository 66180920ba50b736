Pulse compressor and trace store
================================

The block takes received traces from the capture memory, compresses each one against the stored chirp by fast convolution, and keeps the compressed traces of two transmits in a four-bank store that the total-focusing pixel engine reads through four lanes. It runs at 105 MHz on IHP SG13G2 and is placed flat with nine SRAM macros.

The detector fires a 32-element probe in full-matrix capture. Each receive trace has 192 samples at 25 MS/s and each chirp at most 64 samples. Because the chirp is real, we compress two receivers at once. Receiver 2p becomes the real part and receiver 2p+1 the imaginary part of one complex sequence, which is zero-padded to 256 points, transformed, multiplied by the conjugate chirp spectrum and transformed back. The real output is then the compressed trace of receiver 2p and the imaginary output that of receiver 2p+1. Since 256 is at least 192 + 64 - 1, lags -63 to 191 are exact.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``pulse_compressor``
   * - Core clock, 105 MHz (9.524 ns)
     - ``clk_core``
   * - Acquisition clock, 100 MHz, asynchronous
     - ``clk_acq``
   * - Resets, active low
     - ``rst_core_n``, ``rst_acq_n``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 25 MHz
   * - Sizing parameter
     - ``TWIDDLE_WIDTH``, 10 in this design (planned 12, accepted 10 to 14)

A pair is the traces of receivers 2p and 2p+1 of one transmit (p = 0 to 15). A transmit is the 16 pairs of one transmit element. A frame is the 256 consecutive chain cycles that carry one pair through the engines.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
     - Macros
   * - Link receiver
     - Credit return, 32-word asynchronous input FIFO
     - both
     -
   * - Packet parser and control
     - Header decode, control registers, chirp loader, status words
     - core
     -
   * - Framer
     - x[k] = a[k] + j b[k] for k < 192, zeros to 256, frame tags, flush frames, chain enable
     - core
     -
   * - Forward FFT
     - 256 points, single-path delay feedback, decimation in frequency, natural order in, bit-reversed out
     - core
     - 2 x 64x64
   * - Spectrum multiplier
     - Y = X conj(C), C read in step from the chirp memory
     - core
     - 256x32
   * - Inverse FFT
     - 256 points, single-path delay feedback, decimation in time, bit-reversed in, natural order out
     - core
     - 2 x 64x64
   * - Write packer
     - Four 16-bit samples a word, store addresses, write queue, frame tag queue
     - core
     -
   * - Trace store
     - Lane queues, bank arbiter, transport stages, bank ports, buffer handover
     - core
     - 4 x 1024x64
   * - Status sender
     - 8-word asynchronous status FIFO, status stream
     - both
     -

The chain from the framer to the write packer advances on one enable, ``chain_enable``, which is a register output and drives the clock gates of the chain. Every register of the chain, the delay lines and the SRAM accesses of the chain advance only in a cycle in which ``chain_enable`` is high, so the chain behaves as if its clock had stopped while the enable is low. Chain time below counts enabled cycles only.

Capture link
------------

The capture memory sends 32-bit words under credits. Each ``cap_credit`` pulse, one ``clk_acq`` cycle long, allows one word. A word is transferred in every ``clk_acq`` cycle in which ``cap_valid`` is high, and the sender must never send a word for which it holds no credit. ``cap_last`` marks the last word of every packet.

The block returns its 32 credits as 32 consecutive pulses, starting four ``clk_acq`` cycles after the link's local reset is released (the first pulse is set six edges after the edge that first samples ``rst_acq_n`` high). After that it returns one credit for each word that the core has taken from the FIFO. The input FIFO holds 32 words of 34 bits (data, last, and the packet-start mark). The ``clk_acq`` side marks the first word after reset and every word that follows a word with ``cap_last``. The mark travels through the FIFO with the word.

The framer needs 192 samples on consecutive core cycles, which take 1,829 ns, while the link brings at most 183 words in that time. The FIFO must therefore hold 9 words when a pair starts, and the rest of its depth must cover the credit round trip. With 32 words, 23 remain, so a round trip of up to 20 ``clk_acq`` cycles keeps the chain running. The block's share is about 8 cycles (port register, two synchronizer stages, Gray pointer and credit register on each side), so the capture memory must answer a credit with a word within 4 ``clk_acq`` cycles, leaving margin for the wires between the two blocks.

Packets
~~~~~~~

Every packet starts with a header word whose bits 31:28 give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header fields
     - Body
   * - 1
     - Sample
     - [8:4] transmit element ``tx``, [3:0] pair ``p``; other bits 0
     - 192 sample words
   * - 2
     - Register write
     - [23:16] register address, [15:0] data; other bits 0
     - none
   * - 3
     - Chirp spectrum
     - all other bits 0
     - 256 spectrum words

Sample word k holds sample k of receiver 2p in bits 15:0 and of receiver 2p+1 in bits 31:16, each a 14-bit two's complement value sign-extended to 16 bits. Bits 15:14 and 31:30 are not read. Spectrum word i holds C[i] of the chirp memory, the real part in bits 15:0 and the imaginary part in bits 31:16, each 16-bit two's complement. The host writes the spectrum in bit-reversed order, so word i carries the spectrum at frequency bitrev8(i), where bitrev8 reverses the eight bits of i. The host scales the spectrum so that each part fits 16 bits.

A packet is malformed when ``cap_last`` comes before its last word (short), when its last word lacks ``cap_last`` (long), or when its type is not 1, 2 or 3 (unknown). A short packet ends at its ``cap_last``. A sample header that carries ``cap_last`` is short before ``chirp_valid`` or its pair is judged, so it gives only a type 0x3 word, starts no transmit and discards the transmit in progress with reason 1. A long or unknown packet is skipped up to the next marked word. Each malformed packet is reported by a status word and takes the abort path below.

A sample packet that is not admitted (skipped with its type 0x5 word while ``chirp_valid`` is clear, or skipped by the framer while it waits for pair 0, including the pair that caused an out-of-sequence discard) is checked for length while its body is skipped. A short one gives a type 0x3 word of kind 0 at its ``cap_last`` and a long one a type 0x3 word of kind 1 at its 192nd sample word, and either then takes the abort path like an admitted malformed packet, discarding a transmit in progress, if any, with reason 1. A link reset ends a skip without a report.

Control registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``GAIN``
     - 2:0
     - 0
     - Right shift of the spectrum multiplier is 16 - GAIN
   * - 0x01
     - ``STATUS_MASK``
     - 3:0
     - 0xF
     - Enables status classes: bit 0 handover, bit 1 discard, bit 2 errors, bit 3 configuration acknowledgements
   * - 0x02
     - ``INVERSE_SCALE``
     - 1:0
     - 0
     - Number of the inverse engine's first stages (spans 1, 2, 4) that add without halving

Other bits of a written register are ignored. A write to 0x03 or any higher address changes nothing and is reported as an error. A write to ``STATUS_MASK`` is acknowledged under the mask that it replaces. ``INVERSE_SCALE`` 0 is the scaling of release 1.0, bit for bit.

A configuration packet (register write or chirp spectrum) is applied at the first frame boundary at which the chain holds no valid frame. Until then it waits at the FIFO head and the chain drains by invalid frames, so a changed spectrum never meets a frame of an earlier transmit. A chirp reload therefore costs about 1,030 cycles, and a register write between transmits about 770. Reloads are made between acquisition sequences.

A write to ``GAIN`` or ``INVERSE_SCALE`` likewise takes effect from the next valid frame, so every valid frame is computed with one setting. A transmit can still mix settings between its pairs when the host writes in mid-transmit, and the host therefore normally writes both registers between transmits.

The chirp memory holds a valid spectrum only after a complete chirp packet. A flag, ``chirp_valid``, is cleared by the core reset and by the first spectrum word of a chirp packet, and set when the last word of a complete chirp packet is written. While it is clear, sample packets are skipped whole and each is reported by a status word, so a spectrum mixed from two loads never compresses a trace.

Status words
~~~~~~~~~~~~

Status words leave on ``sts_data`` with ``sts_valid`` and ``sts_ready``. A word moves at each ``clk_acq`` edge at which both are high. ``sts_valid`` stays high with the same word on ``sts_data`` until then, and a word can move in every cycle. Bits 15:12 give the type.

.. list-table::
   :header-rows: 1

   * - Type
     - Class
     - Meaning and fields
     - Mask
   * - 0x1
     - Handover
     - Transmit handed to the reader. [5] buffer, [4:0] tx
     - bit 0
   * - 0x2
     - Discard
     - Transmit discarded. [11:8] reason, [4:0] tx
     - bit 1
   * - 0x3
     - Error
     - Malformed packet. [9:8] kind (0 short, 1 long, 2 unknown type)
     - bit 2
   * - 0x4
     - Error
     - Register address unknown (0x03 and up). [7:0] address
     - bit 2
   * - 0x5
     - Error
     - Sample packet skipped, no valid chirp. [8:4] tx, [3:0] p
     - bit 2
   * - 0x6
     - Config
     - Register written (0x00 to 0x02). [7:0] address
     - bit 3
   * - 0x7
     - Config
     - Chirp spectrum loaded
     - bit 3
   * - 0x8
     - Error
     - Status words were lost because the status FIFO was full
     - always

Discard reasons are 0 for a link reset, 1 for a malformed packet and 2 for a pair out of sequence. A transmit lost to a core reset is not reported, because the core reset clears the state that would name it. Other fields are 0. When the status FIFO is full, new words are dropped, and a type 0x8 word is queued as soon as there is room.

Framing and transmits
---------------------

The framer starts a frame at chain time 0 mod 256. Frame position k carries x[k] = a[k] + j b[k] for k < 192 and 0 for k = 192 to 255. An input sample of -8192 is taken as -8191, so that every value in the engines lies in [-8191, 8191] and negation never overflows.

Every frame carries a tag of ``valid``, ``abort``, ``tx`` and ``p``. The framer writes the tag into the frame tag queue (four entries) in the write packer when the frame starts. The packer reads it when the frame's first output sample reaches it, a fixed chain latency D later. Until the chain has advanced D cycles after reset, the packer ignores its input.

The pairs of a transmit arrive in order, p = 0 to 15, with one ``tx``. The framer admits a sample packet when it is pair 0, or the next pair of the transmit in progress. A pair out of sequence discards the transmit in progress (reason 2), and the framer then waits for pair 0. After any reset or abort, sample packets are skipped until pair 0.

Inside a frame ``chain_enable`` is high when the framer has a sample or a padding zero, so an empty FIFO in mid-frame only stops the chain. At a frame boundary, if the chain still holds a valid frame, the framer starts a zero frame tagged invalid in two cases: the last frame admitted was pair 15 or aborted and the FIFO is empty, or a configuration packet waits at the FIFO head. Otherwise the chain waits. A flush that started just before a late header would cost 256 cycles. The enable is also low while the write packer holds the first word of a transmit whose buffer is not yet free.

When a sample packet is cut (link reset, or a malformed packet), the framer pads the current frame with zeros and tags it invalid with ``abort`` set. A discard between frames is carried by a zero frame with ``abort`` set. The packer discards the transmit in progress when it reads an ``abort`` tag.

In steady state a pair takes 256 cycles and a transmit of 16 pairs 4,096 cycles.

Arithmetic
----------

Both engines use 14-bit two's complement data for each of the real and imaginary parts. Every value stays in [-8191, 8191]. ``rnd(z, s)`` is ``(z + 2^(s-1)) >>> s`` with an arithmetic shift, and ``sat`` clamps to [-8191, 8191].

Butterfly
~~~~~~~~~

Every stage of both engines pairs the value a at position p with the value c at p + L, where L is the stage's span. A stage normally halves its results, ``u = rnd(a + c, 1)`` and ``v = rnd(a - c, 1)`` for each of the real and imaginary parts, and such a stage can't overflow. The first S stages of the inverse engine, where S is ``INVERSE_SCALE``, add without halving instead: ``u = sat(a + c)`` and ``v = sat(a - c)``, with no rounding constant.

.. list-table::
   :header-rows: 1

   * - ``INVERSE_SCALE``
     - Inverse stages that add without halving
     - Inverse engine scale
   * - 0
     - none
     - 1/256
   * - 1
     - span 1
     - 1/128
   * - 2
     - spans 1 and 2
     - 1/64
   * - 3
     - spans 1, 2 and 4
     - 1/32

The forward engine halves in every stage and scales by 1/256 at every setting. The three stages read decoded levels of the register (span 1 adds without halving when S is not 0, span 2 when S[1] is set, span 4 when S is 3). Each stage holds its level in a register of its own beside the butterfly, loaded in every chain cycle, because the control register sits at the far end of the block. A second register holds the complement of the level as the rounding carry of the four adders, so that the carry chains start from a register with four loads and not behind the fanout of the 56 output multiplexers, which cost 2 ns in the first ECO layout. The register changes only while the chain holds no valid frame, and the chain advances hundreds of cycles before the next valid frame reaches the inverse engine, so every valid frame meets the new level. With S above 0, values can clamp in the unhalved butterflies, and every later value of the inverse engine is 2^S times larger than at setting 0, so its rotators clamp more often. The multiplier does not depend on the setting.

Rotations
~~~~~~~~~

Between stages the stream is multiplied by a rotation that depends only on the position p = b7 b6 ... b0 within the frame.

.. list-table::
   :header-rows: 1

   * - Rotation
     - Result for x = (r, i)
   * - -j
     - (i, -r), exact
   * - +j
     - (-i, r), exact
   * - W8
     - (rnd(sK, 12), rnd(dK, 12)) with s = r + i, d = i - r
   * - W8^3
     - (rnd(dK, 12), rnd(-sK, 12))
   * - conj(W8)
     - (rnd(-dK, 12), rnd(sK, 12))
   * - conj(W8^3)
     - (rnd(-sK, 12), rnd(-dK, 12))
   * - W256^m (general)
     - (rnd(r wr - i wi, T - 1), rnd(r wi + i wr, T - 1))

K is 2896, which is cos(pi/4) in 12 fractional bits. The W8 rotations are canonic-signed-digit shift-and-add multipliers, with 2896 = 4096 - 1024 - 256 + 64 + 16, so each product is ``(z << 12) - (z << 10) - (z << 8) + (z << 6) + (z << 4)`` (Seth and Srinivasan, "VLSI Implementation of 2-D DWT/IDWT Cores using 9/7-tap filter banks based on the Non-expansive Symmetric Extension Scheme", section II, "CSD Arithmetic and Sub-expression Sharing"). Every result of a W8 or general rotation is saturated with ``sat``. Exponent 2 of W8 is the exact -j.

T is ``TWIDDLE_WIDTH``. The general twiddle of exponent m is ``wr = q(cos(2 pi m / 256))`` and ``wi = q(-sin(2 pi m / 256))``, where q(v) rounds v 2^(T-1) half away from zero and clamps it to [-(2^(T-1) - 1), 2^(T-1) - 1]. The inverse engine uses (wr, -wi). The table holds exponents 0 to 255 in logic, built from the formula at elaboration.

Forward engine
~~~~~~~~~~~~~~

The forward engine is a radix-2^3, 2^3, 2^2 single-path delay feedback pipeline. Its spans are 128, 64, 32, then 16, 8, 4, then 2, 1, in order. Stage s (s = 0 to 7) is the butterfly of span 128 >> s followed by rotation R_s:

.. list-table::
   :header-rows: 1

   * - Stage
     - Span
     - Rotation R_s after the butterfly
   * - 0
     - 128
     - -j where b7 and b6 are both 1
   * - 1
     - 64
     - W8^e with e = b5 (b7 + 2 b6)
   * - 2
     - 32
     - W256^m with m = p[4:0] (b7 + 2 b6 + 4 b5)
   * - 3
     - 16
     - -j where b4 and b3 are both 1
   * - 4
     - 8
     - W8^e with e = b2 (b4 + 2 b3)
   * - 5
     - 4
     - W256^m with m = 8 p[1:0] (b4 + 2 b3 + 4 b2)
   * - 6
     - 2
     - -j where b1 and b0 are both 1
   * - 7
     - 1
     - none

Position p of the output frame holds X[bitrev8(p)] / 256, where X is the DFT with W = exp(-2 pi j / 256).

Spectrum multiplier
~~~~~~~~~~~~~~~~~~~

Position p of the forward output meets chirp word p, which holds C at frequency bitrev8(p). With x = (xr, xi) and C = (cr, ci), the product with conj(C) is

* ``yr = sat(rnd(xr cr + xi ci, 16 - GAIN))``
* ``yi = sat(rnd(xi cr - xr ci, 16 - GAIN))``

At GAIN = 0 no product can saturate.

Inverse engine
~~~~~~~~~~~~~~

The inverse engine is the transpose of the forward one with conjugate rotations. It takes the bit-reversed frame and runs stages 7 down to 0. Stage s is the conjugate of rotation R_s, then the butterfly of span 128 >> s. So its spans are 1, 2, then 4, 8, 16, then 32, 64, 128. Position n of its output is sample n of the compressed traces: the real part for receiver 2p and the imaginary part for receiver 2p + 1. Positions 0 to 191 are lags 0 to 191, and positions 193 to 255 are lags -63 to -1.

Overall, output n is r[n] 2^(GAIN - 16) 2^S / 256 before any clamp, where r is the circular cross-correlation of the trace with the chirp whose 256-point spectrum is C, and S is ``INVERSE_SCALE``. The error against a floating-point correlation is stated with the reference model.

Reference model
~~~~~~~~~~~~~~~

``model/pulse_compressor_model.py`` computes the data path stage by stage as written above, in exact integers, at every setting of ``INVERSE_SCALE``. ``model/make_cases.py`` writes the bench's stimulus and expected store contents into ``tests/cases`` from it, and ``model/check_model.py`` holds it to floating point. The figures below are from ``python3 model/check_model.py --survey`` at ``TWIDDLE_WIDTH`` 10, over the four committed transmits, with the pairs in which anything clamped left out. An error is in LSB of one real or imaginary part, against the floating-point correlation scaled as given for the inverse engine.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Setting
     - Mean
     - RMS
     - Max
     - Signal to error
   * - Forward engine against DFT / 256
     - any
     - +0.498
     - 0.767 LSB
     - 4.805 LSB
     - 46.2 dB
   * - Whole chain, chirp A, GAIN 2
     - 0
     - +0.482
     - 0.697 LSB
     - 2.501 LSB
     - 23.3 dB
   * -
     - 1
     - +0.484
     - 0.700 LSB
     - 2.468 LSB
     - 29.3 dB
   * -
     - 2
     - +0.480
     - 0.705 LSB
     - 2.488 LSB
     - 35.3 dB
   * -
     - 3
     - +0.477
     - 0.758 LSB
     - 3.734 LSB
     - 40.7 dB
   * - Whole chain, chirp B, GAIN 4
     - 0
     - +0.484
     - 0.710 LSB
     - 2.869 LSB
     - 33.1 dB
   * -
     - 1
     - +0.478
     - 0.745 LSB
     - 2.964 LSB
     - 38.7 dB
   * -
     - 2
     - +0.483
     - 0.885 LSB
     - 4.067 LSB
     - 43.2 dB
   * -
     - 3
     - +0.474
     - 1.291 LSB
     - 8.135 LSB
     - 45.8 dB
   * - Whole chain, chirp A, GAIN 4
     - 0
     - +0.482
     - 0.714 LSB
     - 2.986 LSB
     - 35.2 dB
   * -
     - 1
     - +0.487
     - 0.772 LSB
     - 3.734 LSB
     - 40.5 dB
   * -
     - 2
     - +0.479
     - 0.956 LSB
     - 7.468 LSB
     - 44.7 dB
   * -
     - 3
     - +0.474
     - 1.494 LSB
     - 13.937 LSB
     - 46.8 dB

The mean of about +0.5 LSB comes from rounding half up in every halving butterfly. That rounding leaves up to 0.75 LSB RMS and 2.5 LSB at any setting. Errors made ahead of the unhalved stages (in the forward engine, the multiplier and the rotators, whose twiddle error grows with the signal) add up to 0.25 LSB RMS and 1 + 2^(11 - T) LSB at setting 0 for GAIN up to 4, and each unhalved stage doubles them instead of halving them. The check therefore fails above 0.75 + 0.25 x 2^S LSB RMS or 2.5 + 2^S (1 + 2^(11 - T)) LSB at most, for every setting S. At setting 0 these are release 1.0's bounds of 1.0 LSB and 3.5 + 2^(11 - T) LSB. These bounds hold for band-limited chirp spectra such as A and B, and an arbitrary full-range spectrum can exceed them.

.. list-table::
   :header-rows: 1

   * - Setting
     - RMS bound
     - Max bound at ``TWIDDLE_WIDTH`` 10
   * - 0
     - 1.00 LSB
     - 5.5 LSB
   * - 1
     - 1.25 LSB
     - 8.5 LSB
   * - 2
     - 1.75 LSB
     - 14.5 LSB
   * - 3
     - 2.75 LSB
     - 26.5 LSB

Each bound was seen to fail on an injected fault (``--fault``). A fault that skips the halving in the last stages instead of the first stays within the bounds, and only the expected store contents catch it.

At GAIN 4, setting 3 raises the signal-to-error ratio over setting 0 by 11.6 dB for chirp A and 12.7 dB for chirp B. Settings 1 and 2 give +5.3 and +9.5 dB for chirp A, +5.6 and +10.1 dB for chirp B. The rounding of the halving stages stays the same while the signal grows eightfold, but errors made ahead of the unhalved stages grow with it, so the gain stays below 18 dB.

The pairs left out of these figures are stress cases (described in Test cases, under Transmits). At every setting and gain, pair 1/3 clamps 32 times in a W8 rotator and pair 3/15 14 times in a general rotator. The other clamps are listed below by kind, each a clamp of one real or imaginary part. The name t/p is pair p of transmit t, so 3/4 is the full-scale tone at chirp A's peak and 2/14 the full-scale random noise. No pair of echo traces clamps in these runs.

.. list-table::
   :header-rows: 1

   * - Setting
     - Chirp A, GAIN 2
     - Chirp B, GAIN 4
     - Chirp A, GAIN 4
   * - 0
     - 3/4: multiplier 1
     - 3/4: multiplier 3
     - 3/4: multiplier 6
   * - 1
     - 3/4: multiplier 1
     - 3/4: multiplier 3, butterfly 1
     - 3/4: multiplier 6
   * - 2
     - 3/4: general 2, multiplier 1
     - 3/4: general 6, multiplier 3, butterfly 4
     - 3/4: general 10, multiplier 6, butterfly 10
   * - 3
     - 3/4: W8 3, general 2, multiplier 1, butterfly 2
     - 2/14: butterfly 1. 3/4: W8 7, general 6, multiplier 3, butterfly 12
     - 3/4: W8 10, general 10, multiplier 6, butterfly 23

At setting 0 the inverse engine halves in every stage, so a full-scale echo of chirp A compresses to only 586 to 671 LSB at GAIN 5, about a twelfth of the 14-bit range, and the multiplier saturates from GAIN 6. ``INVERSE_SCALE`` lets the inverse engine use the rest of the range. The table gives the compressed peak of a single echo of 8191 times the chirp, from the same run, with the delay stepped by 1/8 sample over every position at which the whole echo lies in the trace. The largest unhalved value is the largest real or imaginary part leaving the unhalved stages, which clamp above 8191.

.. list-table::
   :header-rows: 1

   * - Echo
     - GAIN
     - Setting
     - Compressed peak
     - Largest unhalved value
     - Clamps
   * - Chirp A in one receiver, delays 0 to 128
     - 5
     - 0
     - 586 to 671 LSB
     -
     - none
   * -
     - 5
     - 3
     - 4,686 to 5,359 LSB
     - 5,927
     - none
   * - Chirp B in one receiver, delays 0 to 160
     - 5
     - 0
     - 386 to 436 LSB
     -
     - none
   * -
     - 5
     - 3
     - 3,094 to 3,480 LSB
     - 7,309
     - none
   * - Chirp A in both receivers of a pair, delays 0 to 128
     - 4
     - 3
     - 2,343 to 2,680 LSB
     - 4,188
     - none
   * -
     - 5
     - 3
     - 4,686 to 5,358 LSB
     - 8,191
     - at 635 of 1,025 delays (butterfly 1,022, W8 221)

So at GAIN 5 and setting 3 a single echo of chirp A compresses to at least 4,686 LSB with no clamp, eight times the peak of setting 0. The test cases' peak transmit holds 16 of these delays and peaks at 4,688 to 5,358 LSB (``python3 model/check_model.py``). Chirp B's echo grows by the same factor, but its largest unhalved value comes within 1 dB of a clamp. A real echo's spectrum is mirrored about bin 128, and bin 48, near the centre of chirp B's band, meets its mirror image, bin 208, in a span-4 butterfly, because the two differ by a multiple of 32. The same full-scale echo in both receivers of a pair clamps at GAIN 5 and setting 3, while the compressed peak barely moves, and stays clear at GAIN 4. No status word reports a clamp, so the host must keep to settings that the echoes it expects can't clamp. With full-scale echoes in both receivers of a pair, GAIN 4 with setting 3 is the highest combination measured clear, and with single-receiver echoes of chirp A, GAIN 5 with setting 3.

Delay lines
~~~~~~~~~~~

The delay lines of spans 128 and 64 are SRAM macros, the others flip-flops. A macro word holds two consecutive complex samples (56 of 64 bits), so a line reads one word and writes one word in alternate cycles. The span-128 line fills a 64x64 macro and the span-64 line half of one. The loop length, macro and registers together, is exactly the stage's span.

The two samples of a word alternate bit by bit: bit 2i holds bit i of the earlier sample and bit 2i+1 bit i of the later one. The read select between them and each write pair then lie on neighbouring macro pins, so the butterfly's feedback loop stays short beside the pins. With the samples in the two halves of the word, every select and every pair spanned half the macro (about 390 um), and that loop was the block's worst path. The registers of each SRAM line have a clock gate of their own, enabled like the stage's, so that their tree stays in the channel beside the macro. Four registers toggle with the position parity, one for each quarter of the word, and drive the read selects in place of the position counter.

Write packer
------------

The inverse output at position n gives sample n of traces 2p and 2p + 1. The packer gathers four consecutive samples of each trace into a store word, sample 4w + i in bits 16i + 15 to 16i, each sign-extended from 14 to 16 bits. Each word goes to the write queue as a store address {buffer, trace[4:0], sample[7:2]}. So a pair writes 2 x 64 words, two every four cycles, and the two words of one position always go to different banks.

Trace store
-----------

The store holds two buffers of 32 traces of 256 samples. A sample address is {buffer, trace[4:0], sample[7:0]}. A store word holds four consecutive samples of one trace, and sample[1:0] selects bits 16i + 15 to 16i. The bank is sample[3:2] xor trace[1:0], and the row is {buffer, trace[4:0], sample[7:4]}. Four consecutive words of one trace, and one word position of four consecutive traces, therefore sit in four different banks.

Each bank grants one requester a cycle. The write queue has fixed priority, and the lanes follow in round-robin order, the lane after the last one granted at that bank coming first. The grant is made in one cycle from the heads of the four lane queues and of the write queue. A read and a write take the same number of stages from the grant to the macro.

.. list-table::
   :header-rows: 1

   * - Clock edge
     - Stage
     - Place
   * - 0
     - Request accepted into the lane queue (port register)
     - Hub
   * - 1
     - Bank grant and command register
     - Hub
   * - 2
     - Request transport register
     - Bank port
   * - 3
     - Macro samples the address
     - Bank
   * - 4
     - Read register, 64 bits
     - Bank port, under the DOUT pins
   * - 5
     - Sample select and return transport register
     - Bank port
   * - 6
     - Lane response register, drives ``pixN_rsp_*``
     - Hub
   * - 7
     - Pixel engine samples the response
     - Pixel engine

A request that meets no conflict is answered in exactly seven cycles. Each lost grant adds a cycle. Each lane queue holds four requests and ``pixN_req_ready`` comes from a register. Responses return in order for each lane, with no back-pressure.

Buffer handover
~~~~~~~~~~~~~~~

The two buffers alternate between transmits, starting with buffer 0 after reset. A buffer is free, filling, or held by the reader. The write packer takes a buffer when the first word of a transmit reaches it, and the chain waits there while that buffer is not free, so the earlier transmit has always completed. ``pix_buf_ready`` is a one-cycle strobe, with ``pix_buf_sel`` and ``pix_buf_tx`` valid in that cycle, sent once the last write of the transmit has been granted. The reader may hold both buffers. A ``pix_buf_release`` strobe frees the older buffer that the reader holds. It takes effect only after every request that the lanes accepted before it, or on the same clock edge, has been granted, so an accepted read never returns data of the next transmit. A release while the reader holds no buffer is ignored. Reads are not checked against ownership. A discarded transmit's buffer returns to free with no ready strobe, and a status word names it.

Budgets
-------

Store read path
~~~~~~~~~~~~~~~

The store read binds the clock. At about 0.15 ns of clock slew and 10 fF of load the 1024x64 macro's slow access is 7.36 ns, or 7.73 ns with the 5% derate. The period of 9.524 ns, less 0.30 ns of uncertainty, that access and 0.3 ns of scan flip-flop setup, leaves 1.19 ns for the wire from DOUT and the skew between macro and register. The store's read registers are therefore to sit within about 50 um of their DOUT pins. The table gives the distance measured in release 1.2's final database (``scripts/clock_report.tcl``, section Read registers, in the sign-off run of commit 3f7899b), from each DOUT pin to the register that takes it, through buffers and read selects, along x plus y.

.. list-table::
   :header-rows: 1

   * - Macros
     - Worst distance
     - Pins over 50 um
   * - Store banks 0 to 3
     - 47.4, 94.2, 181.8, 53.5 um
     - 0, 1, 3, 1 of 64
   * - Forward delay lines, spans 128 and 64
     - 185.1, 182.8 um
     - 24, 33 of 56 (bits 56 to 63 unused)
   * - Inverse delay lines, spans 128 and 64
     - 183.3, 179.7 um
     - 24, 26 of 56 (bits 56 to 63 unused)
   * - Chirp memory
     - 263.9 um (``A_DOUT[13]``)
     - 25 of 32

So most store pins keep to the budget, but five do not, one of bank 2 by about 130 um. Sign-off's setup check passes all the same, with +0.231 ns on the worst path of the block, and bank 2's clock leads its registers by 0.544 ns at the slow corner (``scripts/clock_report.tcl``). The delay lines and the chirp memory do not keep to it either, and their paths live on the 3.5 ns that the 64x64 and 256x32 macros leave after their access. The timing ECO buffers any macro output that drives more than its capacitance limit. The flow has no placement rule that keeps each read register within 50 um of its pin.

The macro inputs have negative setup and a hold of up to 1.05 ns at the slow corner, so every macro's clock is built to arrive about 0.5 ns before the registers around it, which helps the read path and the input hold alike, and delay cells fix the hold that remains. The 64x64 and 256x32 macros leave about 3.5 ns after their access.

Read latency
~~~~~~~~~~~~

The seven edges of a read are fixed by the store pipeline above and do not depend on the macro, so the change from two 2048x64 banks to four 1024x64 banks leaves the read interface as the pixel engine was sized for. Four banks also let four reads a cycle pass when they hit distinct banks.

Outline
~~~~~~~

Utilization is the standard-cell area of the synthesized, scan-replaced netlist plus the macro area, over the core area, measured at the floorplan. The core was sized for 52% as a 4:1 strip, and the outline fixed at RTL freeze is a die of 4295.04 x 1088.64 um with a core of 4274.88 x 1065.96 um. Later netlists keep it, and the flow prints their utilization at the floorplan. The clock tree and repair then add 15 to 20% to the cells, and the final utilization is reported but not bound.

Model checking
--------------

The buffer handover and the store pipeline were checked in two Murphi models before the store RTL was written (``make model``, with rumur). The handover model exchanges frames, buffer takes, writes, ready strobes and releases as messages between the write packer, the store and the reader. It uses two pairs a transmit, a chain two frames long, a write queue of two words, transmit numbers modulo 4 and at most one reset a run. It has an eager reader and a lazy reader, which releases only when it holds both buffers. It checks that no write meets a held buffer, that no ready strobe follows a discard, that a handed-over buffer holds only its own transmit's data, that every message is expected in its state, and that nothing deadlocks. It reaches 12,244 states. Configuration packets are left out, so it flushes only after the last pair or an abort and treats a flush frame inside a transmit as an error. A configuration packet that waits in mid-transmit does start one, and the write packer writes nothing of it. The bench covers that case.

Writing it settled three rules. The next buffer toggles when a buffer is taken and returns to the discarded buffer on a discard, because otherwise a lazy reader that holds one buffer deadlocks after a discard. The reader drops its buffers with the core reset. The reader never releases while it holds nothing, because such a release can cross a ready strobe and free the new buffer. With that rule a release that crosses a strobe correctly frees the older buffer.

The pipeline model steps one clock edge at a time through the read pipeline above, with two lanes, two banks, a queue depth of two, one-cycle grants with write priority and round-robin lanes, a registered ready, and the release drain counts. One write enters at most every other cycle. It checks per-lane order, that an accepted read never returns the next transmit's data, that no queue overflows, and that a queue head waits at most three cycles. It reaches 4,128,626 states in about 2.6 minutes. It leaves out resets, more than one held buffer, the responses of the second lane, the other buffer's data, the write queue behind its head, and response back-pressure, and bounds replace rumur's liveness check, which was too slow here.

Writing it settled the release rule. A release takes a snapshot of each lane's occupancy, the port register included, less that edge's grant, and takes effect at the edge after the counts reach zero, so the write packer sees the buffer free one cycle later. Each check of both models was seen to fail on a deliberately broken variant (a take without a free check, a discard that keeps the next buffer, an abort tag that completes the transmit, a flush inside a transmit, a port register that overtakes a blocked head, a release that frees at once, a snapshot without the port register, and fixed lane priority).

Clocks and resets
-----------------

``clk_acq`` clocks the write side of the input FIFO, the credit return and the read side of the status FIFO. Everything else is on ``clk_core``. The only crossings are the two asynchronous FIFOs (Gray pointers through two-stage synchronizers, data words qualified by the synchronized pointer) and the reset synchronizers. Each crossing path is bounded by a ``set_max_delay`` of 5 ns.

Each reset pin is sampled by a synchronizer of its own domain. Its local reset is asserted and released from a register, three edges after the pin changes, and one edge earlier a stop bit blocks every transfer into logic that the reset leaves running. So no pointer of a FIFO that stays running can see a partial update, and both clocks must run while a reset is asserted. In ``shift`` mode ``test_mode`` takes each local reset straight from its pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_acq_n``
     - Resets the link: both FIFOs (their core sides through a copy synchronized to ``clk_core``), the credit return and the status sender. A packet cut by it is aborted in the core. The framer pads the current frame, the transmit in progress is discarded (reason 0) and the framer waits for pair 0. Credits return four ``clk_acq`` cycles after release. The capture memory must reset its own credit count with the same reset.
   * - ``rst_core_n``
     - Resets the core side and leaves the link FIFOs alone. The input FIFO keeps the words sent under earlier credits. Credits owed for words that the core took before the reset still return, one a cycle, in the first ``clk_acq`` cycles after the pin falls, and no other credit returns while the core is in reset. Status words not yet in the status FIFO when the reset stops the core are lost, with no type 0x8 word. Requests whose responses have not been sampled by the edge that asserts the local reset, including one accepted at that edge, get no response. After the reset the parser skips to the next marked word, and the framer skips sample packets until pair 0. ``pixN_req_ready`` is low, no ready strobe is sent, both buffers become free, the control registers return to their reset values and ``chirp_valid`` is cleared.

Modes and test
--------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and the tester drives both clocks at 25 MHz. Scan is full, in eight chains ordered by placement: seven on ``clk_core`` and one on ``clk_acq``, so no chain crosses a domain. Clock gates are ``sg13g2_slgcp_1`` cells with ``scan_en`` on the test enable. They gate the chain enable, the flip-flop delay lines, the control registers and the lane queues. The two bits of ``INVERSE_SCALE`` are the exception among the control registers: they hold their value through a feedback multiplexer on the ungated core clock. The SRAMs' BIST inputs are tied off and ``A_DLY`` is tied high.

Scan chains
~~~~~~~~~~~

Flip-flops become scan flip-flops at the floorplan, and ``flow/scan.tcl`` stitches the chains after global placement. Each flip-flop's clock is traced back through buffers and clock gates to its port. The flip-flops of each clock are split into bands from south to north, one band a chain, and each band is walked as a serpentine with an even number of strips, so every chain starts and ends at the west edge. Chains 0 to 6 hold the ``clk_core`` flip-flops and chain 7 those of ``clk_acq``, most of them the input FIFO's words. The first stage of every synchronizer stands directly ahead of its second stage, so no chain ends on one. ``scan_out[i]`` is driven by a buffer beside the last flip-flop of chain i. The project's own shift simulation, ``scripts/scan_shift_sim.sh``, pushes a pattern through every chain of the netlist and checks each register and output on every edge.

Clock trees
~~~~~~~~~~~

``clk_core`` enters on the west edge. A trunk of ``sg13g2_buf_8`` cells about every 500 um runs along the strip's axis to its centre and splits there, in three levels of equal halves, into a tap at the centre of each eighth of the strip. The trunk is routed with double width and spacing. The tree builder makes the leaf trees below the taps. An eighth that holds macros or clock gates also gets an early root beside its tap, which drives them a leaf tree ahead of the registers, so that every macro's clock arrives about 0.5 ns before the registers around it. A clock gate whose registers lie in groups more than 200 um apart is cloned before the tree is built, one gate beside each group. Every tap and every clock gate then roots a group of registers, and each group is held back with delay cells at its root to the mean arrival of the latest group. Only the spread inside each group remains, and the port registers lie near the mean. ``clk_acq`` has a small tree of its own in the south-west corner. ``scripts/clock_report.tcl`` reports skew and insertion delay of each clock, the arrivals of each register group (each tap, each clock gate, the SRAM lines' registers and the port registers) and each macro's lead over its registers, since sign-off's figures count registers only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Slow access
   * - Trace store banks 0 to 3
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 4
     - 784.48 x 336.46
     - 7.27 ns
   * - FFT delay lines 128 and 64
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - 784.48 x 64.36
     - 5.15 ns
   * - Chirp spectrum
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 5.13 ns

The macros add up to 1.31 mm2. Read data is registered at each macro. The 2048x64 shape of the kit is withdrawn, and the memory list is built from the installed release without it.
