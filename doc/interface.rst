Interface
=========

This page gives what is seen at the ports of ``pulse_compressor`` and in its registers, and what happens wherever two requests meet on one address or resource. Packet formats, control registers and status words are in the specification, under Capture link and Status words.

Ports
-----

Every port except the clocks, the resets, the four scan ports and ``sts_ready`` is registered in a port register next to its pin. ``sts_ready`` enables the status FIFO's head register and its fill and pop pointers (28 registers, which sit next to the pins), and that head register is the port register of ``sts_valid`` and ``sts_data``. Port budgets count from the mean clock arrival at those registers. Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 105 MHz
   * - ``clk_acq``
     - in
     - 1
     -
     - Acquisition clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_acq_n``
     - in
     - 1
     - async
     - Link reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Takes every local reset straight from its pin
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - Scan chain inputs, chain 7 on ``clk_acq``
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - Scan chain outputs
   * - ``cap_valid``
     - in
     - 1
     - ``clk_acq``
     - A word is sent in this cycle
   * - ``cap_last``
     - in
     - 1
     - ``clk_acq``
     - Last word of a packet
   * - ``cap_data[31:0]``
     - in
     - 32
     - ``clk_acq``
     - Packet word
   * - ``cap_credit``
     - out
     - 1
     - ``clk_acq``
     - One pulse for each credit returned
   * - ``sts_valid``
     - out
     - 1
     - ``clk_acq``
     - A status word is on ``sts_data``, held until it is taken
   * - ``sts_data[15:0]``
     - out
     - 16
     - ``clk_acq``
     - Status word
   * - ``sts_ready``
     - in
     - 1
     - ``clk_acq``
     - The word on ``sts_data`` is taken in this cycle, not registered at the pin
   * - ``pixN_req_valid``
     - in
     - 1
     - ``clk_core``
     - Read request of lane N (N = 0 to 3)
   * - ``pixN_req_addr[13:0]``
     - in
     - 14
     - ``clk_core``
     - Sample address {buffer, trace[4:0], sample[7:0]}
   * - ``pixN_req_ready``
     - out
     - 1
     - ``clk_core``
     - Lane N accepts a request in this cycle
   * - ``pixN_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - Response of lane N, no back-pressure
   * - ``pixN_rsp_data[15:0]``
     - out
     - 16
     - ``clk_core``
     - Sample read
   * - ``pix_buf_ready``
     - out
     - 1
     - ``clk_core``
     - One-cycle strobe, a transmit is in the store
   * - ``pix_buf_sel``
     - out
     - 1
     - ``clk_core``
     - Buffer of that transmit, valid with the strobe
   * - ``pix_buf_tx[4:0]``
     - out
     - 5
     - ``clk_core``
     - Transmit element of that transmit, valid with the strobe
   * - ``pix_buf_release``
     - in
     - 1
     - ``clk_core``
     - One-cycle strobe, frees the older buffer that the reader holds

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input max
     - Output max
     - Min
   * - ``pix*``
     - func
     - 4.3 ns
     - 3.8 ns
     - 0.0 ns
   * - ``cap*``, ``sts*``, ``scan*``
     - func
     - 4.0 ns
     - 4.0 ns
     - 0.0 ns
   * - every port
     - shift
     - 10.0 ns
     - 10.0 ns
     - 0.0 ns

Handshakes
----------

Capture link
  A word moves in every ``clk_acq`` cycle in which ``cap_valid`` is high. The sender holds a credit for each word it sends. The block returns 32 credits as 32 consecutive ``cap_credit`` pulses, and then one pulse for each word that the core takes from the FIFO. Counting the first ``clk_acq`` edge that samples ``rst_acq_n`` high as edge 0, the link's local reset is released at edge 2 and the first pulse is set at edge 6, four edges after release. The capture memory first samples it at edge 7.

Status stream
  A status word moves at a ``clk_acq`` edge at which ``sts_valid`` and ``sts_ready`` are both high. ``sts_valid`` stays high with the same word on ``sts_data`` until that edge, and the sink may wait for ``sts_valid`` before it raises ``sts_ready``. A word can move in every ``clk_acq`` cycle.

Pixel lanes
  A request moves at a ``clk_core`` edge at which ``pixN_req_valid`` and ``pixN_req_ready`` are both high. The pixel engine holds valid and address until then. The response of a request accepted at edge 0 is sampled at edge 7 at the earliest, with ``pixN_rsp_valid`` high for one cycle. Responses of a lane keep the order of its requests and cannot be held back.

