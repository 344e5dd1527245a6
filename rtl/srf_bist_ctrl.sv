module srf_bist_ctrl (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        bist_select,
  input  logic [5:0]  bist_done,
  input  logic [5:0]  bist_fail,
  output logic        select_core,
  output logic [5:0]  bist_start,
  output logic [11:0] bist_status
);

  logic reset_n;
  logic select_seen;
  logic [5:0] done_seen;
  logic [5:0] done_status;
  logic [5:0] fail_status;

  srf_sync #(
    .WIDTH (1)
  ) u_select_sync (
    .clk (core_clk),
    .d   (bist_select),
    .q   (select_core)
  );

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // start on the rising edge
  // select_seen resets to 1 so that a core reset under a held BIST instruction starts no run.
  // each partition takes the start pulse from a register of its own, which stands beside its pin.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      select_seen <= 1'b1;
      bist_start <= '0;
    end else begin
      select_seen <= select_core;
      bist_start <= {6{select_core & ~select_seen}};
    end
  end

  // done rises one cycle after fail and falls with it, so a status read never sees done without its fail
  always_ff @(posedge core_clk) begin
    done_seen <= bist_done;
    done_status <= bist_done & done_seen;
    fail_status <= bist_fail;
  end

  srf_sync #(
    .WIDTH (12)
  ) u_status_sync (
    .clk (tck),
    .d   ({fail_status, done_status}),
    .q   (bist_status)
  );

endmodule
