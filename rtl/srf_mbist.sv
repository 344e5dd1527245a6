module srf_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       done,
  output logic       fail,

  output logic       bist_mode,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic       bist_fail
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam int DRAIN = 6;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAINING
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic [2:0] drain;
  logic       element_read;
  logic       read_value;
  logic       last_op;
  logic       last_address;
  logic       op_read;
  logic       op_value;

  // the first and last element have one operation, the others read then write
  assign element_read = element != 3'd0;
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign last_address = count == 8'd255;
  assign last_op      = element == 3'd0 || element == 3'd5 || second;
  assign op_read      = element_read && !second;
  assign op_value     = op_read ? read_value : (element == 3'd1 || element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      count       <= '0;
      second      <= 1'b0;
      drain       <= '0;
      done        <= 1'b0;
      fail        <= 1'b0;
      bist_mode   <= 1'b0;
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= '0;
      bist_wbit   <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      done       <= 1'b0;
      bist_clear <= 1'b0;
      bist_ce    <= 1'b0;
      bist_check <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= MARCH;
            element    <= '0;
            count      <= '0;
            second     <= 1'b0;
            bist_mode  <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        MARCH: begin
          bist_ce     <= 1'b1;
          bist_we     <= !op_read;
          bist_addr   <= (element == 3'd3 || element == 3'd4) ? ~count : count;
          bist_wbit   <= op_value;
          bist_check  <= op_read;
          bist_expect <= op_value;
          second      <= element_read && element != 3'd5 && !second;
          if (last_op) begin
            count <= count + 8'd1;
            if (last_address) begin
              if (element == 3'd5) begin
                state <= DRAINING;
                drain <= 3'(DRAIN);
              end
              element <= element + 3'd1;
            end
          end
        end

        default: begin
          drain <= drain - 3'd1;
          if (drain == 3'd0) begin
            state     <= IDLE;
            bist_mode <= 1'b0;
            done      <= 1'b1;
            fail      <= bist_fail;
          end
        end
      endcase
    end
  end

endmodule
