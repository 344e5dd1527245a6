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

  // the input pins of the three columns lie about 100, 400 and 750 um from the west strip,
  // so their links take one, two and three relays
  for (genvar part = 0; part < 6; part++) begin : g_link
    localparam int RELAYS = part % 3 + 1;

    logic [RELAYS:0]       valid;
    logic [RELAYS:0]       ready;
    logic [RELAYS:0][65:0] beat;

    assign valid[0] = link_valid[part];
    assign link_ready[part] = ready[0];
    assign beat[0] = {link_header, link_last, link_data};

    for (genvar relay = 0; relay < RELAYS; relay++) begin : g_relay
      srf_relay #(
        .WIDTH (66)
      ) u_relay (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (valid[relay]),
        .in_ready  (ready[relay]),
        .in_data   (beat[relay]),
        .out_valid (valid[relay+1]),
        .out_ready (ready[relay+1]),
        .out_data  (beat[relay+1])
      );
    end

    assign part_valid[part] = valid[RELAYS];
    assign ready[RELAYS] = part_ready[part];
    assign {part_header[part], part_last[part], part_data[part]} = beat[RELAYS];
  end

endmodule
