module srf_sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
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

  logic         mode_q;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         wbit_q;
  logic         check_q;
  logic         expect_q;
  logic         clear_q;
  logic         compare;
  logic         compare_expect;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  // bist bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q  <= 1'b0;
      ce_q    <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mode_q  <= bist_mode;
      ce_q    <= bist_ce;
      check_q <= bist_check;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    we_q     <= bist_we;
    addr_q   <= bist_addr;
    wbit_q   <= bist_wbit;
    expect_q <= bist_expect;
  end

  assign macro_ce    = mode_q ? ce_q : ce;
  assign macro_we    = mode_q ? we_q : we;
  assign macro_addr  = mode_q ? addr_q : addr;
  assign macro_wdata = mode_q ? {64{wbit_q}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // read compare, one cycle behind the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= expect_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare && (compare_expect ? !(&rdata) : |rdata)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
