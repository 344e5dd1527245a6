module srf_rmw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         acc_valid,
  input  logic [7:0]   acc_addr,
  input  logic [18:0]  add_y,
  input  logic [18:0]  add_r,
  input  logic [18:0]  add_g,
  input  logic [18:0]  add_b,
  input  logic [7:0]   add_wm,
  input  logic [7:0]   add_wc,

  input  logic         seq_valid,
  input  logic         seq_read,
  input  logic [7:0]   seq_addr,
  output logic [127:0] read_word,
  output logic         busy,

  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         request;
  logic         request_read;
  logic [7:0]   request_addr;

  logic         read_valid;
  logic         read_issued;
  logic         read_keep;
  logic [7:0]   read_addr;

  logic         add_valid;
  logic         add_keep;
  logic         add_forward;
  logic [7:0]   add_addr;

  logic         write_valid;
  logic [7:0]   write_addr;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata;

  logic [127:0] operand;
  logic [127:0] sum;
  logic         select_forward;
  logic         select_read;
  logic         read_clock;
  logic         sum_clock;

  // request merge
  assign request      = acc_valid | seq_valid;
  assign request_read = acc_valid | seq_read;
  assign request_addr = acc_valid ? acc_addr : seq_addr;

  // macro port: the write of the sum stage, else the new read
  assign macro_ce   = write_valid | (request & request_read);
  assign macro_we   = write_valid;
  assign macro_addr = write_valid ? write_addr : request_addr;

  srf_sram_256x128 u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (sum),
    .rdata       (macro_rdata),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // operation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_issued <= 1'b0;
      add_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= request;
      read_issued <= request & request_read;
      add_valid   <= read_valid;
      write_valid <= add_valid;
    end
  end

  // The operation in the write stage during the cycle after a read is
  // written only at the next edge, so the word just read lacks its sum.
  always_ff @(posedge clk) begin
    read_keep   <= acc_valid;
    read_addr   <= request_addr;
    add_keep    <= read_keep;
    add_forward <= write_valid && write_addr == read_addr;
    add_addr    <= read_addr;
    write_addr  <= add_addr;
  end

  srf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= macro_rdata;
  end

  // forward mux and field adders
  // Readout and clearing select neither operand, and the lanes then add
  // zero, so their write clears the word.
  assign select_forward = add_keep & add_forward;
  assign select_read    = add_keep & ~add_forward;

  assign operand = ({128{select_forward}} & sum) | ({128{select_read}} & read_word);

  srf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum[127:104] <= operand[127:104] + 24'(add_y);
    sum[103:80]  <= operand[103:80] + 24'(add_r);
    sum[79:56]   <= operand[79:56] + 24'(add_g);
    sum[55:32]   <= operand[55:32] + 24'(add_b);
    sum[31:16]   <= operand[31:16] + 16'(add_wm);
    sum[15:0]    <= operand[15:0] + 16'(add_wc);
  end

  assign busy = read_valid | add_valid | write_valid;

  // checks
  // The checks wait for a known release of the reset stage, because it is
  // unknown in the first cycles after power-up.
  property read_write_apart;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(write_valid && request && request_read);
  endproperty

  assert property (read_write_apart);

  property forward_exact;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (add_valid && add_keep) |->
        (select_forward == ($past(macro_ce && macro_we) && $past(macro_addr) == $past(macro_addr, 2)));
  endproperty

  assert property (forward_exact);

endmodule
