module srf_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_header,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_header,
  output logic        head_last,
  input  logic        head_pop
);

  // the head register counts as one of the 20 beats
  localparam int Slots = 19;

  logic [65:0] slot [Slots];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic [4:0]  total;
  logic        accept;
  logic        head_free;
  logic        from_slots;
  logic        bypass;
  logic        to_slots;
  logic [4:0]  stored_next;
  logic        head_valid_next;

  assign accept = in_valid && in_ready;
  assign head_free = !head_valid || head_pop;
  assign from_slots = head_free && stored != 5'd0;
  assign bypass = head_free && stored == 5'd0 && accept;
  assign to_slots = accept && !bypass;

  always_comb begin
    stored_next = stored;
    if (to_slots && !from_slots) begin
      stored_next = stored + 5'd1;
    end else if (from_slots && !to_slots) begin
      stored_next = stored - 5'd1;
    end
    head_valid_next = head_free ? (from_slots || bypass) : 1'b1;
  end

  // slots
  always_ff @(posedge clk) begin
    if (to_slots) begin
      slot[write_pointer] <= {in_header, in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      total <= '0;
      head_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (to_slots) begin
        write_pointer <= write_pointer == 5'(Slots - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (from_slots) begin
        read_pointer <= read_pointer == 5'(Slots - 1) ? 5'd0 : read_pointer + 5'd1;
      end
      stored <= stored_next;
      head_valid <= head_valid_next;

      // room for 20 beats, decided ahead of the pop to keep the parser off this path
      if (accept && !head_pop) begin
        total <= total + 5'd1;
        in_ready <= total < 5'd19;
      end else if (!accept && head_pop) begin
        total <= total - 5'd1;
        in_ready <= 1'b1;
      end else begin
        in_ready <= total < 5'd20;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (from_slots) begin
      {head_header, head_last, head_data} <= slot[read_pointer];
    end else if (bypass) begin
      {head_header, head_last, head_data} <= {in_header, in_last, in_data};
    end
  end

endmodule