Buffer handover
  ``pix_buf_ready`` is set at the edge after the transmit's last write is granted and is high for one cycle, with ``pix_buf_sel`` and ``pix_buf_tx`` valid in that cycle. A one-cycle ``pix_buf_release`` frees the older buffer that the reader holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more lanes want one bank in the same cycle
     - One lane is granted, in round-robin order starting after the lane last granted at that bank. Each lost grant delays that lane's whole queue by one cycle. Other banks are not affected.
   * - A lane and the write packer want one bank
     - The write is granted and the lane waits a cycle. A write never waits for a lane.
   * - A lane reads the word that the packer writes in the same cycle
     - The write wins the grant, and the read, granted later, returns the new word. In general a read returns the word as it stands at the read's grant.
   * - A release while the lanes hold queued requests
     - The release waits until every request accepted before it, or at the same edge, has been granted. The buffer becomes free at the edge after the last of those grants, and the write packer can take it one cycle later. A request accepted after the release edge is not protected and may return the next transmit's data.
   * - A second release while one waits
     - Both wait for the requests accepted up to the second release, and take effect together.
   * - A release while the reader holds no buffer
     - Ignored. The reader must not send one, because it can cross a ready strobe and free the new buffer.
   * - A release at the edge of a ready strobe
     - The release frees the older buffer that the reader held before that edge, and the strobe's buffer stays held.
   * - A configuration packet while valid frames are in the chain
     - It waits at the FIFO head, and the framer starts invalid flush frames at frame boundaries until the last valid frame has been written, and at the next frame boundary the register is written or the chirp loaded. The words after the packet follow it.
   * - A sample packet while ``chirp_valid`` is clear
     - The packet is skipped, with a status word of type 0x5. Its length is still checked, as given in the specification under Capture link, Packets.
   * - Status events in the same cycle
     - They are queued in the order handover, discard, parser events. So inside a transmit a malformed packet gives its type 0x2 word before its type 0x3 word.
   * - A register write right after the last pair of a transmit
     - The write is applied at the first frame boundary after that pair's last word is written, and the transmit's type 0x1 word follows two edges after its last write is granted. The order of the type 0x6 word against that type 0x1 word is free.
   * - A capture word in the first cycle after ``rst_core_n`` rises
     - The word enters the FIFO, since the link is not in reset. The parser takes packets from the next marked word, and the framer takes sample packets from pair 0.
   * - A capture word in the first cycle after ``rst_acq_n`` rises
     - Not possible: the sender holds no credit until the first ``cap_credit`` pulse, set at edge 6 as counted above.
   * - A lane request in the first cycles after ``rst_core_n`` rises
     - Counting the first ``clk_core`` edge that samples ``rst_core_n`` high as edge 0, the local reset is released at edge 2 and ``pixN_req_ready`` rises at edge 3. A request held from inside the reset is accepted at edge 4 and answered in seven edges with the data stored before the reset.
   * - A lane request in the first cycle after ``rst_acq_n`` rises
     - Accepted as usual, since the store is not in the link's reset.
   * - ``sts_ready`` high while ``rst_acq_n`` falls
     - Words keep moving until the link's local reset is asserted. The words still in the status FIFO then are lost, with no type 0x8 word.
   * - ``sts_ready`` high in the first cycle after ``rst_acq_n`` rises
     - No word moves. ``sts_valid`` stays low until a word made after the reset reaches the head register.
   * - ``sts_ready`` high while ``rst_core_n`` is low
     - Words already in the status FIFO keep moving, because the FIFO is reset with the link.

Reset behaviour at the ports
----------------------------

While the core's local reset is asserted, ``pixN_req_ready``, ``pixN_rsp_valid`` and ``pix_buf_ready`` are low, and both buffers become free. While the link's reset is asserted, ``cap_credit`` and ``sts_valid`` are low. Each local reset is asserted at the second edge of its own clock after the first edge that samples its pin low, so both clocks must run while a reset pin is low, for at least four cycles. The store keeps its contents through either reset.

Integration notes
-----------------

The capture memory must reset its credit count with ``rst_acq_n`` and must answer a credit with a word within four ``clk_acq`` cycles to keep a pair within 256 core cycles. If it leaves reset one cycle after the block, it still sees all 32 credits, because the first comes four edges after release. The pixel engine drops its outstanding requests, as well as the buffers it holds, when ``rst_core_n`` is asserted. A link reset empties the status FIFO, so an acknowledgement queued just before it can be lost, with no type 0x8 word. After a link reset the host writes again every register whose type 0x6 word it has not received. Chirp reloads cost about 1,030 core cycles and belong between acquisition sequences.
