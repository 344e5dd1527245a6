module srf_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [17:0] phase,
  input  logic [5:0]  order_error,
  input  logic        part_error,
  input  logic        header_error,
  input  logic [5:0]  sample,
  input  logic        patch_done,
  output logic        enable
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
  localparam logic [11:0] PATCHES_ADDRESS = 12'h010;
  localparam logic [11:0] SAMPLES_ADDRESS = 12'h014;
  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(srf_pkg::LANES)};

  logic [5:0]  read_select;
  logic        write_ctrl;
  logic        write_error;
  logic        word_access;
  logic        ctrl_enable;
  logic [7:0]  error_flags;
  logic [17:0] phase_shadow;
  logic [31:0] patches_shadow;
  logic [31:0] samples_shadow;
  logic        synced;

  logic        core_link_up;
  logic        core_link_up_hclk;
  logic        link_reset_hclk;
  logic        request;
  logic        acknowledge_hclk;
  logic        acknowledge_seen;
  logic        completion;
  logic        sent_enable;
  logic        dirty;
  logic        clean_flight;

  logic        core_reset_n;
  logic        hresetn_core;
  logic        link_reset_core;
  logic        request_core;
  logic        acknowledge;
  logic [7:0]  events;
  logic [7:0]  pending;
  logic [17:0] phase_snapshot;
  logic [31:0] patches_snapshot;
  logic [31:0] samples_snapshot;
  logic [7:0]  error_snapshot;
  logic [2:0]  sample_count;
  logic [2:0]  sample_count_next;
  logic [31:0] patches;
  logic [31:0] samples;

  // address phase
  assign word_access = ahb_hsel & ahb_htrans[1] & ahb_hready & (ahb_hsize == 3'd2);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_select <= '0;
      write_ctrl <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_select[0] <= word_access & ~ahb_hwrite & (ahb_haddr == ID_ADDRESS);
      read_select[1] <= word_access & ~ahb_hwrite & (ahb_haddr == CTRL_ADDRESS);
      read_select[2] <= word_access & ~ahb_hwrite & (ahb_haddr == STATUS_ADDRESS);
      read_select[3] <= word_access & ~ahb_hwrite & (ahb_haddr == ERROR_ADDRESS);
      read_select[4] <= word_access & ~ahb_hwrite & (ahb_haddr == PATCHES_ADDRESS);
      read_select[5] <= word_access & ~ahb_hwrite & (ahb_haddr == SAMPLES_ADDRESS);
      write_ctrl <= word_access & ahb_hwrite & (ahb_haddr == CTRL_ADDRESS);
      write_error <= word_access & ahb_hwrite & (ahb_haddr == ERROR_ADDRESS);
    end
  end

  // data phase
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = ({32{read_select[0]}} & ID_VALUE)
                    | ({32{read_select[1]}} & {31'd0, ctrl_enable})
                    | ({32{read_select[2]}} & {7'd0, synced, 6'd0, phase_shadow})
                    | ({32{read_select[3]}} & {22'd0, error_flags[7:6], 2'd0, error_flags[5:0]})
                    | ({32{read_select[4]}} & patches_shadow)
                    | ({32{read_select[5]}} & samples_shadow);

  // register file
  // an error event that arrives with a write of 1 to its bit stays set
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      error_flags <= '0;
      phase_shadow <= '0;
      patches_shadow <= '0;
      samples_shadow <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      error_flags <= (error_flags & ~({8{write_error}} & {ahb_hwdata[9:8], ahb_hwdata[5:0]}))
                   | ({8{completion}} & error_snapshot);
      if (completion) begin
        phase_shadow <= phase_snapshot;
        patches_shadow <= patches_snapshot;
        samples_shadow <= samples_snapshot;
      end
    end
  end

  // handshake, hclk side
  // the link waits for the core side to leave its own reset, which follows hresetn through a synchronizer
  srf_sync #(
    .WIDTH (2)
  ) u_to_hclk (
    .clk (hclk),
    .d   ({core_link_up, acknowledge}),
    .q   ({core_link_up_hclk, acknowledge_hclk})
  );

  assign link_reset_hclk = ~hresetn | ~core_link_up_hclk;
  assign completion = acknowledge_hclk != acknowledge_seen;

  // synced needs a whole round trip that started after the last write
  always_ff @(posedge hclk) begin
    if (link_reset_hclk) begin
      request <= 1'b0;
      acknowledge_seen <= 1'b0;
      sent_enable <= 1'b0;
      dirty <= 1'b1;
      clean_flight <= 1'b0;
      synced <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_hclk;
      if (acknowledge_hclk == request) begin
        request <= ~request;
        sent_enable <= ctrl_enable;
        clean_flight <= ~write_ctrl;
      end
      if (write_ctrl) begin
        dirty <= 1'b1;
      end else if (acknowledge_hclk == request) begin
        dirty <= 1'b0;
      end
      if (write_ctrl || dirty) begin
        synced <= 1'b0;
      end else if (completion) begin
        synced <= clean_flight;
      end
    end
  end

  // handshake, core side
  srf_sync #(
    .WIDTH (2)
  ) u_to_core (
    .clk (core_clk),
    .d   ({hresetn, request}),
    .q   ({hresetn_core, request_core})
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  assign link_reset_core = ~core_reset_n | ~hresetn_core;
  assign events = {header_error, part_error, order_error};

  always_ff @(posedge core_clk) begin
    if (link_reset_core) begin
      core_link_up <= 1'b0;
      acknowledge <= 1'b0;
      enable <= 1'b0;
      pending <= '0;
      error_snapshot <= '0;
    end else begin
      core_link_up <= 1'b1;
      if (request_core != acknowledge) begin
        acknowledge <= request_core;
        enable <= sent_enable;
        pending <= '0;
        error_snapshot <= pending | events;
      end else begin
        pending <= pending | events;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core != acknowledge) begin
      phase_snapshot <= phase;
      patches_snapshot <= patches;
      samples_snapshot <= samples;
    end
  end

  // counters
  always_comb begin
    sample_count_next = 3'd0;
    for (int part = 0; part < 6; part++) begin
      sample_count_next = sample_count_next + 3'(sample[part]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sample_count <= 3'd0;
      patches <= '0;
      samples <= '0;
    end else begin
      sample_count <= sample_count_next;
      patches <= patches + 32'(patch_done);
      samples <= samples + 32'(sample_count);
    end
  end

endmodule
