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

  logic        reset_n;
  logic        take;
  logic        port_inside;
  logic        port_inside_next;
  logic [65:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        head_valid;
  logic [65:0] head_beat;
  logic        head_user;
  logic        at_start;
  logic        discarding;
  logic [2:0]  route;
  logic [2:0]  route_now;
  logic        discard_now;
  logic [5:0]  route_select;
  logic        pop;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port
  // ready is a register that counts on a beat in every cycle, so it never waits for tvalid
  assign take = s_axis_tvalid & s_axis_tready;
  assign port_inside_next = take ? ~s_axis_tlast : port_inside;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      port_inside <= 1'b0;
    end else begin
      s_axis_tready <= enable & ~(bist_select & ~port_inside_next) & (count == 2'd0 || (count == 2'd1 && pop));
      port_inside <= port_inside_next;
    end
  end

  // beat buffer
  // the free entry is written in every ready cycle and kept only when the beat is taken
  always_ff @(posedge clk) begin
    if (s_axis_tready && !write_pointer) begin
      entry[0] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (s_axis_tready && write_pointer) begin
      entry[1] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(take) - 2'(pop);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_beat = entry[read_pointer];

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
    if (!reset_n) begin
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
