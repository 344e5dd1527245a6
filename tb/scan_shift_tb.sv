module scan_shifter #(
  parameter int CHAINS = 6
) (
  output logic clock,
  input  logic ready,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS = 4;
  localparam int MARGIN = 300;
  localparam int MATCHED = 64;
  // The inputs come from 16-bit LFSRs, whose longest run of equal bits is 16. Over more samples
  // than that no two places in a chain see equal or complementary bits, so a misplaced flop fails.
  localparam int SAMPLES = 24;

  typedef struct {
    int position;
    bit latch;
    bit inversion;
    string name;
  } element_t;

  scan_chain_probe probe ();

  // shift clock, 50 MHz
  initial begin
    clock = 0;
    scan_en = 0;
    scan_in = '0;
    #(10ns);
    forever begin
      clock = 1;
      #(10ns);
      clock = 0;
      #(10ns);
    end
  end

  // the flow cuts the scan flops of a level, in placement order, into chains of equal count
  function automatic int expected_length(int chain, int part_flops, int top_flops);
    int flops;
    int count;
    int index;
    if (chain < 6 * PART_CHAINS) begin
      flops = part_flops;
      count = PART_CHAINS;
      index = chain % PART_CHAINS;
    end else begin
      flops = top_flops;
      count = TOP_CHAINS;
      index = chain - 6 * PART_CHAINS;
    end
    return (index + 1) * flops / count - index * flops / count;
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  // chain order from the hand-off file
  element_t elements [CHAINS][$];
  int listed_length [CHAINS];
  bit listed_inversion [CHAINS];
  int wrong_bits [CHAINS];
  string first_wrong [CHAINS];

  task automatic read_chains(string path);
    int stream;
    int chain;
    string line;
    stream = $fopen(path, "r");
    if (stream == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    chain = -1;
    while ($fgets(line, stream) > 0) begin
      int index;
      int length;
      int latches;
      int inversion;
      string port_in;
      string port_out;
      string kind;
      element_t element;
      if (line == "\n" || line[0] == "#")
        continue;
      if ($sscanf(line, "chain %d %s %s length %d latches %d inversion %d",
                  index, port_in, port_out, length, latches, inversion) == 6) begin
        if (index != chain + 1 || index >= CHAINS)
          $fatal(1, "SCAN FAIL: %s lists chain %0d after chain %0d, %0d chains expected", path, index, chain, CHAINS);
        chain = index;
        listed_length[chain] = length;
        listed_inversion[chain] = inversion;
      end else if (chain >= 0 && $sscanf(line, " %d %s %d %s", element.position, kind, inversion, element.name) == 4
                   && (kind == "flop" || kind == "latch")) begin
        element.latch = kind == "latch";
        element.inversion = inversion;
        elements[chain].push_back(element);
      end else begin
        $fatal(1, "SCAN FAIL: unparsed line in %s: %s", path, line);
      end
    end
    $fclose(stream);
    if (chain != CHAINS - 1)
      $fatal(1, "SCAN FAIL: %s lists %0d chains, %0d expected", path, chain + 1, CHAINS);
    if (probe.CHAINS != CHAINS)
      $fatal(1, "SCAN FAIL: the probe has %0d chains, %0d expected", probe.CHAINS, CHAINS);
  endtask

  // every flop and latch against the bit shifted in as many cycles ago as there are flops ahead of it
  task automatic check_elements(int cycle);
    probe.sample();
    for (int c = 0; c < CHAINS; c++)
      foreach (elements[c][e]) begin
        logic expected;
        expected = driven[cycle - 1 - elements[c][e].position][c] ^ elements[c][e].inversion;
        if (probe.held[c][e] !== expected) begin
          if (wrong_bits[c] == 0)
            first_wrong[c] = $sformatf("%s %s holds %b at cycle %0d, %b expected",
                                       elements[c][e].latch ? "latch" : "flop", elements[c][e].name,
                                       probe.held[c][e], cycle, expected);
          wrong_bits[c]++;
        end
      end
  endtask

  initial begin
    int part_flops;
    int top_flops;
    int expected [CHAINS];
    int longest;
    int cycles;
    int failures;
    string chain_file;
    logic [15:0] state [CHAINS];

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCAN FAIL: no +chains");
    read_chains(chain_file);
    if (!$value$plusargs("part_flops=%d", part_flops))
      $fatal(1, "SCAN FAIL: no +part_flops");
    top_flops = 0;
    if (CHAINS > PART_CHAINS && !$value$plusargs("top_flops=%d", top_flops))
      $fatal(1, "SCAN FAIL: no +top_flops");
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = expected_length(c, part_flops, top_flops);
      if (expected[c] > longest)
        longest = expected[c];
      state[c] = 16'h1 + 16'(c * 2477);
    end
    cycles = longest + MARGIN;

    // inputs change on the falling edge, outputs are read 1 ns ahead of the rising edge
    wait (ready === 1'b1);
    @(negedge clock);
    scan_en = 1;
    for (int k = 0; k < cycles; k++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_step(state[c]);
        bits[c] = state[c][0];
      end
      scan_in = bits;
      driven.push_back(bits);
      #(9ns);
      seen.push_back(scan_out);
      if (k >= cycles - SAMPLES)
        check_elements(k);
      @(negedge clock);
    end

    // the shortest delay at which every later output follows the input, with one polarity,
    // against the flop count of the netlist and the length and inversion of the chain file
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverting;
      string verdict;
      length = -1;
      for (int d = 1; d + MATCHED <= cycles && length < 0; d++) begin
        bit match;
        logic polarity;
        polarity = seen[d][c] ^ driven[0][c];
        match = polarity !== 1'bx;
        for (int k = d; k < cycles && match; k++)
          if ((seen[k][c] ^ polarity) !== driven[k - d][c])
            match = 0;
        if (match) begin
          length = d;
          inverting = polarity;
        end
      end
      if (length < 0)
        verdict = $sformatf("FAIL, no delay up to %0d cycles carries the pattern (last output %b)",
                            cycles - MATCHED, seen[cycles - 1][c]);
      else if (length != expected[c] || length != listed_length[c])
        verdict = $sformatf("FAIL, %0d flops in the netlist and %0d in the chain file", expected[c], listed_length[c]);
      else if (inverting != listed_inversion[c])
        verdict = $sformatf("FAIL, the chain file gives it as %s", listed_inversion[c] ? "inverting" : "not inverting");
      else if (wrong_bits[c] > 0)
        verdict = $sformatf("FAIL, %0d wrong bits in the file's order, first: %s", wrong_bits[c], first_wrong[c]);
      else
        verdict = $sformatf("PASS, %0d elements in the file's order", elements[c].size());
      if (length < 0)
        $display("chain %2d: %s", c, verdict);
      else
        $display("chain %2d: %4d flops, %s, %s", c, length, inverting ? "inverting" : "not inverting", verdict);
      if (verdict.substr(0, 3) != "PASS")
        failures++;
    end

    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

// partition: test mode and scan enable straight from the bench, core_clk as shift clock
module srf_part_scan_tb;
  logic clock;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;
  logic in_ready;
  logic [255:0] out_data;
  logic out_last;
  logic out_valid;
  logic [2:0] status_phase;
  logic status_sample;
  logic status_error;
  logic bist_done;
  logic bist_fail;

  scan_shifter #(.CHAINS(6)) shifter (
    .clock(clock),
    .ready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  srf_part dut (
    .core_clk(clock),
    .rst_n(1'b0),
    .in_data(64'h0),
    .in_header(1'b0),
    .in_last(1'b0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .status_phase(status_phase),
    .status_sample(status_sample),
    .status_error(status_error),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );
endmodule

// top: test mode from the SCAN instruction, with the functional clocks and resets held
module scad_srf_scan_tb;
  localparam logic [3:0] IR_SCAN = 4'b0010;

  logic tck;
  logic ready = 0;
  logic tms = 1;
  logic tdi = 0;
  logic trst_n = 0;
  logic tdo;
  logic tdo_en;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  scan_shifter #(.CHAINS(40)) shifter (
    .clock(tck),
    .ready(ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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

  // Until the SCAN instruction is updated, test mode is 0 and each partition's AND gate must hold
  // its scan outputs at 0, whatever its lockup latches hold (X, since nothing resets them). The
  // top's functional and BIST constraints take this as a case on the partitions' scan_out pins.
  // +ungate_part=N forces the net at partition N's test mode pin high (with every partition on that
  // net), to show that the check fails.
  bit gated = 1;
  int gated_checks = 0;
  int gated_errors = 0;
  int ungated_part = -1;

  initial begin
    if ($value$plusargs("ungate_part=%d", ungated_part)) begin
      case (ungated_part)
        0: force dut.u_part0.test_mode = 1'b1;
        1: force dut.u_part1.test_mode = 1'b1;
        2: force dut.u_part2.test_mode = 1'b1;
        3: force dut.u_part3.test_mode = 1'b1;
        4: force dut.u_part4.test_mode = 1'b1;
        5: force dut.u_part5.test_mode = 1'b1;
        default: $fatal(1, "SCAN FAIL: no partition %0d", ungated_part);
      endcase
    end
  end

  always @(negedge tck) begin
    if (gated && $realtime > 0) begin
      gated_checks++;
      if (scan_out[35:0] !== 36'h0) begin
        gated_errors++;
        if (gated_errors == 1)
          $error("partition scan outputs %b while test mode is 0", scan_out[35:0]);
      end
    end
  end

  // TAP master as in the functional testbench: tms and tdi change on the falling edge
  task automatic tap_step(bit mode, bit data_in);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
  endtask

  // Test-Logic-Reset, then Shift-IR with SCAN, and back to Run-Test/Idle, where tms low keeps it
  initial begin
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
    // Exit1-IR: the instruction is updated in the next state, so the check ends here
    gated = 0;
    if (gated_checks == 0 || gated_errors > 0) begin
      $display("gated scan outputs: FAIL, %0d of %0d samples not 0", gated_errors, gated_checks);
      $display("SCAN FAIL");
      $finish;
    end
    $display("gated scan outputs: PASS, 0 in %0d samples while test mode is 0", gated_checks);
    tap_step(1, 0);
    tap_step(0, 0);
    ready = 1;
  end
endmodule
