Integration notes
=================

``pulse_compressor`` is a flat hard block, a 4:1 strip with nine SRAM macros inside, placed between the total-focusing pixel engine on its north edge and the capture memory on its south edge. The four store banks line the north edge, and the pixel lanes and buffer handover enter at the centre of that edge, over the gap between banks 1 and 2. The capture link and the status stream enter at the west end of the south edge, beside the link receiver. Clocks, resets and the scan and test ports enter on the west edge, and the east edge has no pins. Ports, handshakes and port budgets are given in Interface, and the block's function in the specification.

The tables below carry the figures of one run each, named in the table's title.

Outline and pins
----------------

.. table:: Outline, release run of commit 4950d56 (runs/2026-12-21-release-1.0.rst)

   ===========  ==============================================================================
   Item         Value
   ===========  ==============================================================================
   Die          4295.04 x 1088.64 um (4,675,752 um2), origin at the south-west corner
   Core         4274.88 x 1065.96 um, 10.08 um in from the west and east edges and 11.34 um
                from the south and north edges
   Macros       four 1024x64 store banks along the north edge, four 64x64 delay lines and the
                256x32 chirp memory at the south centre
   ===========  ==============================================================================

Each edge's ports are spread evenly over a stretch of the edge, in the order below, west to east on the north and south edges and south to north on the west edge. A bus runs lowest bit first. The pins alternate between the edge's two layers in that order, so neighbouring bits sit on different layers. Positions are pin centres along the edge, measured from the south-west corner. Every pin is 0.2 um wide and reaches 1 um into the block.

.. table:: Pin order, from the LEF of the release run of commit 4950d56 (runs/2026-12-21-release-1.0.rst)

   =====  ===============================================================  ==========  ==================
   Edge   Ports in order                                                   Layers      Position (um)
   =====  ===============================================================  ==========  ==================
   north  ``pix0_req_valid``, ``pix0_req_addr``, ``pix0_req_ready``,       M2, M4      1820.16 to 1970.88
          ``pix0_rsp_valid``, ``pix0_rsp_data``
   north  the same five for lane 1                                         M4, M2      1975.68 to 2126.40
   north  ``pix_buf_ready``, ``pix_buf_sel``, ``pix_buf_tx``,              M2, M4      2131.20 to 2163.84
          ``pix_buf_release``
   north  the same five for lane 2                                         M2, M4      2168.64 to 2319.36
   north  the same five for lane 3                                         M4, M2      2324.16 to 2474.88
   south  ``cap_valid``, ``cap_last``, ``cap_data``, ``cap_credit``        M2, M4      33.12 to 225.60
   south  ``sts_valid``, ``sts_data``, ``sts_ready``                       M4, M2      230.88 to 327.36
   west   ``clk_acq``                                                      M3          54.60
   west   ``rst_acq_n``                                                    M5          101.22
   west   ``scan_in[7]``, ``scan_out[7]``                                  M3, M5      147.84, 194.46
   west   ``scan_in[0]`` to ``scan_in[6]``                                 M3, M5      241.08 to 520.80
   west   ``clk_core``                                                     M5          567.84
   west   ``rst_core_n``                                                   M3          614.46
   west   ``scan_en``, ``test_mode``                                       M5, M3      661.08, 707.70
   west   ``scan_out[0]`` to ``scan_out[6]``                               M5, M3      754.32 to 1034.04
   =====  ===============================================================  ==========  ==================

The layers column gives the layer of a group's first pin and then of its second. M2 to M5 are Metal2 to Metal5. The pins are about 4.7 um apart on the north edge, 5.7 um on the south edge and 46.6 um on the west edge. The abstract gives each pin's layer and position.

Clocks
------

``clk_core`` runs at 105 MHz (9.524 ns) and ``clk_acq``, which comes from the capture memory, at 100 MHz (10.0 ns). The two are asynchronous. Inside the block they meet only at the two asynchronous FIFOs and the reset synchronizers, whose paths the block bounds itself, so the chip needs no timing relation between them. In ``shift`` mode the tester drives both at 25 MHz.

The block is timed with propagated clocks, and the timing models are written from the functional constraints with the clocks propagated through the block's trees. So each clock-to-output, setup and hold arc of a Liberty view includes the insertion delay. The port budgets in Interface (section Ports) count from the mean clock arrival at the block's registers. The constraints set each budget against the clock pin of the register that lies nearest that mean at each corner. The chip should therefore treat each clock pin as a sink with the mean arrival below as its latency, and bring the clock to the pixel engine's and the capture memory's port registers in step with it.

