module srf_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        bist_select,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [63:0] link_data,
  output logic        link_header,
  output logic        link_last,
  output logic [5:0]  link_valid,
  input  logic [5:0]  link_ready,
  output logic        part_error,
  output logic        header_error
);

  logic        open;
  logic        port_inside;
  logic        port_inside_next;
  logic        take;
  logic        spare_valid;
  logic [65:0] spare_beat;
  logic        head_valid;
  logic [65:0] head_beat;
  logic        head_free;
  logic        head_user;
  logic        at_start;
  logic        discarding;
  logic [2:0]  route;
  logic [2:0]  route_now;
  logic        discard_now;
  logic [5:0]  route_select;
  logic        pop;

  // port
  assign s_axis_tready = open & ~spare_valid;
  assign take = s_axis_tvalid & s_axis_tready;
  assign port_inside_next = take ? ~s_axis_tlast : port_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      port_inside <= 1'b0;
    end else begin
      open <= enable & ~(bist_select & ~port_inside_next);
      port_inside <= port_inside_next;
    end
  end

  // skid buffer
  assign head_free = ~head_valid | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat <= spare_valid ? spare_beat : {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (!spare_valid) begin
      spare_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // segment routing
  assign head_user = head_beat[65];
  assign link_data = head_beat[63:0];
  assign link_last = head_beat[64];
  assign link_header = at_start;
  assign route_now = at_start ? head_beat[2:0] : route;
  assign discard_now = at_start ? ~head_user | (head_beat[2:1] == 2'b11) : discarding;

  always_comb begin
    for (int part = 0; part < 6; part++) begin
      route_select[part] = route_now == 3'(part);
    end
  end

  assign link_valid = {6{head_valid & ~discard_now}} & route_select;
  assign pop = head_valid & (discard_now | |(link_ready & route_select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_start <= 1'b1;
      discarding <= 1'b0;
      route <= 3'd0;
      part_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      if (pop) begin
        at_start <= link_last;
        discarding <= discard_now;
        route <= route_now;
      end
      part_error <= pop & at_start & head_user & (head_beat[2:1] == 2'b11);
      header_error <= pop & at_start & ~head_user;
    end
  end

endmodule
