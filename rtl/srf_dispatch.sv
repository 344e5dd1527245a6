module srf_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      link_data,
  input  logic             link_header,
  input  logic             link_last,
  input  logic [5:0]       link_valid,
  output logic [5:0]       link_ready,
  output logic [5:0][63:0] part_data,
  output logic [5:0]       part_header,
  output logic [5:0]       part_last,
  output logic [5:0]       part_valid,
  input  logic [5:0]       part_ready
);

  for (genvar part = 0; part < 6; part++) begin : g_link
    logic        middle_valid;
    logic        middle_ready;
    logic [65:0] middle_beat;

    srf_relay #(
      .WIDTH (66)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (link_valid[part]),
      .in_ready  (link_ready[part]),
      .in_data   ({link_header, link_last, link_data}),
      .out_valid (middle_valid),
      .out_ready (middle_ready),
      .out_data  (middle_beat)
    );

    srf_relay #(
      .WIDTH (66)
    ) u_far (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (middle_valid),
      .in_ready  (middle_ready),
      .in_data   (middle_beat),
      .out_valid (part_valid[part]),
      .out_ready (part_ready[part]),
      .out_data  ({part_header[part], part_last[part], part_data[part]})
    );
  end

endmodule
