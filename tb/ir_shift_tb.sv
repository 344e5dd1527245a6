module ir_shift_tb;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam int CHAINS = 40;
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS = 4;

  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic trst_n = 0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  scad_srf dut (
    .core_clk(1'b0),
    .core_rst_n(1'b0),
    .hclk(1'b0),
    .hresetn(1'b0),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 50 MHz test clock, first rising edge at 20 ns
  initial begin
    #(10ns);
    forever begin
      #(10ns) tck = 1;
      #(10ns) tck = 0;
    end
  end

  task automatic tap_step(bit mode, bit data_in);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
  endtask

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // The window starts at a fixed time, which the simulator is also given as the start of its record.
  initial begin
    longint from_ns;
    int window_cycles;
    int part_flops;
    int top_flops;
    int longest;
    int shifted;
    int changes [CHAINS];
    logic [CHAINS-1:0] last_out;
    logic [15:0] state [CHAINS];

    if (!$value$plusargs("ir_from_ns=%d", from_ns))
      $fatal(1, "IR SHIFT FAIL: no +ir_from_ns");
    if (!$value$plusargs("ir_window_cycles=%d", window_cycles))
      $fatal(1, "IR SHIFT FAIL: no +ir_window_cycles");
    if (!$value$plusargs("part_flops=%d", part_flops) || !$value$plusargs("top_flops=%d", top_flops))
      $fatal(1, "IR SHIFT FAIL: no +part_flops or +top_flops");
    longest = (part_flops + PART_CHAINS - 1) / PART_CHAINS;
    if ((top_flops + TOP_CHAINS - 1) / TOP_CHAINS > longest)
      longest = (top_flops + TOP_CHAINS - 1) / TOP_CHAINS;
    for (int c = 0; c < CHAINS; c++)
      state[c] = 16'h1 + 16'(c * 2477);

    // Test-Logic-Reset, SCAN into the instruction register, then Run-Test/Idle
    #(30ns);
    trst_n = 1;
    repeat (5)
      tap_step(1, 0);
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_SCAN[i]);
    tap_step(1, 0);
    tap_step(0, 0);

    // inputs change on the falling edge
    @(negedge tck);
    scan_en = 1;
    shifted = 0;
    changes = '{default: 0};
    last_out = scan_out;
    while ($time < from_ns * 1ns + (window_cycles * 20ns)) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_step(state[c]);
        scan_in[c] = state[c][0];
      end
      if ($time < from_ns * 1ns)
        shifted++;
      else
        for (int c = 0; c < CHAINS; c++)
          changes[c] += (scan_out[c] !== last_out[c]);
      last_out = scan_out;
      @(negedge tck);
    end

    if (shifted < longest) begin
      $display("IR SHIFT FAIL: %0d cycles before the window, the longest chain has %0d flops", shifted, longest);
      $fatal(1);
    end
    // a chain that is not shifting random data in the window shows no steady stream at its end
    for (int c = 0; c < CHAINS; c++)
      if (changes[c] < window_cycles / 4 || $isunknown(scan_out[c])) begin
        $display("IR SHIFT FAIL: scan_out[%0d] changed %0d times in %0d cycles, ends at %b", c, changes[c],
                 window_cycles, scan_out[c]);
        $fatal(1);
      end
    $display("IR SHIFT window %0d cycles from %0d ns, %0d cycles before it, longest chain %0d flops",
             window_cycles, from_ns, shifted, longest);
    $display("IR SHIFT PASS");
    $finish;
  end
endmodule
