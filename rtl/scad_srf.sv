module scad_srf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int BUFFER_ENTRIES = 26;

  logic              test_mode;
  logic              bist_select;
  logic              core_root;
  logic              hclk_root;
  logic              core_rst_sync_n;
  logic [5:0]        part_rst_n;
  logic              stream_in_rst_n;
  logic              dispatch_rst_n;
  logic              collect_rst_n;
  logic              normalizer_rst_n;
  logic              stream_out_rst_n;

  logic [5:0][63:0]  part_in_data;
  logic [5:0]        part_in_header;
  logic [5:0]        part_in_last;
  logic [5:0]        part_in_valid;
  logic [5:0]        part_in_ready;
  logic [5:0][255:0] part_out_data;
  logic [5:0]        part_out_last;
  logic [5:0]        part_out_valid;
  logic [5:0]        part_out_ready;
  logic [5:0][2:0]   part_phase;
  logic [5:0]        part_sample;
  logic [5:0]        part_error;
  logic [5:0]        bist_done;
  logic [5:0]        bist_fail;
  logic [5:0]        bist_start;
  logic              bist_select_core;
  logic [11:0]       bist_status;

  logic [17:0]       phase;
  logic [5:0]        sample;
  logic [5:0]        order_error;
  logic              enable;
  logic [63:0]       link_data;
  logic              link_header;
  logic              link_last;
  logic [5:0]        link_valid;
  logic [5:0]        link_ready;
  logic              stream_part_error;
  logic              stream_header_error;
  logic              beat_valid;
  logic              beat_last;
  logic [2:0]        beat_part;
  logic [255:0]      beat_data;
  logic              point_valid;
  logic              point_last;
  logic [2:0]        point_part;
  logic [127:0]      point_data;
  logic              beat_done;
  logic              patch_done;

  // clocks
  srf_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  // In test mode the bus root takes tck from the core root, so that the layout can
  // tap the bus tree off the core tree and clock both sets of registers together.
  srf_clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (core_root),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // core reset
  srf_reset_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // every partition and every top unit registers its own copy of the reset. the stream, link and
  // normalizer units take one more stage in between, because one cycle does not reach across the
  // die from the synchronizer.
  always_ff @(posedge core_root) begin
    part_rst_n <= {6{core_rst_sync_n}};
    stream_in_rst_n <= core_rst_sync_n;
    dispatch_rst_n <= core_rst_sync_n;
    collect_rst_n <= core_rst_sync_n;
    normalizer_rst_n <= core_rst_sync_n;
    stream_out_rst_n <= core_rst_sync_n;
  end

  // partitions
  srf_part u_part0 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[0]),
    .in_data       (part_in_data[0]),
    .in_header     (part_in_header[0]),
    .in_last       (part_in_last[0]),
    .in_valid      (part_in_valid[0]),
    .in_ready      (part_in_ready[0]),
    .out_data      (part_out_data[0]),
    .out_last      (part_out_last[0]),
    .out_valid     (part_out_valid[0]),
    .out_ready     (part_out_ready[0]),
    .status_phase  (part_phase[0]),
    .status_sample (part_sample[0]),
    .status_error  (part_error[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .bist_start    (bist_start[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0])
  );

  srf_part u_part1 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[1]),
    .in_data       (part_in_data[1]),
    .in_header     (part_in_header[1]),
    .in_last       (part_in_last[1]),
    .in_valid      (part_in_valid[1]),
    .in_ready      (part_in_ready[1]),
    .out_data      (part_out_data[1]),
    .out_last      (part_out_last[1]),
    .out_valid     (part_out_valid[1]),
    .out_ready     (part_out_ready[1]),
    .status_phase  (part_phase[1]),
    .status_sample (part_sample[1]),
    .status_error  (part_error[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .bist_start    (bist_start[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1])
  );

  srf_part u_part2 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[2]),
    .in_data       (part_in_data[2]),
    .in_header     (part_in_header[2]),
    .in_last       (part_in_last[2]),
    .in_valid      (part_in_valid[2]),
    .in_ready      (part_in_ready[2]),
    .out_data      (part_out_data[2]),
    .out_last      (part_out_last[2]),
    .out_valid     (part_out_valid[2]),
    .out_ready     (part_out_ready[2]),
    .status_phase  (part_phase[2]),
    .status_sample (part_sample[2]),
    .status_error  (part_error[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .bist_start    (bist_start[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2])
  );

  srf_part u_part3 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[3]),
    .in_data       (part_in_data[3]),
    .in_header     (part_in_header[3]),
    .in_last       (part_in_last[3]),
    .in_valid      (part_in_valid[3]),
    .in_ready      (part_in_ready[3]),
    .out_data      (part_out_data[3]),
    .out_last      (part_out_last[3]),
    .out_valid     (part_out_valid[3]),
    .out_ready     (part_out_ready[3]),
    .status_phase  (part_phase[3]),
    .status_sample (part_sample[3]),
    .status_error  (part_error[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .bist_start    (bist_start[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3])
  );

  srf_part u_part4 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[4]),
    .in_data       (part_in_data[4]),
    .in_header     (part_in_header[4]),
    .in_last       (part_in_last[4]),
    .in_valid      (part_in_valid[4]),
    .in_ready      (part_in_ready[4]),
    .out_data      (part_out_data[4]),
    .out_last      (part_out_last[4]),
    .out_valid     (part_out_valid[4]),
    .out_ready     (part_out_ready[4]),
    .status_phase  (part_phase[4]),
    .status_sample (part_sample[4]),
    .status_error  (part_error[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:24]),
    .scan_out      (scan_out[29:24]),
    .bist_start    (bist_start[4]),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4])
  );

  srf_part u_part5 (
    .core_clk      (core_root),
    .rst_n         (part_rst_n[5]),
    .in_data       (part_in_data[5]),
    .in_header     (part_in_header[5]),
    .in_last       (part_in_last[5]),
    .in_valid      (part_in_valid[5]),
    .in_ready      (part_in_ready[5]),
    .out_data      (part_out_data[5]),
    .out_last      (part_out_last[5]),
    .out_valid     (part_out_valid[5]),
    .out_ready     (part_out_ready[5]),
    .status_phase  (part_phase[5]),
    .status_sample (part_sample[5]),
    .status_error  (part_error[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:30]),
    .scan_out      (scan_out[35:30]),
    .bist_start    (bist_start[5]),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5])
  );
  assign scan_out[39:36] = 4'd0;

  // partition status
  always_ff @(posedge core_root) begin
    for (int part = 0; part < 6; part++) begin
      phase[3*part +: 3] <= part_phase[part];
    end
    sample <= part_sample;
    order_error <= part_error;
  end

  // input stream
  srf_stream_in u_stream_in (
    .clk           (core_root),
    .rst_n         (stream_in_rst_n),
    .enable        (enable),
    .bist_select   (bist_select_core),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser[0]),
    .link_data     (link_data),
    .link_header   (link_header),
    .link_last     (link_last),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .part_error    (stream_part_error),
    .header_error  (stream_header_error)
  );

  srf_dispatch u_dispatch (
    .clk         (core_root),
    .rst_n       (dispatch_rst_n),
    .link_data   (link_data),
    .link_header (link_header),
    .link_last   (link_last),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .part_data   (part_in_data),
    .part_header (part_in_header),
    .part_last   (part_in_last),
    .part_valid  (part_in_valid),
    .part_ready  (part_in_ready)
  );

  // output stream
  srf_collect #(
    .DEPTH (BUFFER_ENTRIES)
  ) u_collect (
    .clk        (core_root),
    .rst_n      (collect_rst_n),
    .part_data  (part_out_data),
    .part_last  (part_out_last),
    .part_valid (part_out_valid),
    .part_ready (part_out_ready),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_part  (beat_part),
    .beat_data  (beat_data),
    .beat_done  (beat_done)
  );

  srf_normalizer u_normalizer (
    .clk       (core_root),
    .rst_n     (normalizer_rst_n),
    .in_valid  (beat_valid),
    .in_last   (beat_last),
    .in_part   (beat_part),
    .in_data   (beat_data),
    .out_valid (point_valid),
    .out_last  (point_last),
    .out_part  (point_part),
    .out_data  (point_data)
  );

  srf_stream_out #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_stream_out (
    .clk           (core_root),
    .rst_n         (stream_out_rst_n),
    .in_valid      (point_valid),
    .in_last       (point_last),
    .in_part       (point_part),
    .in_data       (point_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .beat_done     (beat_done),
    .patch_done    (patch_done)
  );

  // registers
  srf_ahb_regs u_ahb_regs (
    .hclk          (hclk_root),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_root),
    .core_rst_n    (core_rst_sync_n),
    .phase         (phase),
    .order_error   (order_error),
    .part_error    (stream_part_error),
    .header_error  (stream_header_error),
    .sample        (sample),
    .patch_done    (patch_done),
    .enable        (enable)
  );

  // test
  srf_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .bist_status (bist_status),
    .test_mode   (test_mode),
    .bist_select (bist_select)
  );

  srf_bist_ctrl u_bist_ctrl (
    .core_clk    (core_root),
    .rst_n       (core_rst_sync_n),
    .tck         (tck),
    .bist_select (bist_select),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .select_core (bist_select_core),
    .bist_start  (bist_start),
    .bist_status (bist_status)
  );

endmodule
