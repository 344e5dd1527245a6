module srf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;
  logic func_select;

  srf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // the test mode bypass is built of instantiated cells, so that case analysis can name u_select/A
  // and u_mux/B2 and close the direct path from the reset pin outside the scan modes
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (synced_n),
    .A2 (func_select),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
