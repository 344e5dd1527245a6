module srf_collect #(
  parameter int DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0][255:0] part_data,
  input  logic [5:0]        part_last,
  input  logic [5:0]        part_valid,
  output logic [5:0]        part_ready,
  output logic              beat_valid,
  output logic              beat_last,
  output logic [2:0]        beat_part,
  output logic [255:0]      beat_data,
  input  logic              beat_done
);

  // data of the three columns take 3, 2 and 1 stages, for output pins about 650, 330 and 10 um
  // from the east strip: one readout chain runs along the spine with a node at each column, so that
  // the spine carries one link's width and not six. grants are padded to one round trip for all
  // partitions, and the waiting flags to one delay, because the round robin must see patches that
  // end together in one cycle.
  localparam int ROUND_TRIP = 4;
  localparam int WAIT_STAGES = 3;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic int data_stages(input int part);
    return 3 - part % 3;
  endfunction

  logic                  reset_n;
  logic [5:0]            arrived_valid;
  logic [5:0]            arrived_last;
  logic [5:0]            waiting;
  logic [5:0]            grant;
  logic [5:0]            serving;
  logic [2:0][3:0][1:0]  node_select;
  logic [2:0][255:0]     node;
  logic [ROUND_TRIP+1:0] echo;
  logic [COUNT_BITS-1:0] in_flight;
  logic                  active;
  logic                  rest;
  logic                  patch_end;
  logic [2:0]            current;
  logic [2:0]            last_served;
  logic [2:0]            choice;
  logic                  issue;
  logic                  wasted;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // partition links
  for (genvar part = 0; part < 6; part++) begin : g_link
    localparam int DATA_STAGES = data_stages(part);
    localparam int GRANT_STAGES = ROUND_TRIP - DATA_STAGES;

    logic                    link_reset_n;
    logic                    grant_early;
    logic [GRANT_STAGES-1:0] serving_delay;
    logic                    closed;
    logic                    closed_next;
    logic                    ready;
    logic [DATA_STAGES-1:0]  valid_delay;
    logic [WAIT_STAGES-1:0]  waiting_delay;
    logic [DATA_STAGES-1:0]  last_delay;

    always_ff @(posedge clk) begin
      link_reset_n <= rst_n;
    end

    // the grant's last stage is merged into the ready register, which drives the partition pin alone
    if (GRANT_STAGES == 1) begin : g_grant_direct
      assign grant_early = grant[part];
    end else begin : g_grant_delay
      logic [GRANT_STAGES-2:0] grant_delay;

      always_ff @(posedge clk) begin
        if (!link_reset_n) begin
          grant_delay <= '0;
        end else begin
          grant_delay <= (GRANT_STAGES-1)'({grant_delay, grant[part]});
        end
      end

      assign grant_early = grant_delay[GRANT_STAGES-2];
    end

    // a partition end takes no grant after its last beat until the collector has moved on, so that
    // a grant still in flight never takes the first beat of the next patch
    assign closed_next = serving_delay[GRANT_STAGES-1] & (closed | (part_valid[part] & ready & part_last[part]));
    assign part_ready[part] = ready;

    always_ff @(posedge clk) begin
      if (!link_reset_n) begin
        ready <= 1'b0;
        serving_delay <= '0;
        closed <= 1'b0;
        valid_delay <= '0;
        waiting_delay <= '0;
      end else begin
        ready <= grant_early & ~closed_next;
        serving_delay <= GRANT_STAGES'({serving_delay, serving[part]});
        closed <= closed_next;
        valid_delay <= DATA_STAGES'({valid_delay, part_valid[part] & ready});
        waiting_delay <= {waiting_delay[WAIT_STAGES-2:0], part_valid[part]};
      end
    end

    always_ff @(posedge clk) begin
      last_delay <= DATA_STAGES'({last_delay, part_last[part]});
    end

    assign arrived_valid[part] = valid_delay[DATA_STAGES-1];
    assign arrived_last[part] = last_delay[DATA_STAGES-1];
    assign waiting[part] = waiting_delay[WAIT_STAGES-1];
  end

  // readout chain
  // the node of column c takes the beat of partition c or c+3 while that partition is served, and
  // else the node to its west. current changes only after the last beat of a patch has reached
  // beat_data, and a newly served partition's first beat comes a round trip after its grant, so
  // every valid beat passes each node under its own partition's select. each node holds one copy
  // of the select for each quarter of the word, to keep its fan-out local.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 3; column++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        node_select[column][quarter] <= {current == 3'(column + 3), current == 3'(column)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      node[0][64*quarter +: 64] <= node_select[0][quarter][0] ? part_data[0][64*quarter +: 64]
                                                              : part_data[3][64*quarter +: 64];
      for (int column = 1; column < 3; column++) begin
        node[column][64*quarter +: 64] <= node_select[column][quarter][0] ? part_data[column][64*quarter +: 64]
                                        : node_select[column][quarter][1] ? part_data[column+3][64*quarter +: 64]
                                        : node[column-1][64*quarter +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= |(arrived_valid & arrived_last);
    beat_part <= current;
    beat_data <= node[2];
  end

  assign patch_end = beat_valid & beat_last;

  // round robin
  always_comb begin
    choice = last_served;
    for (int step = 6; step >= 1; step--) begin
      if (waiting[(32'(last_served) + step) % 6]) begin
        choice = 3'((32'(last_served) + step) % 6);
      end
    end
  end

  // the rest cycle lets the waiting flags of the served partition catch up before the next choice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      rest <= 1'b0;
      current <= 3'd0;
      last_served <= 3'd5;
    end else if (active) begin
      if (patch_end) begin
        active <= 1'b0;
        rest <= 1'b1;
        last_served <= current;
      end
    end else begin
      rest <= 1'b0;
      if (!rest && |waiting) begin
        active <= 1'b1;
        current <= choice;
      end
    end
  end

  // credits
  // a grant reserves a place in the output buffer and gives it back when the partition had no beat for it
  assign issue = active & (in_flight < COUNT_BITS'(DEPTH));
  assign wasted = echo[ROUND_TRIP+1] & ~beat_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      serving <= '0;
      echo <= '0;
      in_flight <= '0;
    end else begin
      for (int part = 0; part < 6; part++) begin
        grant[part] <= issue && current == 3'(part);
        serving[part] <= active && current == 3'(part);
      end
      echo <= {echo[ROUND_TRIP:0], issue};
      in_flight <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(wasted) - COUNT_BITS'(beat_done);
    end
  end

endmodule