.. table:: Clock arrival at the registers in ns, sign-off run of commit 3f7899b (runs/2026-12-23-release-1.2-signoff.rst)

   ============  ======  ==============  ============  =============  ===============
   Clock         Corner  Clock report,   Clock report  Sign-off mean  Port registers,
                         range           mean                         largest offset
   ============  ======  ==============  ============  =============  ===============
   ``clk_core``  slow    3.273 to 3.904  3.508         3.437          0.198
   ``clk_core``  typ     not reported    not reported  2.126          0.118
   ``clk_core``  fast    1.407 to 1.699  1.495         1.409          0.068
   ``clk_acq``   slow    1.104 to 1.294  1.270         1.248          0.146
   ``clk_acq``   typ     not reported    not reported  0.772          0.090
   ``clk_acq``   fast    0.472 to 0.551  0.539         0.510          0.058
   ============  ======  ==============  ============  =============  ===============

``scripts/clock_report.tcl`` reports the slow and fast corners only, with the latest (late-derated) arrival on the kit's nominal parasitics, over 8,394 ``clk_core`` and 1,194 ``clk_acq`` registers. Sign-off's mean is the midpoint of early and late arrival on each corner's parasitics, and it is the mean that the port budgets count from. Both leave clock gates and macros out. The last column is sign-off's largest distance of a port register (153 on ``clk_core``, 54 on ``clk_acq``) from that mean.

Resets
------

``rst_core_n`` and ``rst_acq_n`` are active low and asynchronous. Each pin enters a synchronizer in its domain and is bounded inside the block, so the chip times neither against a clock. The store keeps its contents through either reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - At the ports while asserted
     - After release
   * - ``rst_core_n``
     - ``pixN_req_ready``, ``pixN_rsp_valid`` and ``pix_buf_ready`` are low, and both store buffers become free. The link runs on, and its input FIFO keeps the words sent under earlier credits. It returns only the credits owed for words that the core took before the reset, in the first ``clk_acq`` cycles after the pin falls.
     - ``pixN_req_ready`` rises at edge 3, counting the first ``clk_core`` edge that samples the pin high as edge 0. The control registers are at their reset values and ``chirp_valid`` is clear. The parser starts at the next marked word and the framer at pair 0.
   * - ``rst_acq_n``
     - ``cap_credit`` and ``sts_valid`` are low. Both FIFOs, the credit return and the status sender are reset. A packet cut by the reset is aborted and the transmit in progress is discarded. The pixel lanes keep working.
     - The link's local reset is released at edge 2, counting the first ``clk_acq`` edge that samples the pin high as edge 0, and the first of 32 consecutive ``cap_credit`` pulses is set four edges later, at edge 6. The capture memory first samples it at edge 7.

The chip resets the block as follows:

1. Both clocks run while either reset pin is low. ``rst_acq_n`` also resets the core side of the link through a copy synchronized to ``clk_core``, so it needs ``clk_core`` too.
2. Each pin stays low for at least four cycles of its clock.
3. The capture memory resets its credit count with the same ``rst_acq_n``, and sends its first word only on the first ``cap_credit``. One that leaves reset a cycle after the block still sees all 32 credits.
4. The pixel engine drops its outstanding requests, as well as the buffers it holds, when ``rst_core_n`` is asserted.
5. After ``rst_core_n`` the chirp is loaded again before the first sample packet, since a sample packet that arrives while ``chirp_valid`` is clear is skipped whole.

Scan
----

Scan is full, in eight chains stitched in placement order. Seven are on ``clk_core`` and one on ``clk_acq``, so no chain crosses a domain. All chains start and end at the west edge, and each ``scan_out`` is driven by a buffer beside the chain's last flip-flop. In ``shift`` mode the tester holds ``scan_en`` and ``test_mode`` at 1 and drives both clocks at 25 MHz. ``scan_en`` is also the test enable of every clock gate, and ``test_mode`` takes each local reset straight from its pin, so the tester holds both reset pins high while it shifts. In functional mode the chip holds ``scan_en`` and ``test_mode`` at 0. Sign-off times the modes ``func`` and ``shift``. A capture cycle, with ``test_mode`` at 1 and ``scan_en`` at 0, is not timed as a separate mode.

