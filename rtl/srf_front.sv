module srf_front (
  input  logic              clk,
  input  logic              rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // no clock gate in the front takes the test enable
  input  logic              scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]       in_data,
  input  logic              in_header,
  input  logic              in_last,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              run,
  input  logic              abandon,
  output logic              at_boundary,
  output logic              patch_active,
  output logic              patch_done,
  output logic              order_error,
  output logic              smp_valid,
  input  logic              smp_ready,
  output logic              smp_color,
  output logic signed [7:0] smp_bx,
  output logic signed [7:0] smp_by,
  output logic [4:0]        smp_fx,
  output logic [4:0]        smp_fy,
  output logic [7:0]        smp_k11,
  output logic signed [7:0] smp_k12,
  output logic [7:0]        smp_k22,
  output logic [15:0]       smp_v0,
  output logic [15:0]       smp_v1,
  output logic [15:0]       smp_v2,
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

  // ingress
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_header;
  logic        head_last;
  logic        head_pop;

  srf_ingress u_ingress (
    .clk,
    .rst_n,
    .in_data,
    .in_header,
    .in_last,
    .in_valid,
    .in_ready,
    .head_valid,
    .head_data,
    .head_header,
    .head_last,
    .head_pop
  );

  // parser
  logic              pixel_valid;
  logic [63:0]       pixel_data;
  logic [3:0]        pixel_beat;
  logic              pixel_ready;
  logic signed [7:0] base_align_x;
  logic signed [7:0] base_align_y;
  logic              beat_valid;
  logic [63:0]       beat_data;
  logic              beat_color;
  logic [5:0]        beat_row;
  logic [4:0]        beat_column;
  logic signed [7:0] beat_align_x;
  logic signed [7:0] beat_align_y;
  logic              beat_ready;
  logic              pipeline_idle;
  logic              patch_clear;

  srf_parser u_parser (
    .clk,
    .rst_n,
    .run,
    .abandon,
    .head_valid,
    .head_data,
    .head_header,
    .head_last,
    .head_pop,
    .pixel_valid,
    .pixel_data,
    .pixel_beat,
    .pixel_ready,
    .base_align_x,
    .base_align_y,
    .beat_valid,
    .beat_data,
    .beat_color,
    .beat_row,
    .beat_column,
    .beat_align_x,
    .beat_align_y,
    .beat_ready,
    .pipeline_idle,
    .patch_clear,
    .at_boundary,
    .patch_active,
    .patch_done,
    .order_error
  );

  // position
  logic        lookup_valid;
  logic [2:0]  lookup_macro;
  logic [7:0]  lookup_address;
  logic [74:0] lookup_sample;
  logic        lookup_ready;
  logic        position_busy;

  srf_position u_position (
    .clk,
    .rst_n,
    .beat_valid,
    .beat_data,
    .beat_color,
    .beat_row,
    .beat_column,
    .beat_align_x,
    .beat_align_y,
    .beat_ready,
    .lookup_valid,
    .lookup_macro,
    .lookup_address,
    .lookup_sample,
    .lookup_ready,
    .busy(position_busy)
  );

  // kernel store
  logic        record_claim;
  logic        record_space;
  logic        record_push;
  logic [98:0] record;
  logic        store_busy;

  srf_kernel_store u_kernel_store (
    .clk,
    .rst_n,
    .clear(patch_clear),
    .pixel_valid,
    .pixel_data,
    .pixel_beat,
    .pixel_ready,
    .base_align_x,
    .base_align_y,
    .lookup_valid,
    .lookup_macro,
    .lookup_address,
    .lookup_sample,
    .lookup_ready,
    .record_claim,
    .record_space,
    .record_push,
    .record,
    .busy(store_busy),
    .bist_mode,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_wbit,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail
  );

  // sample issue
  logic [98:0] smp_record;
  logic        issue_busy;

  srf_issue u_issue (
    .clk,
    .rst_n,
    .claim(record_claim),
    .space(record_space),
    .push(record_push),
    .record,
    .smp_valid,
    .smp_ready,
    .smp_record,
    .busy(issue_busy)
  );

  assign {smp_color, smp_bx, smp_by, smp_fx, smp_fy, smp_k11, smp_k12, smp_k22, smp_v0, smp_v1, smp_v2} = smp_record;

  assign pipeline_idle = !position_busy && !store_busy && !issue_busy;

endmodule
