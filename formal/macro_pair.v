// Both copies of one memory macro, for a mutant that changes the macro's own
// pins. The contents are not stored. A read returns any value, the same to
// both copies while their contents agree and they read the same word, and a
// repeated read of the word last read returns the value held, as long as no
// write came between.
module macro_pair #(
  parameter WIDTH = 128
) (
  input              clk,
  input              gold_ce,
  input              gold_we,
  input  [7:0]       gold_addr,
  input  [WIDTH-1:0] gold_wd,
  output [WIDTH-1:0] gold_rd,
  input              gate_ce,
  input              gate_we,
  input  [7:0]       gate_addr,
  input  [WIDTH-1:0] gate_wd,
  output [WIDTH-1:0] gate_rd
);

  (* anyseq *) wire [WIDTH-1:0] gold_fresh;
  (* anyseq *) wire [WIDTH-1:0] gate_fresh;

  reg [WIDTH-1:0] gold_held;
  reg [WIDTH-1:0] gate_held;
  reg             gate_same = 1'b1;
  reg             apart = 1'b0;
  reg             gold_clean = 1'b0;
  reg             gate_clean = 1'b0;
  reg [7:0]       gold_last;
  reg [7:0]       gate_last;

  wire gold_write = gold_ce && gold_we;
  wire gate_write = gate_ce && gate_we;
  wire shared_read = !apart && gold_ce && gate_addr == gold_addr;
  wire gold_repeat = !apart && !gold_ce && gold_clean && gate_addr == gold_last;
  wire gate_repeat = !apart && gate_clean && gate_addr == gate_last;

  assign gold_rd = gold_held;
  assign gate_rd = gate_same ? gold_held : gate_held;

  always @(posedge clk) begin
    if (gold_ce) begin
      gold_held  <= gold_fresh;
      gold_last  <= gold_addr;
      gold_clean <= !gold_we;
    end

    // contents
    if (gold_write != gate_write || (gold_write && (gold_addr != gate_addr || gold_wd != gate_wd))) begin
      apart <= 1'b1;
    end

    if (gate_ce) begin
      gate_last  <= gate_addr;
      gate_clean <= !gate_we;
      if (shared_read || gold_repeat) begin
        gate_same <= 1'b1;
      end else if (gate_repeat) begin
        gate_same <= gate_same && !gold_ce;
        gate_held <= gate_rd;
      end else begin
        gate_same <= 1'b0;
        gate_held <= gate_fresh;
      end
    end else if (gold_ce) begin
      gate_same <= 1'b0;
      gate_held <= gate_rd;
    end
  end

endmodule