.. table:: Scan chains, sign-off run of commit 3f7899b (runs/2026-12-23-release-1.2-signoff.rst)

   =====  ===============  ================  ============  ==========
   Chain  Input            Output            Clock         Flip-flops
   =====  ===============  ================  ============  ==========
   0      ``scan_in[0]``   ``scan_out[0]``   ``clk_core``  1,199
   1      ``scan_in[1]``   ``scan_out[1]``   ``clk_core``  1,199
   2      ``scan_in[2]``   ``scan_out[2]``   ``clk_core``  1,199
   3      ``scan_in[3]``   ``scan_out[3]``   ``clk_core``  1,200
   4      ``scan_in[4]``   ``scan_out[4]``   ``clk_core``  1,199
   5      ``scan_in[5]``   ``scan_out[5]``   ``clk_core``  1,199
   6      ``scan_in[6]``   ``scan_out[6]``   ``clk_core``  1,199
   7      ``scan_in[7]``   ``scan_out[7]``   ``clk_acq``   1,194
   =====  ===============  ================  ============  ==========

The chain order is handed over with the views as ``pulse_compressor_scan_chains.txt``. The chains hold 9,588 flip-flops, 14 more than release 1.0's, so a shift program of 1.0 or 1.1 does not fit. The project's shift simulation (``scripts/scan_shift_sim.sh``) passes through all eight chains on the final database of that run.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The macros' array supply ``VDDARRAY!`` is joined to ``VDD`` inside the block, so the chip brings no separate array supply. The block has no ring. Its supply pins are TopMetal1 straps that run north to south over the whole height, macros included, alternating ``VSS`` and ``VDD`` every 37.8 um. Inside, they reach the Metal1 rails of the rows, and over each macro they reach Metal5 straps that feed its pins.

.. table:: TopMetal1 supply straps, from the LEF of the sign-off run of commit 3f7899b (runs/2026-12-23-release-1.2-signoff.rst)

   =======  ======  =============================  =====  ==================
   Net      Straps  Centres, x (um)                Width  Extent, y (um)
   =======  ======  =============================  =====  ==================
   ``VSS``  57      23.68 to 4257.28, pitch 75.6   2.2    0 to 1088.64
   ``VDD``  56      61.48 to 4219.48, pitch 75.6   2.2    0 to 1088.64
   ``VDD``  1       1900.76                        2.2    11.12 to 91.35
   =======  ======  =============================  =====  ==================

The chip's grid meets the straps from TopMetal2, which the block leaves empty. Sign-off's IR analysis assumes east-west TopMetal2 straps in ``VDD`` and ``VSS`` pairs at a pitch of 150 um, at the heights below, and feeds the block's grid at each crossing with a strap of the same net (``make power-sources`` writes these feed points from the power grid). A chip grid at other heights or at a wider pitch changes the block's drop, which must then be analysed again.

.. table:: TopMetal2 crossings and static IR drop, sign-off run of commit 3f7899b (runs/2026-12-23-release-1.2-signoff.rst)

   =======  ======================================  ===========  =================  ======================
   Net      TopMetal2 strap centres, y (um)         Feed points  Block's drop       Left of the 3%
   =======  ======================================  ===========  =================  ======================
   ``VDD``  70, 220, 370, 520, 670, 820, 970        393          1.04 mV (0.087%)   2.913% (34.96 mV)
   ``VSS``  80, 230, 380, 530, 680, 830, 980        399          1.14 mV (0.095%)   2.905% (34.86 mV)
   =======  ======================================  ===========  =================  ======================

The drop is static, at 1.2 V with ideal supplies at the feed points and the power of the workload bench at typical, 132.8 mW. The last column is what remains of the specification's 3% a rail for the chip's grid up to the crossings.

Layers and keep-outs
--------------------

The block uses Metal1 to TopMetal1. Signals are routed on Metal2 to TopMetal1, and Metal1 carries only the cells and the row rails. Nothing of the block is on TopMetal2, and the abstract has no obstruction on it, so the chip's TopMetal2 may cross the whole outline. The abstract obstructs Metal1 to TopMetal1 over the whole outline, and the views check holds it to that.

What the block's sign-off leaves to the chip
--------------------------------------------

