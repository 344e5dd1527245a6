Scad-SRF interface
==================

This is what is seen at the ports and registers of ``scad_srf`` and of the partition ``srf_part``. Formats, rules and timing that lie behind them are given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - core clock, 1.45 GHz
   * - ``core_rst_n``
     - in
     - asynchronous
     - core reset, active low, at least 32 ``core_clk`` cycles
   * - ``hclk``
     - in
     - 
     - AHB-Lite clock, 500 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB-Lite reset, active low, released on an ``hclk`` edge, at least 4 cycles
   * - ``s_axis_tdata[63:0]``
     - in
     - ``core_clk``
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - ``core_clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - ``core_clk``
     - input beat taken when valid and ready are both high
   * - ``s_axis_tlast``
     - in
     - ``core_clk``
     - last beat of a segment
   * - ``s_axis_tuser[0]``
     - in
     - ``core_clk``
     - header beat
   * - ``m_axis_tdata[127:0]``
     - out
     - ``core_clk``
     - two output points
   * - ``m_axis_tvalid``
     - out
     - ``core_clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - output beat taken when valid and ready are both high
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - beat 2,047 of a patch
   * - ``m_axis_tuser[2:0]``
     - out
     - ``core_clk``
     - partition of the patch
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - TAP (IEEE 1149.1 controller, no boundary-scan register); ``trst_n`` is asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck`` falling edge
     - TAP data out and its enable
   * - ``scan_en``
     - in
     - ``tck``
     - scan shift enable
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``tck``
     - scan chains; outputs are 0 outside test mode

The streams follow AXI4-Stream: a beat passes on a rising ``core_clk`` edge with valid and ready high, valid is never withdrawn before its beat passes, and its data is held. Ready may depend on anything. ``s_axis_tready`` and ``m_axis_tvalid`` can stay high for up to five ``core_clk`` edges after ``core_rst_n`` falls (six where the fall meets an edge), through the reset synchronizer and the reset stages, and beats that pass on those edges are lost with the patches in progress. ``s_axis_tready`` is then low during a core reset, until the control word has arrived after either reset, while ``CTRL.ENABLE`` is 0, and from the segment boundary after BIST select rises until BIST select falls. ``m_axis_tvalid`` is then low during a core reset.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``core_clk``
     - in
     - the core root clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset stage
   * - ``in_data[63:0]``, ``in_header``, ``in_last``, ``in_valid``
     - in
     - dispatch link: one segment beat, with the header and last marks
   * - ``in_ready``
     - out
     - the link beat is taken when valid and ready are both high
   * - ``out_data[255:0]``, ``out_last``, ``out_valid``
     - out
     - readout link: two bank words, the even point in bits 127:0
   * - ``out_ready``
     - in
     - the readout beat is taken when valid and ready are both high
   * - ``status_phase[2:0]``
     - out
     - partition phase (specification, partition phases)
   * - ``status_sample``
     - out
     - high for one cycle for each sample issued to the lanes
   * - ``status_error``
     - out
     - high for one cycle for each segment discarded by the order rules
   * - ``test_mode``, ``scan_en``
     - in
     - test controls from the top
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - scan chains; outputs are 0 outside test mode
   * - ``bist_start``
     - in
     - high for one cycle to start a March C- run
   * - ``bist_done``, ``bist_fail``
     - out
     - the run has finished; a mismatch was read. Both hold until the next start or reset.

Registers
---------

The registers sit on AHB-Lite at ``hclk``, at word addresses in ``ahb_haddr[11:0]``. Every transfer completes in its data phase with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. Only word transfers (``ahb_hsize`` = 2) write; other sizes and unmapped addresses read 0 and ignore writes. Bits that the table below does not list read 0 and ignore writes. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x535201LL
     - 31:16 0x5352, 15:8 version 1, 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - read, write
     - 0
     - 0 ``ENABLE``: the input stream is taken only while 1
   * - 0x008
     - ``STATUS``
     - read
     - 0
     - 3p + 2 to 3p: phase of partition p; 24 ``SYNCED``: the core holds the current ``CTRL``
   * - 0x00C
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - 5:0 order error of partition p; 8 partition field 6 or 7; 9 header beat without ``s_axis_tuser[0]``
   * - 0x010
     - ``PATCHES``
     - read
     - 0
     - patches sent on ``m_axis``, counted at each ``m_axis_tlast`` beat, modulo 2^32
   * - 0x014
     - ``SAMPLES``
     - read
     - 0
     - samples issued to the lanes of all partitions, modulo 2^32

``STATUS``, ``PATCHES``, ``SAMPLES`` and the error events come from the core through a handshake, and trail the core by at most 32 ``hclk`` cycles. An error event that coincides with a write of 1 to its ``ERROR`` bit is kept. A ``CTRL`` write reaches the core within 16 ``hclk`` cycles; ``SYNCED`` is 0 from the write until then. ``PATCHES`` and ``SAMPLES`` count in the core and return to 0 with a core reset. An error event that the core has not yet passed to the ``hclk`` side when either reset comes is lost, so events in the last 32 ``hclk`` cycles before either reset may be lost; ``ERROR`` itself is kept through a core reset.

TAP
---

The instruction register is 4 bits and captures 0b0001. Test-Logic-Reset loads IDCODE. ``tdo`` changes on the falling edge of ``tck`` and ``tdo_en`` is high in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - effect
   * - 0b0001
     - IDCODE
     - 32 bits, 0x15352001
     - 
   * - 0b0010
     - SCAN
     - bypass
     - test mode 1 while the instruction is held
   * - 0b0011
     - BIST
     - bypass
     - BIST select 1 while held; its rise starts one run in each partition. Loading BIST while BIST is the current instruction starts no run: load another instruction first.
   * - 0b0100
     - STATUS
     - 12 bits: 5:0 BIST done, 11:6 BIST fail of partitions 0 to 5
     - 
   * - other
     - BYPASS
     - 1 bit
     - 

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two footprint points of different samples on one bank word, in flight together
     - both add; the second takes the first's sum by forwarding, without a stall
   * - a segment for a partition whose ingress is full, or which is waiting or reading out with a full buffer
     - the input stream stalls on that segment; segments for other partitions wait behind it
   * - segments of several partitions
     - taken in stream order, one whole segment at a time
   * - several partitions with a finished patch
     - the collector takes them round-robin, starting after the partition it served last, one whole patch at a time; after a core reset it starts at partition 0
   * - an AHB-Lite access during a core reset
     - completes at once; reads return the last values that reached the ``hclk`` side, and a ``CTRL`` write is sent after the core reset ends
   * - an AHB-Lite write of ``CTRL`` while the previous word is in flight
     - the core receives the newest word; intermediate words may be skipped
   * - a core error event in the cycle of a write of 1 to its ``ERROR`` bit
     - the bit stays set
   * - BIST select while traffic flows
     - input stops at the next segment boundary; a partition starts its run when it is not reading out and is between segments. A partition waiting for the collector or reading out, or whose patch has taken its last segment with samples still in the lanes, finishes that patch and its readout first; only a patch still taking segments is lost
   * - a TAP reset during a BIST run
     - the run completes; only a new BIST instruction starts another
   * - scan shift while the functional clocks run
     - not defined: test mode takes every root to ``tck``
