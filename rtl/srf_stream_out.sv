module srf_stream_out #(
  parameter int ENTRIES = 25
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [2:0]   in_part,
  input  logic [127:0] in_data,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  output logic         beat_done,
  output logic         patch_done
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [131:0]            entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    load;
  logic                    reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign load = count != '0 && (!m_axis_tvalid || m_axis_tready);

  // buffer
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= {in_last, in_part, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(load);
    end
  end

  // the collector grants only what the buffer can hold
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid && !load && count == COUNT_BITS'(ENTRIES)));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 3'd0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      {m_axis_tlast, m_axis_tuser} <= entry[read_pointer][131:128];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= entry[read_pointer][127:0];
    end
  end

  // a place is given back to the collector as soon as its beat moves to the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_done <= 1'b0;
      patch_done <= 1'b0;
    end else begin
      beat_done <= load;
      patch_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
