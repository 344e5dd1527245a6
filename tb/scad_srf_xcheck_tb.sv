module scad_srf_xcheck_tb;

  logic core_clk = 0;
  logic core_rst_n;
  logic hclk = 0;
  logic hresetn;
  logic tck = 0;
  logic trst_n;

  // inputs that carry no control stay unknown
  logic tms = 'x;
  logic tdi = 'x;
  logic tdo;
  logic tdo_en;
  logic scan_en = 0;
  logic [39:0] scan_in = 'x;
  logic [39:0] scan_out;

  logic [63:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 'x;
  logic [0:0] s_axis_tuser = 'x;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  scad_srf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, tck held still
  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.689655;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) core_clk = 1;
      #((period_ps / 2) * 1ps) core_clk = 0;
    end
  end

  initial begin
    #(0.3ns);
    forever #(1ns) hclk = ~hclk;
  end

  // results
  localparam int OUTPUTS = 9;
  localparam int HRDATA = 8;

  string output_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                                   "ahb_hreadyout", "ahb_hresp", "tdo_en", "scan_out", "ahb_hrdata"};
  int samples [OUTPUTS];
  realtime unknown_time [OUTPUTS] = '{default: -1};
  logic [39:0] unknown_value [OUTPUTS];
  logic [39:0] last_value [OUTPUTS];
  bit failed = 0;

  function automatic void judge(int index, logic [39:0] value);
    samples[index]++;
    last_value[index] = value;
    if ($isunknown(value) && unknown_time[index] < 0) begin
      unknown_time[index] = $realtime;
      unknown_value[index] = value;
    end
  endfunction

  function automatic void report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        failed = 1;
        $display("%s never sampled", output_name[index]);
      end else if (unknown_time[index] >= 0) begin
        failed = 1;
        $display("%s UNKNOWN at %0.3f ns (%0h)", output_name[index], unknown_time[index], unknown_value[index]);
      end else begin
        $display("%s known in %0d samples, last %0h", output_name[index], samples[index], last_value[index]);
      end
    end
    $display("XCHECK %s", failed ? "FAIL" : "PASS");
  endfunction

  // Resets leave X shortly after power-up and last their minimum lengths.
  // A reset named by +skip_reset goes straight to 1, to show that the
  // check catches the state that it leaves unknown.
  string skipped = "";
  bit tap_done = 0;
  bit bus_done = 0;
  bit core_done = 0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    #(0.1ns);
    trst_n = (skipped == "trst_n");
    hresetn = (skipped == "hresetn");
    core_rst_n = (skipped == "core_rst_n");
  end

  initial begin
    #(10.1ns);
    trst_n = 1;
    tap_done = 1;
  end

  initial begin
    #(0.1ns);
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    bus_done = 1;
  end

  initial begin
    #(0.1ns);
    repeat (32) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_done = 1;
  end

  always @(posedge core_clk) begin
    if (core_done) begin
      judge(0, 40'(s_axis_tready));
      judge(1, 40'(m_axis_tvalid));
      judge(2, 40'(m_axis_tlast));
      judge(3, 40'(m_axis_tuser));
    end
    if (tap_done) begin
      judge(6, 40'(tdo_en));
      judge(7, scan_out);
    end
  end

  always @(posedge hclk) begin
    if (bus_done) begin
      judge(4, 40'(ahb_hreadyout));
      judge(5, 40'(ahb_hresp));
    end
  end

  // register reads
  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    @(posedge hclk);
    judge(HRDATA, 40'(ahb_hrdata));
  endtask

  // The window covers the bank clearing and the control word that both
  // resets send again.
  initial begin
    wait (core_done && bus_done && tap_done);
    repeat (1000) @(posedge core_clk);
    for (int register = 0; register < 6; register++)
      ahb_read(12'(4 * register));
    repeat (20) @(posedge core_clk);
    report();
    $finish;
  end

  // the clock steps round to zero at a coarser precision
  initial begin
    #(1ps);
    if ($realtime == 0) begin
      $display("time precision coarser than 1 ps, give the bench a 1ns/1ps timescale");
      $display("XCHECK FAIL");
      $finish;
    end
  end

  initial begin
    #(20us);
    $display("watchdog after 20 us");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
