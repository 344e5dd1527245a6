module scad_srf_tb;
  import srf_model::*;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic trst_n = 1;
  logic tdo;
  logic tdo_en;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic s_axis_tlast = 0;
  logic [0:0] s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;
  logic [2:0] m_axis_tuser;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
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

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00c;
  localparam logic [11:0] PATCHES = 12'h010;
  localparam logic [11:0] SAMPLES = 12'h014;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h1535_2001;

  // clocks
  // core_edges_left stops the core clock low after that many rising edges, and -1 lets it run
  int core_high_ps;
  int core_low_ps;
  int core_edges_left = -1;
  real period_ns = 0.689655;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    forever begin
      #(core_low_ps * 1ps);
      if (core_edges_left != 0) begin
        core_clk = 1;
        if (core_edges_left > 0)
          core_edges_left--;
      end
      #(core_high_ps * 1ps) core_clk = 0;
    end
  end

  localparam longint HCLK_PS = 2000;

  initial begin
    #(0.3ns);
    forever #(HCLK_PS / 2 * 1ps) hclk = ~hclk;
  end

  // the clock steps round to zero at a coarser precision
  initial begin
    #(1ps);
    if ($realtime == 0)
      fail("time precision coarser than 1 ps, give the bench a 1ns/1ps timescale");
  end

  initial begin
    #(3.7ns);
    forever #(10ns) tck = ~tck;
  end

  // failure and watchdog
  string test_name = "workload";
  int lanes;
  longint core_cycle = 0;
  bit failed = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, time %0t)", reason, test_name, $time);
    failed = 1;
    $finish;
  endfunction

  initial begin
    int watchdog_us;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog after %0d us", watchdog_us));
  end

  // stimulus pictures
  class scene;
    int kind;
    int level;
    int contrast;
    int slope_x;
    int slope_y;
    int edge_x;
    int edge_y;
    int noise;

    function new();
      kind = $urandom_range(0, 3);
      level = $urandom_range(2000, 50000);
      contrast = $urandom_range(1000, 40000);
      slope_x = $urandom_range(0, 1200) - 600;
      slope_y = $urandom_range(0, 1200) - 600;
      edge_x = $urandom_range(0, 8) - 4;
      edge_y = $urandom_range(0, 8) - 4;
      noise = $urandom_range(0, 2000);
    endfunction

    function logic [15:0] value(int x, int y);
      int result;
      case (kind)
        0: result = level + slope_x * x + slope_y * y;
        1: result = (edge_x * (x - 18) + edge_y * (y - 18) > 0) ? level + contrast : level - contrast;
        2: result = ((x / 6 + y / 6) % 2 == 1) ? level + contrast : level;
        default: result = int'($urandom_range(0, 65535));
      endcase
      if (noise > 0)
        result += int'($urandom_range(0, 2 * noise)) - noise;
      if (result < 0)
        result = 0;
      if (result > 65535)
        result = 65535;
      return result[15:0];
    endfunction
  endclass

  class segment;
    logic [63:0] beat [$];
    bit mark [$];
    int part;
    int frame;
    bit ends_patch;
    bit burst;
  endclass

  // queues of the upstream: one per partition, and one in stream order that goes first
  class segment_plan;
    segment planned [QUEUE_SLOTS][$];
    segment direct [$];

    function void add(int part, segment item);
      planned[part].push_back(item);
    endfunction

    function void add_direct(segment item);
      direct.push_back(item);
    endfunction

    function int size(int part);
      return planned[part].size();
    endfunction

    function segment front(int part);
      return planned[part][0];
    endfunction

    function segment back(int part);
      return planned[part][planned[part].size() - 1];
    endfunction

    function void pop(int part);
      void'(planned[part].pop_front());
    endfunction

    function int direct_size();
      return direct.size();
    endfunction

    function segment pop_direct();
      return direct.pop_front();
    endfunction

    function void clear();
      for (int p = 0; p < PARTITIONS; p++)
        planned[p].delete();
      direct.delete();
    endfunction
  endclass

  bit user_noise = 0;
  bit plan_burst = 0;

  function automatic segment build_segment(int part, int frame, int row, int align_x, int align_y, bit last,
                                           int data_beats, scene picture);
    segment item;
    int width;
    int column;
    int y;
    logic [63:0] data;
    item = new();
    item.part = part;
    item.frame = frame;
    item.ends_patch = 0;
    item.burst = plan_burst;
    width = (frame < 8) ? MONO_ROW_BEATS : COLOR_ROW_BEATS;
    item.beat.push_back(encode_header(part, frame, row, align_x, align_y, last) |
                        ({$urandom, $urandom} & 64'hffff_ffff_c000_0000));
    item.mark.push_back(1);
    for (int n = 0; n < data_beats; n++) begin
      column = n % width;
      y = row + n / width;
      if (frame < 8) begin
        for (int i = 0; i < 4; i++)
          data[16 * i +: 16] = picture.value(4 * column + i, y);
      end else begin
        data[15:0] = picture.value(2 * column, 2 * y);
        data[31:16] = picture.value(2 * column + 1, 2 * y);
        data[47:32] = picture.value(2 * column, 2 * y + 1);
        data[63:48] = picture.value(2 * column + 1, 2 * y + 1);
      end
      item.beat.push_back(data);
      item.mark.push_back(user_noise ? 1'($urandom_range(0, 1)) : 1'b0);
    end
    return item;
  endfunction

  function automatic segment ending(segment item);
    item.ends_patch = 1;
    return item;
  endfunction

  // stream driver
  segment_plan plan = new();
  segment current;
  int beat_index;
  bit blocked [PARTITIONS];
  bit obey_rotation = 1;
  int stagger_cycles = 0;
  longint last_end_cycle = -100000;
  int round_robin = PARTITIONS - 1;
  int gap_percent = 0;
  int started_frame [PARTITIONS];

  // workload figures
  bit window_enabled = 0;
  bit window_open = 0;
  bit window_closed = 0;
  longint window_end;
  longint burst_first = -1;
  longint burst_last = -1;
  longint accepted_beats = 0;
  longint first_data_cycle = -1;

  function automatic segment pick_segment();
    segment item;
    int part;
    if (plan.direct_size() > 0)
      return plan.pop_direct();
    for (int k = 1; k <= PARTITIONS; k++) begin
      part = (round_robin + k) % PARTITIONS;
      if (plan.size(part) == 0 || blocked[part])
        continue;
      item = plan.front(part);
      if (item.ends_patch && stagger_cycles > 0 && core_cycle - last_end_cycle < stagger_cycles)
        continue;
      plan.pop(part);
      round_robin = part;
      if (item.ends_patch) begin
        last_end_cycle = core_cycle;
        if (obey_rotation)
          blocked[part] = 1;
      end
      return item;
    end
    return null;
  endfunction

  // the workload's steady window opens when every partition has been sent a segment of mono frame 2 and
  // closes when one has been sent a segment of frame 3; its lanes then issue samples of frames 1 and 2,
  // past the base frame and short of the patch's end, since the buffers hold a few rows at most
  function automatic void track_window(segment item);
    int lowest;
    int highest;
    if (!window_enabled || item.frame >= 8)
      return;
    if (item.frame > started_frame[item.part])
      started_frame[item.part] = item.frame;
    lowest = started_frame[0];
    highest = started_frame[0];
    for (int p = 1; p < PARTITIONS; p++) begin
      if (started_frame[p] < lowest)
        lowest = started_frame[p];
      if (started_frame[p] > highest)
        highest = started_frame[p];
    end
    if (!window_open && !window_closed && lowest >= 2) begin
      window_open = 1;
    end
    if (window_open && highest >= 3) begin
      window_open = 0;
      window_closed = 1;
      window_end = core_cycle;
    end
  endfunction

  // decisions on the rising edge, drive on the falling edge to keep clear of the edge that samples
  logic next_valid = 0;
  logic [63:0] next_data = '0;
  logic next_user = 0;
  logic next_last = 0;

  always @(negedge core_clk) begin
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tuser = next_user;
    s_axis_tlast = next_last;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_valid = 0;
      current = null;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        accepted_beats++;
        if (beat_index > 0 && first_data_cycle < 0)
          first_data_cycle = core_cycle;
        if (current.burst) begin
          if (burst_first < 0)
            burst_first = core_cycle;
          burst_last = core_cycle;
        end
        beat_index++;
        if (beat_index == current.beat.size())
          current = null;
      end
      if (current == null) begin
        current = pick_segment();
        beat_index = 0;
        if (current != null)
          track_window(current);
      end
      if (current != null && (beat_index == 0 || !s_axis_tvalid || $urandom_range(0, 99) >= gap_percent)) begin
        next_valid = 1;
        next_data = current.beat[beat_index];
        next_user = current.mark[beat_index];
        next_last = (beat_index == current.beat.size() - 1);
      end else if (current != null && s_axis_tvalid && s_axis_tready) begin
        next_valid = 0;
      end else if (current == null) begin
        next_valid = 0;
      end
    end
  end

  // s_axis monitor and model
  srf_engine_model model = new();

  // A partition takes nothing from its ingress from the end of a patch until the patch has left, so
  // until half of it has left s_axis takes at most the ingress's 20 beats for it and the eight that
  // the top's link holds (stream buffer and up to three relays).
  localparam int ROOM_BEATS = 28;

  int segment_part = -1;
  bit segment_start = 1;
  bit holding [PARTITIONS];
  int held_beats [PARTITIONS];
  int most_held = 0;

  function automatic void take_input_beat();
    int waiting;
    if (segment_start)
      segment_part = (s_axis_tuser[0] && s_axis_tdata[2:0] < 3'(PARTITIONS)) ? int'(s_axis_tdata[2:0]) : -1;
    segment_start = s_axis_tlast;
    if (segment_part < 0) begin
      model.take_beat(s_axis_tdata, s_axis_tuser[0], s_axis_tlast);
      return;
    end

    if (holding[segment_part])
      held_beats[segment_part]++;
    waiting = model.finished[segment_part].size();
    model.take_beat(s_axis_tdata, s_axis_tuser[0], s_axis_tlast);
    if (model.finished[segment_part].size() > waiting) begin
      holding[segment_part] = 1;
      held_beats[segment_part] = 0;
    end
  endfunction

  always @(posedge core_clk)
    if (core_rst_n && s_axis_tvalid && s_axis_tready)
      take_input_beat();

  // m_axis checker
  int ready_percent = 100;
  srf_patch expected;
  int output_index = 0;
  int patches_seen = 0;
  longint patch_end_cycle = -1;
  int patch_order [$];
  logic previous_stalled = 0;
  logic [127:0] previous_data;
  logic previous_last;
  logic [2:0] previous_user;
  int reset_cycles = 0;

  logic next_ready = 0;

  always @(negedge core_clk)
    m_axis_tready = next_ready;

  always @(posedge core_clk) begin
    next_ready = ($urandom_range(0, 99) < ready_percent);
    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 6 && (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0))
        fail("m_axis_tvalid or s_axis_tready high during core reset");
      expected = null;
      output_index = 0;
      previous_stalled = 0;
      patches_seen = 0;
      patch_order.delete();
      for (int p = 0; p < PARTITIONS; p++)
        blocked[p] = 0;
    end else begin
      reset_cycles = 0;
      if (previous_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data ||
                               m_axis_tlast !== previous_last || m_axis_tuser !== previous_user))
        fail("m_axis beat withdrawn or changed before it was taken");
      previous_stalled = m_axis_tvalid && !m_axis_tready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;
      previous_user = m_axis_tuser;
      if (m_axis_tvalid === 1'bx)
        fail("m_axis_tvalid unknown");
      if (m_axis_tvalid && m_axis_tready)
        check_output_beat();
    end
  end

  longint first_beat_cycle [PARTITIONS];

  function automatic void check_output_beat();
    int part;
    if (expected == null) begin
      part = int'(m_axis_tuser);
      if (part >= PARTITIONS)
        fail($sformatf("m_axis_tuser %0d", part));
      if (model.finished[part].size() == 0)
        fail($sformatf("patch of partition %0d that the model does not expect", part));
      expected = model.finished[part].pop_front();
      output_index = 0;
      first_beat_cycle[part] = core_cycle;
    end
    if (m_axis_tuser !== 3'(expected.part))
      fail($sformatf("m_axis_tuser %0d in a patch of partition %0d", m_axis_tuser, expected.part));
    if (m_axis_tlast !== (output_index == PATCH_BEATS - 1))
      fail($sformatf("m_axis_tlast %b at beat %0d", m_axis_tlast, output_index));
    if (m_axis_tdata !== expected.beat[output_index])
      fail($sformatf("partition %0d beat %0d (point %0d, %0d): got %h expected %h", expected.part, output_index,
                     2 * (output_index % 32), output_index / 32, m_axis_tdata, expected.beat[output_index]));
    if (output_index == PATCH_BEATS / 2 && holding[expected.part]) begin
      if (held_beats[expected.part] > ROOM_BEATS)
        fail($sformatf("s_axis took %0d beats for partition %0d while it read out", held_beats[expected.part],
                       expected.part));
      if (held_beats[expected.part] > most_held)
        most_held = held_beats[expected.part];
      holding[expected.part] = 0;
    end
    output_index++;
    if (output_index == PATCH_BEATS) begin
      patch_end_cycle = core_cycle;
      patches_seen++;
      patch_order.push_back(expected.part);
      blocked[expected.part] = 0;
      expected = null;
    end
  endfunction

  // The enable check (tb/srf_enable_check.sv, specification "Enables and clock gating") binds
  // watchers to the macro models and clock gates, so it reaches inside the design and runs as a
  // check of its own (make enable-check), with SRF_ENABLE_CHECK defined, and never in the bench
  // runs of the sign-off.
`ifdef SRF_ENABLE_CHECK
  // The bench calls the engine quiet once the core has been out of reset, the input stream has
  // offered no beat and the output stream has had nothing to send for ENABLE_SETTLE cycles, and a
  // partition idle once the engine is quiet, no BIST run can be in progress and none of its banks
  // has been enabled for ENABLE_BANK_SETTLE cycles. A partition's base frame can run well behind its
  // last beat, but its kernel store works only while the replay of earlier rows feeds the lanes,
  // and the replay of the edge rows, whose footprints reach no bank, keeps the lanes and the kernel
  // store busy without a bank access for at most about 430 cycles in these runs (the check prints
  // the largest such gap).
  // A BIST run and its clearing end within ENABLE_BIST_CYCLES of the loading of the BIST instruction.
  localparam int ENABLE_SETTLE = 500;
  localparam int ENABLE_BANK_SETTLE = 1000;
  localparam int ENABLE_BIST_CYCLES = 4000;
  localparam int ENABLE_RESET_CYCLES = 400;
  longint enable_busy_cycle = 0;
  longint enable_reset_cycle = 0;
  longint enable_bist_cycle = -100000;
  bit enable_any_idle = 0;

  always @(negedge core_clk) begin
    bit turned_idle;
    if (core_rst_n !== 1'b1)
      enable_reset_cycle = core_cycle;
    // a patch that the model holds for output counts as work; it starts with an input beat and ends
    // with output beats, so the model is asked only as the engine nears quiet
    if (core_rst_n !== 1'b1 || s_axis_tvalid !== 1'b0 || m_axis_tvalid !== 1'b0)
      enable_busy_cycle = core_cycle;
    else if (core_cycle - enable_busy_cycle >= ENABLE_SETTLE - 32 && !output_idle())
      enable_busy_cycle = core_cycle;
    if (srf_enable_pkg::lockstep)
      srf_enable_pkg::check_lockstep(core_cycle);
    if (srf_enable_pkg::slot_window)
      srf_enable_pkg::check_slots(core_cycle);
    else
      srf_enable_pkg::slots_reset();
    srf_enable_pkg::cycle = core_cycle + 1;
    srf_enable_pkg::busy_cycle = enable_busy_cycle;
    srf_enable_pkg::quiet = core_cycle - enable_busy_cycle > ENABLE_SETTLE;
    srf_enable_pkg::bist_window = core_cycle - enable_bist_cycle < ENABLE_BIST_CYCLES;
    srf_enable_pkg::lockstep = srf_enable_pkg::quiet && srf_enable_pkg::bist_window;
    if (!srf_enable_pkg::rmw_window)
      srf_enable_pkg::rmw_since = core_cycle + 1;
    srf_enable_pkg::rmw_window = core_rst_n === 1'b1 && core_cycle - enable_reset_cycle > ENABLE_RESET_CYCLES &&
                                 !srf_enable_pkg::bist_window;
    srf_enable_pkg::slot_window = core_rst_n === 1'b1 && core_cycle - enable_reset_cycle > 16 &&
                                  !srf_enable_pkg::bist_window;
    turned_idle = 0;
    if ((srf_enable_pkg::quiet && !srf_enable_pkg::bist_window) || enable_any_idle) begin
      enable_any_idle = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        bit idle;
        idle = srf_enable_pkg::quiet && !srf_enable_pkg::bist_window &&
               core_cycle - srf_enable_pkg::bank_cycle[p] > ENABLE_BANK_SETTLE;
        turned_idle |= idle && !srf_enable_pkg::part_idle[p];
        enable_any_idle |= idle;
        if (idle)
          srf_enable_pkg::idle_cycles++;
        srf_enable_pkg::part_idle[p] = idle;
      end
    end
    if (turned_idle)
      ->srf_enable_pkg::idle_poll;
  end

  // the end of every test: every partition goes idle, with no BIST run left, and stays idle a while
  task automatic enable_idle_end();
    longint start;
    int idle_cycles;
    start = core_cycle;
    idle_cycles = 0;
    while (idle_cycles < 64) begin
      @(negedge core_clk);
      idle_cycles++;
      for (int p = 0; p < PARTITIONS; p++)
        if (!srf_enable_pkg::part_idle[p])
          idle_cycles = 0;
      if (core_cycle - start > ENABLE_SETTLE + ENABLE_BANK_SETTLE + ENABLE_BIST_CYCLES + 2000)
        fail("enable check: the partitions never went idle at the end");
    end
    srf_enable_pkg::check_end(PARTITIONS * (lanes + 2 * 16 + 3));
  endtask

`endif

  // core reset resets the model at once, because beats taken while the reset is synchronized are lost
  always @(negedge core_rst_n) begin
    model.reset();
    plan.clear();
    segment_start = 1;
    for (int p = 0; p < PARTITIONS; p++)
      holding[p] = 0;
  end

  // scan outputs stay 0 outside test mode
  always @(posedge tck)
    if (core_rst_n && scan_out !== '0)
      fail($sformatf("scan_out %h outside test mode", scan_out));

  // AHB-Lite master
  // the data phase is sampled in both halves, because the bus outputs change on rising hclk edges only
  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              input logic [2:0] size = 3'd2);
    logic [33:0] early;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    #(0.5ns);
    early = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    #(0.5ns);
    if (hresetn === 1'b1 && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== early)
      fail($sformatf("AHB outputs changed in the data phase at %h", address));
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB data phase at %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_transfer(address, 1, data, unused, size);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_transfer(address, 0, '0, data, size);
    if ($isunknown(data))
      fail($sformatf("AHB read of %h unknown: %h", address, data));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_synced();
    logic [31:0] data;
    for (int k = 0; k < 200; k++) begin
      ahb_read(STATUS, data);
      if (data[24])
        return;
    end
    fail("STATUS.SYNCED stays 0");
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // core clock held, stepped and let run
  task automatic hold_core();
    core_edges_left = 0;
    if (core_clk)
      @(negedge core_clk);
  endtask

  task automatic step_core(int edges);
    if (edges > 0) begin
      core_edges_left = edges;
      wait (core_edges_left == 0);
      @(negedge core_clk);
    end
  endtask

  task automatic run_core();
    core_edges_left = -1;
  endtask

  // TAP master: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(bit mode, bit data_in, output bit data_out, output bit enable);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    enable = tdo_en;
  endtask

  task automatic tap_idle(int cycles);
    bit out;
    bit enable;
    repeat (cycles) begin
      tap_step(0, 0, out, enable);
      if (enable !== 1'b0)
        fail("tdo_en high in Run-Test/Idle");
    end
  endtask

  task automatic tap_reset();
    bit out;
    bit enable;
    repeat (5)
      tap_step(1, 0, out, enable);
    tap_idle(1);
  endtask

  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    bit enable;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out, enable);
      if (enable !== 1'b1)
        fail("tdo_en low in a shift state");
      data_out[i] = out;
    end
    tap_step(1, 0, out, enable);
    tap_step(0, 0, out, enable);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    bit out;
    bit enable;
    logic [63:0] captured;
`ifdef SRF_ENABLE_CHECK
    if (code == IR_BIST)
      enable_bist_cycle = core_cycle;
`endif
    tap_step(1, 0, out, enable);
    tap_step(1, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_shift(4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured[3:0]));
`ifdef SRF_ENABLE_CHECK
    if (code == IR_BIST)
      enable_bist_cycle = core_cycle;
`endif
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    bit enable;
    tap_step(1, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h %s", value[31:0], when));
  endtask

  task automatic pulse_trst(real length_ns);
    #(1.3ns);
    trst_n = 0;
    #(length_ns * 1ns);
    trst_n = 1;
  endtask

  // patches
  function automatic int random_align();
    return $urandom_range(0, 255) - 128;
  endfunction

  int max_rows = 1;
  int partial_percent = 0;

  function automatic int segment_rows(int remaining);
    int rows;
    rows = (max_rows <= 1) ? 1 : $urandom_range(1, max_rows);
    return (rows > remaining) ? remaining : rows;
  endfunction

  function automatic void plan_base(int part, scene picture, int align_x, int align_y);
    int row;
    int rows;
    int beats;
    row = 0;
    while (row < WINDOW) begin
      rows = segment_rows(WINDOW - row);
      beats = rows * MONO_ROW_BEATS;
      if (partial_percent > 0 && $urandom_range(0, 99) < partial_percent)
        beats = beats - $urandom_range(1, MONO_ROW_BEATS - 1);
      plan.add(part, build_segment(part, 0, row, row == 0 ? align_x : random_align(),
                                            row == 0 ? align_y : random_align(), $urandom_range(0, 1),
                                            beats, picture));
      row += beats / MONO_ROW_BEATS;
    end
  endfunction

  function automatic void plan_frame(int part, int frame, scene picture, int align_x, int align_y);
    int row;
    int rows;
    int beats;
    int width;
    int height;
    width = (frame < 8) ? MONO_ROW_BEATS : COLOR_ROW_BEATS;
    height = (frame < 8) ? WINDOW : COLOR_ROWS;
    row = 0;
    while (row < height) begin
      rows = segment_rows(height - row);
      beats = rows * width;
      if (partial_percent > 0 && $urandom_range(0, 99) < partial_percent)
        beats = beats - $urandom_range(1, width - 1);
      plan.add(part, build_segment(part, frame, row, align_x, align_y, 0, beats, picture));
      row += rows;
    end
  endfunction

  function automatic void plan_end(int part, scene picture);
    segment item;
    item = plan.back(part);
    if (item.frame == 0) begin
      item = build_segment(part, $urandom_range(1, 15), $urandom_range(0, 63), random_align(), random_align(), 1, 0,
                           picture);
      plan.add(part, item);
    end
    item.beat[0][29] = 1;
    item.ends_patch = 1;
  endfunction

  function automatic scene plan_body(int part, int mono_frames, int color_frames);
    scene picture;
    picture = new();
    plan_base(part, picture, random_align(), random_align());
    for (int f = 1; f < mono_frames; f++)
      plan_frame(part, 1 + (f - 1) % 7, picture, random_align(), random_align());
    for (int f = 0; f < color_frames; f++)
      plan_frame(part, 8 + f % 8, picture, random_align(), random_align());
    return picture;
  endfunction

  function automatic scene plan_body_aligned(int part, int align_x, int align_y);
    scene picture;
    picture = new();
    plan_base(part, picture, align_x, align_y);
    return picture;
  endfunction

  function automatic void plan_patch(int part, int mono_frames, int color_frames);
    plan_end(part, plan_body(part, mono_frames, color_frames));
  endfunction

  function automatic bit stream_idle();
    if (current != null || plan.direct_size() > 0)
      return 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (plan.size(p) > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit output_idle();
    if (expected != null)
      return 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (model.finished[p].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(string what);
    longint start;
    start = core_cycle;
    while (!(stream_idle() && output_idle())) begin
      @(posedge core_clk);
      if (core_cycle - start > 150000)
        fail($sformatf("%s: stream or patches still pending", what));
    end
  endtask

  // registers against the model once the core is quiet; the model counts base samples only when
  // the base frame completes, so SAMPLES is skipped while a base frame is incomplete
  task automatic check_counters(string what, logic [17:0] phases = '0, bit base_complete = 1);
    wait_hclk(40);
    expect_register(PATCHES, 32'hffffffff, 32'(patches_seen), {what, ": PATCHES"});
    if (base_complete)
      expect_register(SAMPLES, 32'hffffffff, 32'(model.samples()), {what, ": SAMPLES"});
    expect_register(ERROR, 32'h0000033f, model.errors, {what, ": ERROR"});
    expect_register(STATUS, 32'h013fffff, {8'h01, 6'h0, phases}, {what, ": STATUS"});
  endtask

  task automatic wait_samples(string what);
    logic [31:0] data;
    for (int k = 0; k < 2000; k++) begin
      ahb_read(SAMPLES, data);
      if (data == 32'(model.samples()))
        return;
    end
    fail($sformatf("%s: SAMPLES %0d, expected %0d", what, data, model.samples()));
  endtask

  task automatic clear_errors();
    ahb_write(ERROR, 32'h0000033f);
    model.errors = '0;
    expect_register(ERROR, 32'h0000033f, 32'h0, "errors cleared");
  endtask

  task automatic enable_stream();
    ahb_write(CTRL, 32'h1);
    wait_synced();
  endtask

  task automatic power_on();
    logic [31:0] data;
    core_rst_n = 0;
    hresetn = 0;

    // trst_n falls in the nonblocking region of time 0, so that the TAP sees an edge. its reset acts
    // on the edge alone in simulation, and a test mode left at its power-up value stops the core clock.
    trst_n <= 0;

    // the design's assertions are held off until the resets have acted. a two-state start can leave
    // a reset stage released over a pipeline of noise, which they would judge at the first edge.
    $assertoff;
    wait_core(48);
    $asserton;
    trst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    ahb_read(ID, data);
    if (data[31:8] !== 24'h535201 || (data[7:0] != 4 && data[7:0] != 8))
      fail($sformatf("ID register %h", data));
    lanes = int'(data[7:0]);
    $display("ID %h, LANES %0d", data, lanes);
    tap_reset();
    expect_register(CTRL, 32'hffffffff, 32'h0, "CTRL after reset");
    enable_stream();
  endtask

  function automatic longint common_period(longint a, longint b);
    longint x = a;
    longint y = b;
    longint t;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  // Samples issued to the lanes while the steady window is open, counted exactly from SAMPLES. The
  // register shows a snapshot that its handshake takes on a core_clk edge, from an hclk edge a few cycles
  // later. The handshake is a closed loop that no other input steers, and each update of the register
  // leaves it in the same state, so the delay from the snapshot to the update depends only on where the
  // core_clk edges fall between the hclk edges at the update. Two updates a whole number of the clocks'
  // common period apart (138 ns, 200 core cycles of 690 ps) therefore show counts taken exactly that many
  // core cycles apart. The bench reads SAMPLES in back-to-back transfers, one data phase per hclk cycle,
  // so that it sees each update at its own edge, and counts from the first update in the window to the
  // last one in step with it.
  task automatic count_window_samples(output longint cycles, output longint samples);
    longint period_ps;
    longint common_ps;
    longint edge_ps;
    longint first_ps;
    longint last_ps;
    logic [31:0] shown;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] last_value;
    period_ps = longint'(core_low_ps + core_high_ps);
    common_ps = common_period(period_ps, HCLK_PS);
    first_ps = -1;
    last_ps = -1;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = SAMPLES;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    shown = ahb_hrdata;
    while (window_open) begin
      @(posedge hclk);
      edge_ps = longint'($realtime / 1ps);
      @(negedge hclk);
      value = ahb_hrdata;
      if ($isunknown(value) || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("workload: SAMPLES read %h, hreadyout %b, hresp %b", value, ahb_hreadyout, ahb_hresp));
      if (value != shown) begin
        if (first_ps < 0) begin
          first_ps = edge_ps;
          first_value = value;
        end else if ((edge_ps - first_ps) % common_ps == 0) begin
          last_ps = edge_ps;
          last_value = value;
        end
        shown = value;
      end
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    if (last_ps < 0)
      fail($sformatf("workload: no update of SAMPLES a whole number of %0d ps after the first", common_ps));
    cycles = (last_ps - first_ps) / period_ps;
    samples = longint'(last_value - first_value);
  endtask

  // tests
  task automatic run_workload();
    int burst_partitions;
    longint burst_samples;
    longint window_cycles;
    longint window_samples;
    real engine_msps;
    real burst_msps;
    burst_partitions = PARTITIONS;
    void'($value$plusargs("burst_partitions=%d", burst_partitions));
    obey_rotation = 1;
    stagger_cycles = 2048;
    window_enabled = 1;
    for (int p = 0; p < PARTITIONS; p++)
      plan_patch(p, 4, 0);
    while (!window_open)
      @(posedge core_clk);
    count_window_samples(window_cycles, window_samples);
    engine_msps = real'(window_samples) * 1000.0 / (real'(window_cycles) * period_ns);
    $display("window %0d cycles, %0d samples issued to the lanes", window_cycles, window_samples);
    // a partition issues at most one sample every 16 / LANES cycles
    if (window_cycles < 1000 || window_samples * 16 > window_cycles * PARTITIONS * lanes)
      fail($sformatf("workload: %0d samples in %0d cycles, above one sample every %0d cycles a partition or too short",
                     window_samples, window_cycles, 16 / lanes));
    $display("FIGURE engine_msps %0.1f", engine_msps);
    $display("FIGURE engine_lanes %0d", PARTITIONS * lanes);

    burst_samples = 0;
    plan_burst = 1;
    for (int p = 0; p < burst_partitions; p++) begin
      while (plan.size(p) != 0)
        @(posedge core_clk);
      plan_patch(p, 8, 8);
      burst_samples += 8 * WINDOW * WINDOW + 8 * COLOR_ROWS * COLOR_ROWS;
    end
    plan_burst = 0;
    drain("workload");
    burst_msps = real'(burst_samples) * 1000.0 / (real'(burst_last - burst_first) * period_ns);
    $display("burst %0d cycles, %0d samples", burst_last - burst_first, burst_samples);
    $display("FIGURE burst_msps %0.1f", burst_msps);
  endtask

  // 33 or more color frames of full value wrap the R, G and B sums
  task automatic run_collisions();
    scene picture;
    int align_x;
    int align_y;
    int color_repeats;
    color_repeats = 10;
    void'($value$plusargs("color_repeats=%d", color_repeats));
    stagger_cycles = 0;
    for (int p = 0; p < 3; p++) begin
      picture = new();
      picture.kind = (p == 1) ? 0 : picture.kind;
      if (p == 1) begin
        picture.level = 65535;
        picture.slope_x = 0;
        picture.slope_y = 0;
        picture.noise = 0;
      end
      align_x = (p == 0) ? 0 : random_align();
      align_y = (p == 0) ? 0 : random_align();
      plan_base(p, picture, align_x, align_y);
      case (p)
        0: for (int f = 0; f < 3; f++)
             plan_frame(p, 1 + f % 2, picture, align_x, align_y);
        1: for (int f = 0; f < color_repeats; f++)
             plan_frame(p, 8 + f % 8, picture, 0, 0);
        default: for (int f = 0; f < 2; f++)
             plan_frame(p, 1 + f, picture, (f % 2) ? 127 : -128, (f % 2) ? -128 : 127);
      endcase
      plan_end(p, picture);
    end
    drain("collisions");
    $display("model sums wrapped %0d times", model.wraps());
    if (color_repeats >= 33 && model.wraps() == 0)
      fail("no sum wrapped");
  endtask

  // phase during readout
  task automatic watch_readout(int patches);
    logic [31:0] data;
    int part;
    int seen;
    for (int k = 0; k < patches; k++) begin
      while (!(expected != null && output_index >= PATCH_BEATS / 2))
        @(posedge core_clk);
      part = expected.part;
      seen = patches_seen;
      ahb_read(STATUS, data);
      if (data[3 * part +: 3] !== 3'd3)
        fail($sformatf("partition %0d in phase %0d while its patch leaves", part, data[3 * part +: 3]));
      while (patches_seen == seen)
        @(posedge core_clk);
    end
  endtask

  task automatic run_together();
    scene picture [PARTITIONS];
    obey_rotation = 0;
    stagger_cycles = 0;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PARTITIONS; p += round + 1) begin
        picture[p] = new();
        plan_base(p, picture[p], random_align(), random_align());
      end
      for (int p = 0; p < PARTITIONS; p += round + 1) begin
        plan.add(p, ending(build_segment(p, 1 + round, 0, random_align(), random_align(), 1, 2 * MONO_ROW_BEATS,
                                         picture[p])));
      end
    end
    fork
      watch_readout(PARTITIONS + PARTITIONS / 2);
      drain("together");
    join
    $display("patch order %p, most beats taken during a readout %0d", patch_order, most_held);
  endtask

  task automatic run_segments();
    scene picture [PARTITIONS];
    max_rows = 5;
    partial_percent = 20;
    user_noise = 1;
    gap_percent = 20;
    ready_percent = 60;
    stagger_cycles = 0;
    for (int p = 0; p < PARTITIONS; p += 2)
      picture[p] = plan_body(p, 2, 2);
    picture[3] = new();
    plan_base(3, picture[3], random_align(), random_align());
    plan.add(3, build_segment(3, 2, 34, random_align(), random_align(), 0, 4 * MONO_ROW_BEATS, picture[3]));
    plan.add(3, build_segment(3, 9, 17, random_align(), random_align(), 0, 3 * COLOR_ROW_BEATS, picture[3]));
    while (!stream_idle())
      @(posedge core_clk);
    wait_samples("segments");

    // a lone color sample near grid point (0, 0) ends each patch on an idle partition
    for (int p = 0; p < PARTITIONS; p++)
      if (p != 1 && p != 5)
        plan.add(p, ending(build_segment(p, 8 + $urandom_range(0, 7), 0, $urandom_range(64, 127),
                                         $urandom_range(64, 127), 1, 1, picture[p])));
    drain("segments");

    // base rows on every partition, each segment followed by a header alone, so that an ingress
    // runs empty both behind a data beat and behind a header
    user_noise = 0;
    partial_percent = 0;
    gap_percent = 0;
    ready_percent = 100;
    for (int p = 0; p < PARTITIONS; p++) begin
      int rows;
      picture[p] = new();
      for (int row = 0; row < WINDOW; row += rows) begin
        rows = segment_rows(WINDOW - row);
        plan.add(p, build_segment(p, 0, row, random_align(), random_align(), 0, rows * MONO_ROW_BEATS,
                                  picture[p]));
        plan.add(p, build_segment(p, 0, row + rows, random_align(), random_align(), 0, 0, picture[p]));
      end
      plan_end(p, picture[p]);
    end
    drain("headers alone");
  endtask

  task automatic run_errors();
    scene picture;
    logic [31:0] data;
    segment item;
    picture = new();
    user_noise = 1;

    // register access rules
    ahb_write(ID, 32'hffffffff);
    expect_register(ID, 32'hffffff00, 32'h53520100, "ID written");
    ahb_write(CTRL, 32'h0, 3'd1);
    expect_register(CTRL, 32'hffffffff, 32'h1, "CTRL after a halfword write");
    ahb_read(CTRL, data, 3'd1);
    if (data !== 0)
      fail("halfword read of CTRL not 0");
    expect_register(12'h100, 32'hffffffff, 32'h0, "unmapped address");
    expect_register(12'h018, 32'hffffffff, 32'h0, "unmapped address");

    // malformed headers
    plan.add_direct(build_segment(6, 1, 0, 0, 0, 1, 5, picture));
    plan.add_direct(build_segment(7, 0, 0, 0, 0, 0, 0, picture));
    item = build_segment(0, 0, 0, 0, 0, 0, 3, picture);
    item.mark[0] = 0;
    item.mark[1] = 1;
    plan.add_direct(item);
    drain("malformed headers");
    wait_core(200);
    check_counters("malformed headers");
    ahb_write(ERROR, 32'h00000100);
    model.errors[8] = 0;
    expect_register(ERROR, 32'h0000033f, 32'h00000200, "ERROR bit 8 cleared");
    clear_errors();

    // order errors
    plan.add_direct(build_segment(1, 0, 3, 0, 0, 0, 9, picture));
    plan.add_direct(build_segment(2, 1, 0, 0, 0, 1, 9, picture));
    plan.add_direct(build_segment(5, 9, 0, 0, 0, 1, 0, picture));
    drain("order errors");
    for (int row = 0; row < 10; row++)
      plan.add_direct(build_segment(2, 0, row, 4, -4, 1, 9, picture));
    plan.add_direct(build_segment(2, 3, 0, 0, 0, 1, 9, picture));
    plan.add_direct(build_segment(2, 0, 12, 0, 0, 0, 9, picture));
    for (int row = 0; row < 5; row++)
      plan.add_direct(build_segment(4, 0, row, 0, 0, 1, 9, picture));
    drain("order errors");
    wait_core(2000);
    check_counters("order errors", 18'h01040, 0);
    if (model.errors !== 32'h00000026)
      fail($sformatf("model order errors %h", model.errors));
    clear_errors();

    // good patches continue from the rows already taken
    for (int row = 10; row < WINDOW; row++)
      plan.add(2, build_segment(2, 0, row, 0, 0, 0, 9, picture));
    plan_frame(2, 4, picture, random_align(), random_align());
    plan_end(2, picture);
    for (int row = 5; row < WINDOW; row++)
      plan.add(4, build_segment(4, 0, row, 0, 0, 1, 9, picture));
    plan_frame(4, 12, picture, random_align(), random_align());
    plan_end(4, picture);
    plan_patch(1, 2, 1);
    drain("good patches");
  endtask

  task automatic run_base_cycles();
    scene picture;
    logic [31:0] data;
    longint seen;
    longint seen_patch;
    longint trail;
    longint cycles;
    picture = new();
    first_data_cycle = -1;
    plan_base(0, picture, random_align(), random_align());
    seen = -1;
    while (seen < 0) begin
      ahb_read(SAMPLES, data);
      if (data >= 32'(WINDOW * WINDOW))
        seen = core_cycle;
      if (core_cycle > 100000)
        fail("base frame samples never counted");
    end
    plan.add(0, ending(build_segment(0, 1, 0, 0, 0, 1, 0, picture)));

    // the delay of the register view is taken from PATCHES against the visible m_axis_tlast
    seen_patch = -1;
    while (seen_patch < 0) begin
      ahb_read(PATCHES, data);
      if (data != 0)
        seen_patch = core_cycle;
      if (core_cycle > 200000)
        fail("PATCHES never counted");
    end
    trail = seen_patch - patch_end_cycle;
    cycles = seen - first_data_cycle - trail;
    $display("SAMPLES seen %0d cycles after the first data beat, register delay %0d cycles",
             seen - first_data_cycle, trail);
    $display("FIGURE base_cycles %0d", cycles);
    if (lanes == 8 && cycles > 3200)
      fail($sformatf("base frame took %0d cycles", cycles));
    plan_patch(0, 2, 1);
    drain("base cycles");
    check_partition_cycles();
  endtask

  // the input relays and readout stages of every partition add up to four, so the same base frame
  // takes the same cycles through each. its last row lands below the grid, where the last samples
  // reach no bank.
  task automatic check_partition_cycles();
    longint start [PARTITIONS];
    longint cycles [PARTITIONS];
    int align_x;
    int align_y;
    align_x = random_align();
    align_y = $urandom_range(0, 127);
    for (int part = 0; part < PARTITIONS; part++) begin
      // the last beats of the patch before wait in the link until their partition has room
      while (!stream_idle())
        @(posedge core_clk);
      wait_core(256);

      // same phase of the sample slot
      while (core_cycle % 4 != 0)
        @(posedge core_clk);
      start[part] = core_cycle;
      plan_end(part, plan_body_aligned(part, align_x, align_y));
    end
    drain("partition cycles");
    for (int part = 0; part < PARTITIONS; part++)
      cycles[part] = first_beat_cycle[part] - start[part];
    $display("first output beat of a base frame after %0d, %0d, %0d, %0d, %0d and %0d cycles", cycles[0], cycles[1],
             cycles[2], cycles[3], cycles[4], cycles[5]);
    for (int part = 1; part < PARTITIONS; part++)
      if (cycles[part] != cycles[0])
        fail($sformatf("base frame of partition %0d out after %0d cycles, of partition 0 after %0d", part,
                       cycles[part], cycles[0]));
  endtask

  int next_part = 0;

  task automatic stream_patches(int count, int mono_frames, int color_frames);
    for (int k = 0; k < count; k++) begin
      plan_patch(next_part, mono_frames, color_frames);
      next_part = (next_part + $urandom_range(1, PARTITIONS - 1)) % PARTITIONS;
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic bus_reset(int cycles);
    @(negedge hclk);
    hresetn = 0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
  endtask

  // core reset loses patches in progress, its error events may or may not arrive
  task automatic after_core_reset(string what);
    wait_hclk(60);
    expect_register(PATCHES, 32'hffffffff, 32'h0, {what, ": PATCHES after core reset"});
    expect_register(SAMPLES, 32'hffffffff, 32'h0, {what, ": SAMPLES after core reset"});
    clear_errors();
  endtask

  task automatic run_reset_traffic();
    logic [31:0] data;
    stagger_cycles = 0;
    ready_percent = 85;

    // core reset while a patch leaves and another accumulates
    plan_patch(0, 1, 1);
    plan_patch(1, 2, 1);
    while (!(expected != null && output_index > 1000))
      @(posedge core_clk);
    // the next patch comes from another partition
    next_part = (expected.part + 1) % PARTITIONS;
    core_reset(40);
    after_core_reset("core reset");
    expect_register(CTRL, 32'hffffffff, 32'h1, "CTRL kept by core reset");
    stream_patches(1, 1, 1);
    drain("after core reset");
    check_counters("after core reset");

    // bus reset, with a write in the first cycle after it
    stream_patches(2, 1, 1);
    while (patches_seen < 2)
      @(posedge core_clk);
    @(negedge hclk);
    hresetn = 0;
    repeat (6) @(negedge hclk);
    hresetn = 1;
    ahb_hsel = 1;
    ahb_haddr = CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1)
      fail("hreadyout low in the first transfer after hresetn");
    expect_register(CTRL, 32'hffffffff, 32'h1, "CTRL written in the first cycle after hresetn");
    model.errors = '0;
    drain("after bus reset");
    check_counters("after bus reset");

    // bus reset alone stops the input
    stream_patches(1, 1, 1);
    wait_core($urandom_range(500, 2000));
    bus_reset(4);
    expect_register(CTRL, 32'hffffffff, 32'h0, "CTRL after hresetn");
    wait_synced();
    wait_core(20);
    data = 32'(accepted_beats);
    wait_core(500);
    if (32'(accepted_beats) != data)
      fail("input taken while CTRL.ENABLE is 0");
    enable_stream();
    drain("after second bus reset");
    check_counters("after second bus reset");

    // TAP reset
    stream_patches(1, 1, 1);
    wait_core($urandom_range(500, 3000));
    pulse_trst(15.0);
    @(negedge tck);
    tms = 0;
    check_idcode("right after trst_n");
    drain("after TAP reset");
    check_counters("after TAP reset");
  endtask

  task automatic random_traffic(int count);
    scene picture;
    int part;
    segment item;
    picture = new();
    user_noise = 1;
    for (int k = 0; k < count; k++) begin
      part = $urandom_range(0, 7);
      if (part < PARTITIONS && $urandom_range(0, 1))
        item = build_segment(part, 0, $urandom_range(37, 63), random_align(), random_align(), $urandom_range(0, 1),
                             $urandom_range(0, 30), picture);
      else
        item = build_segment(part, $urandom_range(1, 15), $urandom_range(0, 40), random_align(), random_align(),
                             $urandom_range(0, 1), $urandom_range(0, 30), picture);
      if ($urandom_range(0, 3) == 0)
        item.mark[0] = 0;
      plan.add_direct(item);
    end
    user_noise = 0;
  endtask

  task automatic check_after_reset(string what, bit with_patch);
    logic [31:0] data;
    ahb_read(CTRL, data);
    if (data[0] !== 1'b1)
      enable_stream();
    drain(what);
    wait_core(400);
    model.errors = '0;
    ahb_write(ERROR, 32'h0000033f);
    if (with_patch) begin
      plan_patch($urandom_range(0, PARTITIONS - 1), 1, 0);
      drain(what);
    end
  endtask

  task automatic run_reset_minimum();
    logic [31:0] data;
    int delay;
    longint transfer_start;
    int transfer_cycles;
    obey_rotation = 0;
    stagger_cycles = 0;
    ready_percent = 90;

    // each reset alone and all together, at minimum length, from random traffic
    for (int kind = 0; kind < 4; kind++) begin
      random_traffic(12);
      if (kind == 0 || kind == 3)
        stream_patches(1, 1, 0);
      wait_core($urandom_range(200, 4000));
      case (kind)
        0: core_reset(32);
        1: bus_reset(4);
        2: pulse_trst(10.0);
        default: fork
          core_reset(32);
          bus_reset(4);
          pulse_trst(10.0);
        join
      endcase
      if (kind == 0 || kind == 3)
        after_core_reset("minimum reset");
      if (kind == 1 || kind == 3)
        expect_register(CTRL, 32'hffffffff, 32'h0, "CTRL after hresetn");
      tap_reset();
      check_idcode("after minimum reset");
      check_after_reset("minimum reset", kind == 0 || kind == 3);
    end
    check_counters("minimum resets");

    // length of a CTRL transfer, from the write until SYNCED is read
    ahb_write(CTRL, 32'h0);
    wait_synced();
    ahb_write(CTRL, 32'h1);
    transfer_start = core_cycle;
    wait_synced();
    transfer_cycles = int'(core_cycle - transfer_start) + 8;
    if (transfer_cycles > 48)
      transfer_cycles = 48;
    $display("CTRL transfer swept over %0d core cycles", transfer_cycles);

    // core reset in each core cycle of a CTRL transfer
    for (delay = 0; delay < transfer_cycles; delay++) begin
      ahb_write(CTRL, 32'h0);
      wait_synced();
      @(posedge hclk);
      fork
        begin
          logic [31:0] unused;
          ahb_transfer(CTRL, 1, 32'h1, unused);
        end
        begin
          wait_core(delay);
          core_reset(32);
        end
      join
      wait_synced();
      plan.add_direct(build_segment(6, 0, 0, 0, 0, 1, 0, null));
      for (int k = 0; k < 600 && (plan.direct_size() != 0 || current != null); k++)
        @(posedge core_clk);
      if (plan.direct_size() != 0 || current != null)
        fail($sformatf("input stopped after a core reset %0d cycles into a CTRL transfer", delay));
    end

    // bus reset in each hclk cycle of a CTRL transfer
    for (delay = 0; delay < int'(transfer_cycles * period_ns / 2.0) + 2; delay++) begin
      @(posedge hclk);
      fork
        begin
          logic [31:0] unused;
          ahb_transfer(CTRL, 1, (delay % 2) ? 32'h1 : 32'h0, unused);
        end
        begin
          wait_hclk(delay);
          bus_reset(4);
        end
      join
      expect_register(CTRL, 32'hffffffff, 32'h0, "CTRL after hresetn");
      wait_synced();
      wait_core(20);
      data = 32'(accepted_beats);
      plan.add_direct(build_segment(7, 0, 0, 0, 0, 1, 0, null));
      wait_core(200);
      if (32'(accepted_beats) != data)
        fail($sformatf("input taken after a bus reset %0d cycles into a CTRL transfer", delay));
      enable_stream();
      for (int k = 0; k < 200 && (plan.direct_size() != 0 || current != null); k++)
        @(posedge core_clk);
      if (plan.direct_size() != 0 || current != null)
        fail($sformatf("input stopped after CTRL was written again, sweep %0d", delay));
    end
    wait_hclk(40);
    model.errors = '0;
    ahb_write(ERROR, 32'h0000033f);
    for (int p = 0; p < PARTITIONS; p += 5)
      plan_patch(p, 1, 1);
    drain("after reset sweeps");
  endtask

  task automatic run_tap();
    logic [63:0] value;
    bit out;
    bit enable;
    check_idcode("after power-on trst_n");
    tap_instruction(4'b1111);
    tap_data(9, 64'h1a5, value);
    if (value[8:0] !== {8'ha5, 1'b0})
      fail($sformatf("BYPASS shifted %h", value[8:0]));
    tap_instruction(4'b0000);
    tap_data(5, 64'h13, value);
    if (value[4:0] !== 5'h06)
      fail($sformatf("BYPASS of code 0000 shifted %h", value[4:0]));
    tap_instruction(IR_IDCODE);
    check_idcode("after IDCODE");

    // trst_n in the middle of an instruction scan
    stream_patches(2, 1, 1);
    tap_step(1, 0, out, enable);
    tap_step(1, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_step(0, 0, out, enable);
    tap_step(0, 1, out, enable);
    tap_step(0, 1, out, enable);
    if (enable !== 1'b1)
      fail("tdo_en low in Shift-IR");
    pulse_trst(10.0);
    tap_step(0, 0, out, enable);
    if (enable !== 1'b0)
      fail("tdo_en high after trst_n");
    check_idcode("after trst_n in Shift-IR");
    tap_instruction(IR_STATUS);
    tap_data(12, 64'h0, value);
    if (value[11:0] !== 12'h0)
      fail($sformatf("BIST STATUS %h without a BIST run", value[11:0]));
    tap_reset();
    check_idcode("after Test-Logic-Reset by tms");
    drain("tap");
  endtask

  // phases of a BIST run
  task automatic watch_bist_phases();
    logic [31:0] data;
    logic [2:0] phase;
    int step [PARTITIONS];
    int finished;
    longint start;
    start = core_cycle;
    finished = 0;
    for (int p = 0; p < PARTITIONS; p++)
      step[p] = 0;
    while (finished < PARTITIONS) begin
      if (core_cycle - start > 8000)
        fail($sformatf("BIST phases not seen in order, steps %p", step));
      ahb_read(STATUS, data);
      for (int p = 0; p < PARTITIONS; p++) begin
        phase = data[3 * p +: 3];
        case (step[p])
          0: if (phase == 3'd5)
               step[p] = 1;
          1: if (phase == 3'd4)
               step[p] = 2;
             else if (phase != 3'd5)
               fail($sformatf("partition %0d went from BIST to phase %0d", p, phase));
          2: if (phase == 3'd0) begin
               step[p] = 3;
               finished++;
             end else if (phase != 3'd4) begin
               fail($sformatf("partition %0d went from clearing to phase %0d", p, phase));
             end
          default: ;
        endcase
      end
    end
  endtask

  // BIST runs with the core clock held between TAP reads
  task automatic read_bist_status(output logic [11:0] status);
    logic [63:0] value;
    tap_data(12, 64'h0, value);
    status = value[11:0];
  endtask

  task automatic start_held_bist(int edges);
    hold_core();
    tap_instruction(IR_BIST);
    step_core(64);
    tap_instruction(IR_STATUS);
    step_core(edges - 64);
  endtask

  // every done bit rises in the same core cycle, one cycle after its fail bit. the march alone
  // takes 2,560 cycles, so the reads start there.
  task automatic step_bist_end(logic [5:0] faulty);
    logic [11:0] status;
    int first_fail [PARTITIONS];
    int first_done [PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) begin
      first_fail[p] = -1;
      first_done[p] = -1;
    end
    start_held_bist(2560);
    status = '0;
    for (int step = 0; step < 100 && status[5:0] != 6'h3f; step++) begin
      if (step > 0)
        step_core(1);
      read_bist_status(status);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (status[6 + p] && first_fail[p] < 0)
          first_fail[p] = step;
        if (status[p] && first_done[p] < 0)
          first_done[p] = step;
      end
    end
    run_core();
    for (int p = 0; p < PARTITIONS; p++)
      $display("stepped BIST from cycle 2560: partition %0d fail seen at step %0d, done at %0d", p, first_fail[p],
               first_done[p]);
    if (status[11:6] !== faulty)
      fail($sformatf("stepped BIST fail %b with faults in partitions %b", status[11:6], faulty));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (first_done[p] < 1 || first_done[p] != first_done[0])
        fail($sformatf("stepped BIST: partition %0d done at step %0d, partition 0 at %0d", p, first_done[p],
                       first_done[0]));
      if (faulty[p] && first_fail[p] != first_done[p] - 1)
        fail($sformatf("stepped BIST: partition %0d fail at step %0d, done at %0d", p, first_fail[p],
                       first_done[p]));
    end
    wait_core(600);
  endtask

  task automatic run_bist();
    string fault;
    logic [5:0] faulty;
    logic [63:0] value;
    bit seen_done;
    int after;

    // a fault pattern without a partition hits all six
    faulty = '0;
    if ($value$plusargs("srf_sram_fault=%s", fault)) begin
      faulty = 6'h3f;
      for (int i = 0; i + 6 < fault.len(); i++)
        if (fault.substr(i, i + 5) == "u_part")
          faulty = 6'(1 << (fault.getc(i + 6) - "0"));
    end
    $display("BIST with SRAM faults in partitions %b", faulty);

    // patches in accumulation at the start are abandoned
    for (int p = 0; p < PARTITIONS; p++) begin
      scene picture;
      picture = new();
      plan_base(p, picture, random_align(), random_align());
    end
    drain("patches before BIST");
    wait_samples("before BIST");
    check_counters("before BIST", 18'o111111);

    fork
      watch_bist_phases();
      tap_instruction(IR_BIST);
    join
    for (int p = 0; p < PARTITIONS; p++)
      model.partition[p].abandon();
    tap_instruction(IR_STATUS);
    seen_done = 0;
    for (int k = 0; k < 40 && !seen_done; k++) begin
      tap_data(12, 64'h0, value);
      seen_done = (value[5:0] == 6'h3f);
    end
    $display("BIST STATUS done %b fail %b", value[5:0], value[11:6]);
    if (!seen_done)
      fail($sformatf("BIST done %b", value[5:0]));
    if (value[11:6] !== faulty)
      fail($sformatf("BIST fail %b with faults in partitions %b", value[11:6], faulty));
    wait_hclk(40);
    expect_register(STATUS, 32'h013fffff, 32'h01000000, "STATUS after BIST");
    step_bist_end(faulty);

    after = 0;
    for (int p = PARTITIONS - 1; p >= 0 && after < 2; p--)
      if (!faulty[p]) begin
        plan_patch(p, 1, after);
        after++;
      end
    drain("after BIST");
  endtask

  // main
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    power_on();

    case (test_name)
      "workload": run_workload();
      "collisions": run_collisions();
      "together": run_together();
      "segments": run_segments();
      "errors": run_errors();
      "base_cycles": run_base_cycles();
      "reset_traffic": run_reset_traffic();
      "reset_minimum": run_reset_minimum();
      "tap": run_tap();
      "bist": run_bist();
      default: fail("unknown test");
    endcase

    drain("end");
`ifdef SRF_ENABLE_CHECK
    enable_idle_end();
`endif
    check_counters("end");
    $display("patches %0d, samples %0d, cycles %0d", patches_seen, model.samples(), core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
