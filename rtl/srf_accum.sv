module srf_accum #(
  parameter int LANES = srf_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              smp_valid,
  output logic              smp_ready,
  input  logic              smp_color,
  input  logic signed [7:0] smp_bx,
  input  logic signed [7:0] smp_by,
  input  logic [4:0]        smp_fx,
  input  logic [4:0]        smp_fy,
  input  logic [7:0]        smp_k11,
  input  logic signed [7:0] smp_k12,
  input  logic [7:0]        smp_k22,
  input  logic [15:0]       smp_v0,
  input  logic [15:0]       smp_v1,
  input  logic [15:0]       smp_v2,
  output logic              idle,

  input  logic              start_readout,
  output logic [255:0]      out_data,
  output logic              out_last,
  output logic              out_valid,
  input  logic              out_ready,
  output logic              readout_done,

  input  logic              start_clear,
  output logic              clear_done,

  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  localparam int BANKS = srf_pkg::BANKS;
  localparam int STEPS = BANKS / LANES;
  localparam int VALUE_DELAY = 5;
  localparam int VALUE_HOPS = (VALUE_DELAY + STEPS - 1) / STEPS;

  // sample slots
  logic [1:0] phase;
  logic       take;
  logic       reading;
  logic       clearing;
  logic       shared_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 2'(STEPS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign smp_ready = phase == 2'(STEPS - 1) && !reading && !clearing;
  assign take      = smp_valid & smp_ready;

  // record
  logic                     rec_valid;
  logic                     rec_color;
  logic signed [7:0]        rec_bx;
  logic signed [7:0]        rec_by;
  logic [4:0]               rec_fx;
  logic [4:0]               rec_fy;
  logic [7:0]               rec_k11;
  logic signed [7:0]        rec_k12;
  logic [7:0]               rec_k22;
  logic [2:0][15:0]         rec_value;

  // stage a: kernel times fractions
  logic                     a_valid;
  logic [1:0]               a_step;
  logic                     a_color;
  logic signed [7:0]        a_bx;
  logic signed [7:0]        a_by;
  logic [4:0]               a_fx;
  logic [4:0]               a_fy;
  logic [7:0]               a_k11;
  logic signed [7:0]        a_k12;
  logic [7:0]               a_k22;
  logic signed [13:0]       a_k11_fx;
  logic signed [13:0]       a_k12_fy;
  logic signed [13:0]       a_k12_fx;
  logic signed [13:0]       a_k22_fy;

  // stage b: qm = k11 fx + k12 fy, qn = k12 fx + k22 fy
  logic                     b_valid;
  logic [1:0]               b_step;
  logic                     b_color;
  logic signed [7:0]        b_bx;
  logic signed [7:0]        b_by;
  logic [4:0]               b_fx;
  logic [4:0]               b_fy;
  logic [7:0]               b_k11;
  logic signed [7:0]        b_k12;
  logic [7:0]               b_k22;
  logic signed [13:0]       b_qm;
  logic signed [13:0]       b_qn;

  // stage c: q0 = fx qm + fy qn in two parts, and the m terms of r0
  logic                     c_valid;
  logic [1:0]               c_step;
  logic                     c_color;
  logic signed [7:0]        c_bx;
  logic signed [7:0]        c_by;
  logic signed [7:0]        c_k12;
  logic [7:0]               c_k22;
  logic signed [13:0]       c_qn;
  logic [22:0]              c_g1;
  logic [22:0]              c_g2;
  logic [22:0]              c_x_minus;
  logic [22:0]              c_x_plus;
  logic [22:0]              c_x_double;

  // stage d: terms for the lanes, rotated to the bank columns
  logic                     term_valid;
  logic [1:0]               term_step;
  logic                     term_color;
  logic [7:0]               term_k22;
  logic [3:0][16:0]         term_r0;
  logic [3:0][16:0]         term_r1;
  logic [3:0]               term_column_ok;
  logic [3:0][3:0]          term_column;
  logic [3:0]               term_row_ok;
  logic [3:0][3:0]          term_row;
  logic [3:0][2:0]          term_row_n;

  logic                     form_track;
  logic                     weight_track;
  logic                     request_track;
  logic [VALUE_HOPS:0][2:0][15:0] value_hop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid    <= 1'b0;
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      term_valid   <= 1'b0;
      form_track    <= 1'b0;
      weight_track  <= 1'b0;
      request_track <= 1'b0;
    end else begin
      if (phase == 2'(STEPS - 1)) begin
        rec_valid <= take;
      end
      a_valid      <= rec_valid;
      b_valid      <= a_valid;
      c_valid      <= b_valid;
      term_valid   <= c_valid;
      form_track    <= term_valid;
      weight_track  <= form_track;
      request_track <= weight_track;
    end
  end

  srf_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (take | rec_valid | a_valid | b_valid | c_valid | term_valid | form_track | ~rst_n),
    .test_enable (scan_en),
    .gclk        (shared_clock)
  );

  always_ff @(posedge shared_clock) begin
    if (take) begin
      rec_color    <= smp_color;
      rec_bx       <= smp_bx;
      rec_by       <= smp_by;
      rec_fx       <= smp_fx;
      rec_fy       <= smp_fy;
      rec_k11      <= smp_k11;
      rec_k12      <= smp_k12;
      rec_k22      <= smp_k22;
      rec_value[0] <= smp_v0;
      rec_value[1] <= smp_v1;
      rec_value[2] <= smp_v2;
    end
  end

  always_ff @(posedge shared_clock) begin
    a_step   <= phase;
    a_color  <= rec_color;
    a_bx     <= rec_bx;
    a_by     <= rec_by;
    a_fx     <= rec_fx;
    a_fy     <= rec_fy;
    a_k11    <= rec_k11;
    a_k12    <= rec_k12;
    a_k22    <= rec_k22;
    a_k11_fx <= 14'($signed({1'b0, rec_k11}) * $signed({1'b0, rec_fx}));
    a_k12_fy <= 14'(rec_k12 * $signed({1'b0, rec_fy}));
    a_k12_fx <= 14'(rec_k12 * $signed({1'b0, rec_fx}));
    a_k22_fy <= 14'($signed({1'b0, rec_k22}) * $signed({1'b0, rec_fy}));
  end

  always_ff @(posedge shared_clock) begin
    b_step  <= a_step;
    b_color <= a_color;
    b_bx    <= a_bx;
    b_by    <= a_by;
    b_fx    <= a_fx;
    b_fy    <= a_fy;
    b_k11   <= a_k11;
    b_k12   <= a_k12;
    b_k22   <= a_k22;
    b_qm    <= a_k11_fx + a_k12_fy;
    b_qn    <= a_k12_fx + a_k22_fy;
  end

  // x(m) = -64 m qm + 1024 m^2 k11 for m = -1, 1, 2
  always_ff @(posedge shared_clock) begin
    c_step  <= b_step;
    c_color <= b_color;
    c_bx    <= b_bx;
    c_by    <= b_by;
    c_k12   <= b_k12;
    c_k22   <= b_k22;
    c_qn    <= b_qn;
    c_g1    <= 23'($signed({1'b0, b_fx}) * b_qm);
    c_g2    <= 23'($signed({1'b0, b_fy}) * b_qn);
    c_x_minus  <= 23'({{3{b_qm[13]}}, b_qm, 6'd0}) + 23'({b_k11, 10'd0});
    c_x_plus   <= 23'({b_k11, 10'd0}) - 23'({{3{b_qm[13]}}, b_qm, 6'd0});
    c_x_double <= 23'({b_k11, 12'd0}) - 23'({{2{b_qm[13]}}, b_qm, 7'd0});
  end

  // r0(m) = q0 + x(m) and r1(m) / 64 = 32 m k12 - qn, indexed by j = m + 1
  logic [3:0][22:0] r0_by_j;
  logic [3:0][16:0] r1_by_j;
  logic [16:0]      qn_wide;
  logic [16:0]      k12_wide;
  logic [3:0][1:0]  column_j;
  logic [3:0][8:0]  column_x;
  logic [3:0][1:0]  row_k;
  logic [3:0][8:0]  row_y;

  assign qn_wide  = 17'(c_qn);
  assign k12_wide = 17'(c_k12);

  assign r0_by_j[0] = c_g1 + c_g2 + c_x_minus;
  assign r0_by_j[1] = c_g1 + c_g2;
  assign r0_by_j[2] = c_g1 + c_g2 + c_x_plus;
  assign r0_by_j[3] = c_g1 + c_g2 + c_x_double;

  assign r1_by_j[0] = 17'(0) - (k12_wide << 5) - qn_wide;
  assign r1_by_j[1] = 17'(0) - qn_wide;
  assign r1_by_j[2] = (k12_wide << 5) - qn_wide;
  assign r1_by_j[3] = (k12_wide << 6) - qn_wide;

  // column c holds footprint column j = (c - bx) mod 4, row c footprint row
  // k = (c - by) mod 4, and n = k - 1
  for (genvar c = 0; c < 4; c++) begin : g_place
    assign column_j[c] = 2'(c) - c_bx[1:0];
    assign column_x[c] = 9'(c_bx) + 9'(column_j[c]);
    assign row_k[c]    = 2'(c) - c_by[1:0];
    assign row_y[c]    = 9'(c_by) + 9'(row_k[c]);
  end

  always_ff @(posedge shared_clock) begin
    term_step  <= c_step;
    term_color <= c_color;
    term_k22   <= c_k22;
    for (int c = 0; c < 4; c++) begin
      term_r0[c]        <= r0_by_j[column_j[c]][22:6];
      term_r1[c]        <= r1_by_j[column_j[c]];
      term_column_ok[c] <= !column_x[c][8] && column_x[c][7:6] == 2'd0;
      term_column[c]    <= column_x[c][5:2];
      term_row_n[c]     <= {row_k[c] == 2'd3, row_k[c] == 2'd2, row_k[c] == 2'd0};
      term_row_ok[c]    <= !row_y[c][8] && row_y[c][7:6] == 2'd0;
      term_row[c]       <= row_y[c][5:2];
    end
  end

  // values follow the record to the lanes' table stage
  assign value_hop[0] = rec_value;

  for (genvar h = 1; h <= VALUE_HOPS; h++) begin : g_value
    localparam int EDGE = (h * STEPS < VALUE_DELAY) ? h * STEPS : VALUE_DELAY;
    always_ff @(posedge shared_clock) begin
      if (phase == 2'((EDGE - 1) % STEPS)) begin
        value_hop[h] <= value_hop[h-1];
      end
    end
  end

  // lanes
  logic [LANES-1:0][STEPS-1:0] lane_req_valid;
  logic [LANES-1:0][7:0]       lane_req_addr;
  logic [LANES-1:0][18:0]      lane_y;
  logic [LANES-1:0][18:0]      lane_r;
  logic [LANES-1:0][18:0]      lane_g;
  logic [LANES-1:0][18:0]      lane_b;
  logic [LANES-1:0][7:0]       lane_wm;
  logic [LANES-1:0][7:0]       lane_wc;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    srf_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .term_valid     (term_valid),
      .term_step      (term_step),
      .term_color     (term_color),
      .term_r0        (term_r0[i % 4]),
      .term_r1        (term_r1[i % 4]),
      .term_k22       (term_k22),
      .term_column_ok (term_column_ok[i % 4]),
      .term_column    (term_column[i % 4]),
      .term_row_ok    (term_row_ok),
      .term_row       (term_row),
      .term_row_n     (term_row_n),
      .value          (value_hop[VALUE_HOPS]),
      .req_valid      (lane_req_valid[i]),
      .req_addr       (lane_req_addr[i]),
      .add_y          (lane_y[i]),
      .add_r          (lane_r[i]),
      .add_g          (lane_g[i]),
      .add_b          (lane_b[i]),
      .add_wm         (lane_wm[i]),
      .add_wc         (lane_wc[i])
    );
  end

  // readout and clearing sequencers
  logic [10:0]          beat;
  logic                 issued_all;
  logic [2:0]           pending;
  logic                 issue;
  logic                 pop;
  logic [3:1]           history;
  logic [3:1]           history_parity;
  logic                 land_valid;
  logic                 land_parity;
  logic [1:0]           land_row;
  logic                 land_last;
  logic [1:0]           slot_valid;
  logic [1:0][1:0]      slot_row;
  logic [1:0]           slot_last;
  logic                 move_parity;
  logic                 skid_valid;
  logic                 skid_last;
  logic [255:0]         skid_data;
  logic [7:0]           clear_count;
  logic                 clear_issued_all;
  logic [BANKS-1:0]     seq_valid;
  logic [7:0]           seq_addr;
  logic [BANKS-1:0]     bank_busy;
  logic                 banks_busy;
  logic [BANKS-1:0]     bank_fail;
  logic [BANKS-1:0][127:0] read_word;

  // A bank read three cycles after the previous read of the same bank
  // would meet that read's clearing write, so such a beat waits a cycle.
  assign issue = reading && !issued_all && pending < 3'd4 &&
                 !(history[3] && history_parity[3] == beat[0]);
  assign pop   = out_valid & out_ready;

  always_comb begin
    seq_valid = '0;
    if (clearing && !clear_issued_all) begin
      seq_valid = '1;
    end else if (issue) begin
      seq_valid[{beat[6:5], beat[0], 1'b0}] = 1'b1;
      seq_valid[{beat[6:5], beat[0], 1'b1}] = 1'b1;
    end
  end

  assign seq_addr = clearing ? clear_count : {beat[10:7], beat[4:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading          <= 1'b0;
      clearing         <= 1'b0;
      issued_all       <= 1'b0;
      clear_issued_all <= 1'b0;
      pending          <= '0;
      history          <= '0;
      land_valid       <= 1'b0;
    end else begin
      if (start_readout) begin
        reading <= 1'b1;
      end else if (readout_done) begin
        reading <= 1'b0;
      end
      if (start_readout) begin
        issued_all <= 1'b0;
      end else if (issue && beat == 11'd2047) begin
        issued_all <= 1'b1;
      end
      if (start_clear) begin
        clearing <= 1'b1;
      end else if (clear_done) begin
        clearing <= 1'b0;
      end
      if (start_clear) begin
        clear_issued_all <= 1'b0;
      end else if (clearing && clear_count == 8'd255) begin
        clear_issued_all <= 1'b1;
      end
      pending    <= pending + 3'(issue) - 3'(pop);
      history    <= {history[2:1], issue};
      land_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start_readout) begin
      beat <= '0;
    end else if (issue) begin
      beat <= beat + 11'd1;
    end
    if (start_clear) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
    end
    history_parity <= {history_parity[2:1], beat[0]};
    land_parity    <= beat[0];
    land_row       <= beat[6:5];
    land_last      <= beat == 11'd2047;
  end

  // The banks spread over the whole partition, so their busy flags are
  // gathered in a register. request_track covers the cycle it lags by.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_busy <= 1'b0;
    end else begin
      banks_busy <= bank_busy != '0;
    end
  end

  assign readout_done = reading && issued_all && pending == 3'd0 && !banks_busy;
  assign clear_done   = clearing && clear_issued_all && !banks_busy;

  // read-modify-write units, bank b in lane b mod LANES at step b / LANES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    srf_rmw u_rmw (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .acc_valid   (lane_req_valid[b % LANES][b / LANES]),
      .acc_addr    (lane_req_addr[b % LANES]),
      .add_y       (lane_y[b % LANES]),
      .add_r       (lane_r[b % LANES]),
      .add_g       (lane_g[b % LANES]),
      .add_b       (lane_b[b % LANES]),
      .add_wm      (lane_wm[b % LANES]),
      .add_wc      (lane_wc[b % LANES]),
      .seq_valid   (seq_valid[b]),
      .seq_read    (reading),
      .seq_addr    (seq_addr),
      .read_word   (read_word[b]),
      .busy        (bank_busy[b]),
      .bist_mode   (bist_mode),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bank_fail[b])
    );
  end

  assign bist_fail = |bank_fail;

  // Beats wait in the banks' read registers, then in the output and skid
  // registers. Four beats in flight cover the cycles from issue to output,
  // and a bank is read again only after its previous beat has moved on.
  logic         out_free;
  logic         first_ready;
  logic         second_ready;
  logic         out_load;
  logic         skid_load;
  logic [1:0]   moves;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic         out_clock;
  logic         skid_clock;

  function automatic logic [255:0] slot_data(input logic parity, input logic [1:0] row,
                                             input logic [BANKS-1:0][127:0] words);
    slot_data = {words[{row, parity, 1'b1}], words[{row, parity, 1'b0}]};
  endfunction

  assign out_free     = !out_valid || out_ready;
  assign first_ready  = slot_valid[move_parity];
  assign second_ready = slot_valid[!move_parity];
  assign first_data   = slot_data(move_parity, slot_row[move_parity], read_word);
  assign second_data  = slot_data(!move_parity, slot_row[!move_parity], read_word);

  always_comb begin
    out_load  = 1'b0;
    skid_load = 1'b0;
    moves     = 2'd0;
    if (out_free) begin
      if (skid_valid) begin
        out_load  = 1'b1;
        skid_load = first_ready;
        moves     = 2'(first_ready);
      end else if (first_ready) begin
        out_load  = 1'b1;
        skid_load = second_ready;
        moves     = second_ready ? 2'd2 : 2'd1;
      end
    end else if (!skid_valid && first_ready) begin
      skid_load = 1'b1;
      moves     = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      slot_valid  <= '0;
      move_parity <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | first_ready;
      end
      if (out_free && skid_valid) begin
        skid_valid <= first_ready;
      end else if (out_free) begin
        skid_valid <= first_ready & second_ready;
      end else if (!skid_valid) begin
        skid_valid <= first_ready;
      end
      if (moves != 2'd0) begin
        slot_valid[move_parity] <= 1'b0;
      end
      if (moves == 2'd2) begin
        slot_valid[!move_parity] <= 1'b0;
      end
      if (land_valid) begin
        slot_valid[land_parity] <= 1'b1;
      end
      if (start_readout) begin
        move_parity <= 1'b0;
      end else begin
        move_parity <= move_parity ^ moves[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      slot_row[land_parity]  <= land_row;
      slot_last[land_parity] <= land_last;
    end
  end

  srf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  srf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : first_data;
    out_last <= skid_valid ? skid_last : slot_last[move_parity];
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= (out_free && !skid_valid) ? second_data : first_data;
    skid_last <= (out_free && !skid_valid) ? slot_last[!move_parity] : slot_last[move_parity];
  end

  assign idle = !(rec_valid | a_valid | b_valid | c_valid | term_valid | form_track | weight_track |
                 request_track | banks_busy);

  // checks
  property slot_free_on_landing;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      land_valid |-> !slot_valid[land_parity] ||
                     (moves != 2'd0 && move_parity == land_parity) ||
                     (moves == 2'd2 && move_parity != land_parity);
  endproperty

  assert property (slot_free_on_landing);

endmodule
