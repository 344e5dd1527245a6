module srf_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        claim,
  output logic        space,
  input  logic        push,
  input  logic [98:0] record,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [98:0] smp_record,
  output logic        busy
);

  localparam int Depth = 4;

  logic [98:0] entry [Depth];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  pending;
  logic        pop;

  // a claim reserves an entry for a read that pushes two cycles later
  assign space = {1'b0, count} + {2'b00, pending} < 4'(Depth);
  assign smp_valid = count != 3'd0;
  assign smp_record = entry[head];
  assign pop = smp_valid && smp_ready;
  assign busy = smp_valid || pending != 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
      pending <= pending + {1'b0, claim} - {1'b0, push};
    end
  end

endmodule
