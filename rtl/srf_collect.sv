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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [5:0]        grant_stage1;
  logic [5:0]        grant_stage2;
  logic [5:0]        closed;
  logic [5:0]        waiting_stage1;
  logic [5:0]        waiting_stage2;
  logic [5:0]        beat_stage1_valid;
  logic [5:0]        beat_stage1_last;
  logic [5:0][255:0] beat_stage1_data;
  logic [5:0]        beat_stage2_valid;
  logic [5:0]        beat_stage2_last;
  logic [5:0][255:0] beat_stage2_data;
  logic [3:0]        echo;
  logic [COUNT_BITS-1:0] in_flight;
  logic              active;
  logic              rest;
  logic [2:0]        current;
  logic [2:0]        last_served;
  logic [2:0]        choice;
  logic              issue;
  logic              arrived;
  logic              wasted;
  logic              patch_end;
  logic [255:0]      arrived_data;

  // links
  // a partition end stops taking grants after its last beat, so a patch never runs into the next one
  assign part_ready = grant_stage2 & ~closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_stage1 <= '0;
      grant_stage2 <= '0;
      closed <= '0;
      waiting_stage1 <= '0;
      waiting_stage2 <= '0;
      beat_stage1_valid <= '0;
      beat_stage2_valid <= '0;
    end else begin
      for (int part = 0; part < 6; part++) begin
        grant_stage1[part] <= issue && current == 3'(part);
      end
      grant_stage2 <= grant_stage1;
      closed <= grant_stage2 & (closed | (part_valid & part_ready & part_last));
      waiting_stage1 <= part_valid;
      waiting_stage2 <= waiting_stage1;
      beat_stage1_valid <= part_valid & part_ready;
      beat_stage2_valid <= beat_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_stage1_last <= part_last;
    beat_stage1_data <= part_data;
    beat_stage2_last <= beat_stage1_last;
    beat_stage2_data <= beat_stage1_data;
  end

  // arrival
  assign arrived = |beat_stage2_valid;
  assign patch_end = |(beat_stage2_valid & beat_stage2_last);

  always_comb begin
    arrived_data = '0;
    for (int part = 0; part < 6; part++) begin
      arrived_data = arrived_data | (beat_stage2_data[part] & {256{beat_stage2_valid[part]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= patch_end;
    beat_part <= current;
    beat_data <= arrived_data;
  end

  // round robin
  always_comb begin
    choice = last_served;
    for (int step = 6; step >= 1; step--) begin
      if (waiting_stage2[(32'(last_served) + step) % 6]) begin
        choice = 3'((32'(last_served) + step) % 6);
      end
    end
  end

  // the rest cycle lets the waiting flags of the served partition catch up before the next choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      if (!rest && |waiting_stage2) begin
        active <= 1'b1;
        current <= choice;
      end
    end
  end

  // credits
  // a grant reserves a place in the output buffer and gives it back when the partition had no beat for it
  assign issue = active & (in_flight < COUNT_BITS'(DEPTH));
  assign wasted = echo[3] & ~arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo <= '0;
      in_flight <= '0;
    end else begin
      echo <= {echo[2:0], issue};
      in_flight <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(wasted) - COUNT_BITS'(beat_done);
    end
  end

endmodule