.. table:: Checks at the block, sign-off run of commit 3f7899b (runs/2026-12-23-release-1.2-signoff.rst)

   ===========================  ==============================================  ==============================
   Check                        At the block                                    Left to the chip
   ===========================  ==============================================  ==============================
   DRC, main, front-end and     590 rules, no marker                            the chip's run, at the block's
   well tables                                                                  edges and over it
   DRC, the kit's extra tables  not run (``decks.extra_rules = false``, which   the chip's DRC, where it runs
                                sign-off allows for a design of over            them
                                10,000 cells)
   Density and fill             not checked, and the GDS has no metal fill      fill and density over the
                                                                                outline
   SRAM macros                  black boxes in DRC and LVS: their pins and the  the kit's layouts
                                spacing to their metal are checked, not their
                                insides
   LVS                          248,476 instances, 71,371 nets and 217 ports    the chip's run
                                compared, SRAMs as black boxes
   Static IR drop               as in the table above                           the grid up to the crossings
   Current density in the grid  not judged                                      the chip's analysis
   Antenna                      no net of the block over the limit              the chip's wires onto the pins
   ===========================  ==============================================  ==============================

Hand-off views
--------------

``make gds`` streams the final database to GDS with the kit's cell and SRAM layouts. ``make views`` then runs ``flow/views.tcl`` in sessions of their own: one for each of the slow, typical and fast corners, one for each mode's constraints, and a last one for the abstract, netlist, pin order and memory list. Each corner's session reads only that corner's cell and macro libraries and extracts that corner's parasitics with the kit's nominal rules, with capacitance taken 12% higher at the slow corner and 12% lower at the fast one. The mode sessions read all three corners' parasitics and write the constraints with the port budgets resolved to numbers.

Each timing model is written from the functional constraints with propagated clocks. Its setup and hold values are the derated margins of the block's own timing on the view parasitics, its clock-to-output tables are nominal for the chip's derates to scale, and every arc starts at the pin, without the input driving cells of the constraints, so the chip's drivers are counted once. ``make check-views`` (run by ``make signoff``) compares each model's port slacks with the block's own timing of the same ports on the netlist and SPEF, setup at slow and typical and hold at typical and fast, and allows 10 ps. It also holds the abstract to the outline, the pin order and the layers, and the memory list to the netlist.

.. table:: Views in ``views/``

   ==================  ==========================================  ================================
   View                File                                        Corner
   ==================  ==========================================  ================================
   Layout              ``pulse_compressor.gds``                    none
   Abstract            ``pulse_compressor.lef``                    none
   Netlist             ``pulse_compressor.v``, without fill cells  none
   Timing model        ``pulse_compressor_slow_1p08V_125C.lib``    slow, 1.08 V, 125 C
   Timing model        ``pulse_compressor_typ_1p20V_25C.lib``      typical, 1.20 V, 25 C
   Timing model        ``pulse_compressor_fast_1p32V_m40C.lib``    fast, 1.32 V, -40 C
   Parasitics          ``pulse_compressor_slow_1p08V_125C.spef``   slow, capacitance x 1.12
   Parasitics          ``pulse_compressor_typ_1p20V_25C.spef``     typical, nominal
   Parasitics          ``pulse_compressor_fast_1p32V_m40C.spef``   fast, capacitance x 0.88
   Constraints         ``pulse_compressor_func.sdc``               none, mode ``func``
   Constraints         ``pulse_compressor_shift.sdc``              none, mode ``shift``
   Pin order           ``pulse_compressor_pins.csv``               none
   Memory list         ``memories.txt``                            none
   Scan chain order    ``pulse_compressor_scan_chains.txt``        none
   ==================  ==========================================  ================================

The Liberty views model the ``func`` mode only. The SRAMs' BIST inputs are tied off inside the block and ``A_DLY`` is tied high.

Shift-mode timing
~~~~~~~~~~~~~~~~~

The Liberty views are written with ``scan_en`` and ``test_mode`` held at 0, so none of their arcs describes shifting. The chip times ``shift`` in an analysis of that mode of its own, with the netlist view, each corner's SPEF view and ``views/pulse_compressor_shift.sdc``. That file runs both clocks at 40 ns and holds ``scan_en`` and ``test_mode`` at 1. The resets then reach their registers straight from the pins, so ``rst_core_n`` becomes a ``clk_core`` input with the 10 ns budget, and ``rst_acq_n`` keeps its 5 ns bound. The scan ports carry the same 10 ns input and output budgets as the other ports in this mode. The budgets count from register clock pins inside the block, which only the netlist resolves, so the file can't be applied to a Liberty model. With budgets of a quarter of the period, timing this mode on the netlist costs only run time.

The memory list names every SRAM shape of the installed release with the number of instances that the block uses (four 1024x64, four 64x64 and one 256x32), and lists the withdrawn 2048x64 shape in a row of its own as left out.
