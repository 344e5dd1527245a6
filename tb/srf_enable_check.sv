// Enables and gated clocks (specification, section "Enables and clock gating"), checked on every
// core cycle from the pins of each memory macro and each clock gate.
//
// The watchers are bound to the macro models (fakeram_256x64, fakeram_256x128), whose module and
// port names are the same in the RTL and in the netlists, and to the clock gates: srf_clock_gate
// on the RTL, and on the final netlists (SRF_ENABLE_NETLIST), where a flattened partition has its
// gates inlined as cells, the ICGx1 cells. Each watcher
// finds its partition and macro from its own instance path. The bench tells them, through this
// package, which rule applies in the coming cycle: it knows when the stream, the readout and the
// resets are quiet and when a BIST instruction was loaded.

package srf_enable_pkg;

  localparam int PARTS = 6;
  localparam int KERNEL_MACROS = 6;
  localparam int BANKS = 16;

  // set by the bench at each falling core_clk edge, for the rising edge that follows
  bit quiet = 0;        // the stream, the readout and the resets quiet for a while
  bit bist_window = 0;  // a BIST run and the clearing after it may be in progress
  bit lockstep = 0;     // quiet, in a BIST window: the macros' pins are compared across each partition
  bit rmw_window = 0;   // functional mode, away from a core reset: bank accesses pair up as RMW
  longint rmw_since = 0; // the first cycle of the current RMW window
  bit part_idle [PARTS];       // quiet, no BIST window, and the partition's banks unused for a while
  longint bank_cycle [PARTS];  // the last cycle in which a bank of the partition was enabled
  longint cycle = 0;
  longint busy_cycle = 0;
  event   idle_poll;      // a partition has turned idle

  // pins of every macro at its last rising clock edge: enable, write enable, address, and the
  // written word's class (0 all zeros, 1 all ones, 2 other)
  bit         k_ce [PARTS][KERNEL_MACROS];
  bit         k_we [PARTS][KERNEL_MACROS];
  logic [7:0] k_addr [PARTS][KERNEL_MACROS];
  logic [1:0] k_wd [PARTS][KERNEL_MACROS];
  bit         b_ce [PARTS][BANKS];
  bit         b_we [PARTS][BANKS];
  logic [7:0] b_addr [PARTS][BANKS];
  logic [1:0] b_wd [PARTS][BANKS];
  longint     k_stamp [PARTS][KERNEL_MACROS];  // the last cycle in which the macro was enabled
  longint     b_stamp [PARTS][BANKS];
  bit         k_seen [PARTS][KERNEL_MACROS];
  bit         b_seen [PARTS][BANKS];

  int     macros_seen = 0;
  int     gates_seen = 0;
  longint idle_cycles = 0;        // partition cycles judged idle
  longint rmw_pairs = 0;          // bank reads matched with their write
  longint lockstep_cycles = 0;    // quiet cycles in which the partitions' macros were compared
  longint largest_lag = 0;        // most cycles from the last bench activity to a functional access
  longint largest_gap = 0;        // in quiet cycles, most cycles from a partition's last bank access to a kernel-store access or gated clock
  bit     failed = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL: enable check: %s (cycle %0d, time %0t)", reason, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  // the number after the first occurrence of key in path, or -1
  function automatic int number_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
        return path.substr(i + key.len(), path.len() - 1).atoi();
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

  function automatic logic [1:0] word_class(bit zeros, bit ones);
    return zeros ? 2'd0 : ones ? 2'd1 : 2'd2;
  endfunction

  // quiet cycles of a BIST window: BIST and clearing drive all six kernel macros of a partition alike,
  // and all sixteen banks alike, and a kernel macro takes a BIST access only together with the banks.
  // A macro was enabled in cycle c when its stamp is c.
  function automatic void check_lockstep(longint c);
    bit kce [KERNEL_MACROS];
    bit bce [BANKS];
    lockstep_cycles++;
    for (int p = 0; p < PARTS; p++) begin
      for (int m = 0; m < KERNEL_MACROS; m++)
        kce[m] = k_stamp[p][m] == c;
      for (int b = 0; b < BANKS; b++)
        bce[b] = b_stamp[p][b] == c;
      for (int m = 1; m < KERNEL_MACROS; m++)
        if (kce[m] != kce[0] || (kce[0] && (k_we[p][m] != k_we[p][0] || k_addr[p][m] != k_addr[p][0] ||
                                            (k_we[p][0] && k_wd[p][m] != k_wd[p][0]))))
          fail($sformatf("partition %0d kernel macro %0d ce %b we %b address %h, kernel macro 0 ce %b we %b address %h, in BIST or clearing",
                         p, m, kce[m], k_we[p][m], k_addr[p][m], kce[0], k_we[p][0], k_addr[p][0]));
      for (int b = 1; b < BANKS; b++)
        if (bce[b] != bce[0] || (bce[0] && (b_we[p][b] != b_we[p][0] || b_addr[p][b] != b_addr[p][0] ||
                                            (b_we[p][0] && b_wd[p][b] != b_wd[p][0]))))
          fail($sformatf("partition %0d bank %0d ce %b we %b address %h, bank 0 ce %b we %b address %h, in BIST or clearing",
                         p, b, bce[b], b_we[p][b], b_addr[p][b], bce[0], b_we[p][0], b_addr[p][0]));
      if (kce[0] && !(bce[0] && b_we[p][0] == k_we[p][0] && b_addr[p][0] == k_addr[p][0] &&
                      (!k_we[p][0] || (k_wd[p][0] != 2'd2 && k_wd[p][0] == b_wd[p][0]))))
        fail($sformatf("partition %0d kernel macros ce 1 we %b address %h outside a BIST access (bank 0 ce %b we %b address %h)",
                       p, k_we[p][0], k_addr[p][0], bce[0], b_we[p][0], b_addr[p][0]));
      if (bce[0] && b_we[p][0] && b_wd[p][0] == 2'd2)
        fail($sformatf("partition %0d banks write a word of mixed bits at address %h in BIST or clearing", p,
                       b_addr[p][0]));
    end
  endfunction

  // ---- kernel store slot plan (specification, "Kernel store and slot plan"), functional mode ----
  // The watchers record each kernel-store access of the slot window (functional mode, from 16
  // cycles after a core reset and away from a BIST run; the kernel store takes no clearing); the
  // bench calls check_slots once a cycle. A partition is followed
  // from the first write of a base frame (row 0, column 0: macro 0, address 0), which starts the
  // frame: before that, nothing of the frame's history is known. Row r, column x lies in macro
  // r mod 6 at address 36 (r div 6) + x.
  bit         slot_window = 0;
  longint     kf_stamp [PARTS][KERNEL_MACROS];
  bit         kf_we [PARTS][KERNEL_MACROS];
  logic [7:0] kf_addr [PARTS][KERNEL_MACROS];
  bit         kf_plain [PARTS][KERNEL_MACROS];   // the written word's kernel fields (bits 63:16) are zero

  bit         s_synced [PARTS];        // a base frame has started since the window opened
  bit         s_parity_known [PARTS];
  longint     s_parity [PARTS];        // a cycle of slot A: window reads and base writes
  bit         s_pass_on [PARTS];       // a tensor pass is in progress
  int         s_pass_row [PARTS];      // the row of the pass in progress or of the last one, -1 before the first
  int         s_pass_step [PARTS];
  longint     s_pass_cycle [PARTS];    // the cycle of the pass's last window read
  int         s_base_next [PARTS];     // the pixel (36 row + column) that the next base write writes
  int         s_kernel_next [PARTS];   // the pixel that the next kernel write writes
  int         s_replay_next [PARTS];   // the pixel that the next replay read reads; 1,296 once done
  byte        s_state [PARTS][KERNEL_MACROS][256];  // 0 unwritten, 1 base written, 2 kernel written
  longint     slot_windows = 0;        // window reads matched with a tensor pass's column step
  longint     slot_kernel_writes = 0;
  longint     slot_replays = 0;
  longint     slot_lookups = 0;
  int         slot_frames = 0;

  function automatic void slots_reset();
    for (int p = 0; p < PARTS; p++) begin
      s_synced[p] = 0;
      s_parity_known[p] = 0;
    end
  endfunction

  function automatic int pixel_of(int m, logic [7:0] a);
    return (a >= 216) ? -1 : 36 * (6 * (a / 36) + m) + a % 36;
  endfunction

  function automatic void check_slots(longint c);
    for (int p = 0; p < PARTS; p++) begin
      int reads, writes, wm, rm;
      int row_low, row_high, column;
      bit same_column, slot_a, window;
      int pixel;
      reads = 0;
      writes = 0;
      wm = -1;
      rm = -1;
      row_low = 99;
      row_high = -1;
      column = -1;
      same_column = 1;
      for (int m = 0; m < KERNEL_MACROS; m++)
        if (kf_stamp[p][m] == c) begin
          if (kf_we[p][m]) begin
            writes++;
            wm = m;
          end else begin
            int px;
            reads++;
            rm = m;
            px = pixel_of(m, kf_addr[p][m]);
            if (px < 0)
              fail($sformatf("partition %0d kernel macro %0d read address %h, above the base frame", p, m, kf_addr[p][m]));
            if (column >= 0 && px % 36 != column)
              same_column = 0;
            column = px % 36;
            if (px / 36 < row_low)
              row_low = px / 36;
            if (px / 36 > row_high)
              row_high = px / 36;
          end
        end
      if (writes > 1)
        fail($sformatf("partition %0d: %0d kernel-store writes in one cycle", p, writes));
      if (reads == 2)
        fail($sformatf("partition %0d: two kernel-store reads in one cycle", p));

      // a base frame starts with the write of row 0, column 0
      if (writes == 1 && kf_plain[p][wm] && wm == 0 && kf_addr[p][wm] == 0 &&
          !(s_synced[p] && s_pass_on[p])) begin
        s_synced[p] = 1;
        s_pass_on[p] = 0;
        s_pass_row[p] = -1;
        s_base_next[p] = 0;
        s_kernel_next[p] = 0;
        s_replay_next[p] = 0;
        for (int m = 0; m < KERNEL_MACROS; m++)
          for (int a = 0; a < 256; a++)
            s_state[p][m][a] = 0;
        slot_frames++;
      end
      if (!s_synced[p])
        continue;

      window = reads >= 3;
      slot_a = s_parity_known[p] && (c - s_parity[p]) % 2 == 0;
      if (window && !s_parity_known[p]) begin
        s_parity_known[p] = 1;
        s_parity[p] = c;
        slot_a = 1;
      end

      // window reads: rows c - 2 to c + 2 clamped, one column, every second cycle through a pass
      if (s_pass_on[p] && !window && c == s_pass_cycle[p] + 2)
        fail($sformatf("partition %0d: no window read in step %0d of the pass of row %0d", p, s_pass_step[p] + 1,
                       s_pass_row[p]));
      if (window) begin
        int row;
        row = row_low == 0 ? row_high - 2 : row_low + 2;
        if (!slot_a)
          fail($sformatf("partition %0d: window reads in slot B", p));
        if (!same_column || reads != row_high - row_low + 1 ||
            reads != (row < 2 ? 3 + row : row > 33 ? 38 - row : 5) || row > 35)
          fail($sformatf("partition %0d: %0d window reads of rows %0d to %0d, not the clamped window of one column",
                         p, reads, row_low, row_high));
        if (s_pass_on[p]) begin
          if (c != s_pass_cycle[p] + 2 || row != s_pass_row[p] ||
              column != (s_pass_step[p] + 1 > 35 ? 35 : s_pass_step[p] + 1))
            fail($sformatf("partition %0d: window read of row %0d column %0d after step %0d of the pass of row %0d, %0d cycles before",
                           p, row, column, s_pass_step[p], s_pass_row[p], c - s_pass_cycle[p]));
          s_pass_step[p]++;
        end else begin
          // The pass of row c, the one after the last, starts once the base rows up to min(c + 2, 35)
          // are whole and the replay of row c - 3 has ended (the window reads of row c - 1 have ended,
          // as followed above). This comes first, since a base write that meets a window read on its
          // macro leaves a window that looks like another row's.
          int next_row;
          next_row = s_pass_row[p] + 1;
          if (s_base_next[p] < 36 * ((next_row + 2 > 35 ? 35 : next_row + 2) + 1))
            fail($sformatf("partition %0d: the pass of row %0d starts before base row %0d is whole", p, next_row,
                           next_row + 2 > 35 ? 35 : next_row + 2));
          if (s_replay_next[p] < 36 * (next_row - 2))
            fail($sformatf("partition %0d: the pass of row %0d starts before the replay of row %0d ends", p,
                           next_row, next_row - 3));
          if (row != next_row || column != 0)
            fail($sformatf("partition %0d: a pass starts at row %0d column %0d after the pass of row %0d", p, row,
                           column, s_pass_row[p]));
          s_pass_on[p] = 1;
          s_pass_row[p] = row;
          s_pass_step[p] = 0;
        end
        s_pass_cycle[p] = c;
        if (s_pass_step[p] == 37)
          s_pass_on[p] = 0;
        for (int m = 0; m < KERNEL_MACROS; m++)
          if (kf_stamp[p][m] == c && !kf_we[p][m] && s_state[p][m][kf_addr[p][m]] == 0)
            fail($sformatf("partition %0d: window read of row %0d column %0d before its base write", p,
                           pixel_of(m, kf_addr[p][m]) / 36, column));
        slot_windows++;
      end

      // a write in slot A (or before the first pass) is a base write, in slot B a kernel write
      if (writes == 1) begin
        pixel = pixel_of(wm, kf_addr[p][wm]);
        if (pixel < 0)
          fail($sformatf("partition %0d kernel macro %0d writes address %h, above the base frame", p, wm, kf_addr[p][wm]));
        else if (slot_a || !s_parity_known[p]) begin
          int next;
          next = s_pass_on[p] ? s_pass_row[p] : s_pass_row[p] + 1;
          if (!kf_plain[p][wm])
            fail($sformatf("partition %0d: base write of row %0d column %0d with kernel fields", p, pixel / 36, pixel % 36));
          if (pixel / 36 > next + 3)
            fail($sformatf("partition %0d: base write of row %0d while the pass row is %0d", p, pixel / 36, next));
          // in row order; a base segment that ends inside a row is followed by that row again
          if (pixel != s_base_next[p] && pixel != 36 * (s_base_next[p] / 36))
            fail($sformatf("partition %0d: base write of row %0d column %0d where row %0d column %0d is next", p,
                           pixel / 36, pixel % 36, s_base_next[p] / 36, s_base_next[p] % 36));
          if (s_state[p][wm][kf_addr[p][wm]] == 2)
            fail($sformatf("partition %0d: base write of row %0d column %0d after its kernel write", p, pixel / 36,
                           pixel % 36));
          s_state[p][wm][kf_addr[p][wm]] = 1;
          s_base_next[p] = pixel + 1;
        end else begin
          if (pixel != s_kernel_next[p])
            fail($sformatf("partition %0d: kernel write of row %0d column %0d where row %0d column %0d is next", p,
                           pixel / 36, pixel % 36, s_kernel_next[p] / 36, s_kernel_next[p] % 36));
          if (pixel / 36 > s_pass_row[p] || (s_pass_on[p] && pixel / 36 + 1 < s_pass_row[p]))
            fail($sformatf("partition %0d: kernel write of row %0d in the pass of row %0d", p, pixel / 36, s_pass_row[p]));
          if (s_state[p][wm][kf_addr[p][wm]] != 1)
            fail($sformatf("partition %0d: kernel write of row %0d column %0d without its base write", p, pixel / 36,
                           pixel % 36));
          s_state[p][wm][kf_addr[p][wm]] = 2;
          s_kernel_next[p] = pixel + 1;
          slot_kernel_writes++;
        end
      end

      // a single read: in slot B the replay, in order, until row 35 is replayed; then kernel lookups
      if (reads == 1) begin
        pixel = pixel_of(rm, kf_addr[p][rm]);
        if (s_replay_next[p] < 36 * 36) begin
          if (slot_a || !s_parity_known[p])
            fail($sformatf("partition %0d: a single read of row %0d column %0d in slot A before the replay ends", p,
                           pixel / 36, pixel % 36));
          else if (pixel != s_replay_next[p])
            fail($sformatf("partition %0d: replay read of row %0d column %0d where row %0d column %0d is next", p,
                           pixel / 36, pixel % 36, s_replay_next[p] / 36, s_replay_next[p] % 36));
          s_replay_next[p] = pixel + 1;
          slot_replays++;
        end else begin
          slot_lookups++;
        end
        if (pixel >= 0 && s_state[p][rm][kf_addr[p][rm]] != 2)
          fail($sformatf("partition %0d: %s read of row %0d column %0d before its kernel write", p,
                         s_replay_next[p] <= 36 * 36 && slot_lookups == 0 ? "replay" : "replay or lookup",
                         pixel / 36, pixel % 36));
      end
      if (s_replay_next[p] == 36 * 36 && s_pass_on[p])
        fail($sformatf("partition %0d: the replay of row 35 ends before the pass of row 35", p));
    end
  endfunction

  // every macro and clock gate is watched: on the RTL each srf_clock_gate, on the final netlists
  // (SRF_ENABLE_NETLIST) each ICGx1 cell
  function automatic void check_end(int gates_expected);
    if (macros_seen != PARTS * (KERNEL_MACROS + BANKS))
      fail($sformatf("%0d macros watched, expected %0d", macros_seen, PARTS * (KERNEL_MACROS + BANKS)));
`ifdef SRF_ENABLE_NETLIST
    if (gates_seen != gates_expected)
`else
    if (gates_seen != 0 && gates_seen != gates_expected)
`endif
      fail($sformatf("%0d clock gates watched, expected %0d", gates_seen, gates_expected));
    $display("slot plan: %0d base frames followed, %0d window reads matched with a pass step, %0d kernel writes, %0d replay reads and %0d kernel lookups in order",
             slot_frames, slot_windows, slot_kernel_writes, slot_replays, slot_lookups);
    $display("enable check: %0d macros, %0d clock gates; %0d idle partition cycles, %0d BIST and clearing cycles compared, %0d bank reads written back; largest lag of an access behind the stream %0d cycles, of a kernel-store access or gated clock behind the banks %0d cycles",
             macros_seen, gates_seen, idle_cycles, lockstep_cycles, rmw_pairs, largest_lag, largest_gap);
  endfunction

endpackage

// one memory macro: W is 64 for the kernel store, 128 for a bank
module srf_macro_watch #(
  parameter int W = 64
) (
  input wire         clk,
  input wire         ce_in,
  input wire         we_in,
  input wire [7:0]   addr_in,
  input wire [W-1:0] wd_in
);

  localparam bit BANK = (W == 128);

  int part = -1;
  int index = -1;

  // reads of a bank waiting for their write: cycle and address, oldest first
  longint read_cycle [$];
  logic [7:0] read_address [$];
  longint last_cycle = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    part = srf_enable_pkg::number_after(path, "u_part");
    index = srf_enable_pkg::number_after(path, BANK ? "g_bank[" : "g_macro[");
    if (part < 0 || part >= srf_enable_pkg::PARTS || index < 0 ||
        index >= (BANK ? srf_enable_pkg::BANKS : srf_enable_pkg::KERNEL_MACROS)) begin
      srf_enable_pkg::fail($sformatf("no partition and macro in the path %s", path));
    end else begin
      if (BANK ? srf_enable_pkg::b_seen[part][index] : srf_enable_pkg::k_seen[part][index])
        srf_enable_pkg::fail($sformatf("macro %s watched twice", path));
      if (BANK)
        srf_enable_pkg::b_seen[part][index] = 1;
      else
        srf_enable_pkg::k_seen[part][index] = 1;
      srf_enable_pkg::macros_seen++;
    end
  end

  // The clock pin is the core clock itself (the bench counts its edges), so only the edges at which
  // the macro is enabled need a look; every other edge is one with the enable at 0.
  always @(posedge clk iff ce_in !== 1'b0) begin
    longint c;
    c = srf_enable_pkg::cycle;
    if (part >= 0 && index >= 0) begin
      if (c == last_cycle)
        srf_enable_pkg::fail($sformatf("partition %0d %s %0d: two clock edges in core cycle %0d", part,
                                       BANK ? "bank" : "kernel macro", index, c));
      last_cycle = c;

      // idle: no enable in the partition's idle cycles
      if (srf_enable_pkg::part_idle[part])
        srf_enable_pkg::fail($sformatf("partition %0d %s %0d enabled (ce %b we %b address %h) with the partition idle",
                                       part, BANK ? "bank" : "kernel macro", index, ce_in, we_in, addr_in));
      if (!srf_enable_pkg::bist_window && c - srf_enable_pkg::busy_cycle > srf_enable_pkg::largest_lag)
        srf_enable_pkg::largest_lag = c - srf_enable_pkg::busy_cycle;
      if (!BANK && srf_enable_pkg::quiet && !srf_enable_pkg::bist_window && c - srf_enable_pkg::bank_cycle[part] > srf_enable_pkg::largest_gap)
        srf_enable_pkg::largest_gap = c - srf_enable_pkg::bank_cycle[part];

      if (BANK) begin
        srf_enable_pkg::bank_cycle[part] = c;
        // functional mode: a read at e0 is written back at e3 to the same address, and a write
        // follows a read of its address at e0 or writes zero (clearing)
        if (!srf_enable_pkg::rmw_window) begin
          read_cycle.delete();
          read_address.delete();
        end else begin
          if (read_cycle.size() > 0 && c - read_cycle[0] > 3)
            srf_enable_pkg::fail($sformatf("partition %0d bank %0d read address %h in cycle %0d and did not write it back three cycles later",
                                           part, index, read_address[0], read_cycle[0]));
          if (we_in === 1'b1) begin
            if (read_cycle.size() > 0 && c - read_cycle[0] == 3) begin
              if (addr_in !== read_address[0])
                srf_enable_pkg::fail($sformatf("partition %0d bank %0d read address %h three cycles ago and now writes address %h",
                                               part, index, read_address[0], addr_in));
              void'(read_cycle.pop_front());
              void'(read_address.pop_front());
              srf_enable_pkg::rmw_pairs++;
            end else if (wd_in !== '0 && c - 3 >= srf_enable_pkg::rmw_since) begin
              srf_enable_pkg::fail($sformatf("partition %0d bank %0d writes address %h without a read of it three cycles before",
                                             part, index, addr_in));
            end
          end else begin
            if (read_cycle.size() > 0 && c - read_cycle[0] == 3)
              srf_enable_pkg::fail($sformatf("partition %0d bank %0d read address %h three cycles ago and now reads address %h",
                                             part, index, read_address[0], addr_in));
            read_cycle.push_back(c);
            read_address.push_back(addr_in);
          end
        end
      end

      if (!BANK && srf_enable_pkg::slot_window) begin
        srf_enable_pkg::kf_stamp[part][index] = c;
        srf_enable_pkg::kf_we[part][index] = (we_in === 1'b1);
        srf_enable_pkg::kf_addr[part][index] = addr_in;
        srf_enable_pkg::kf_plain[part][index] = (wd_in[63:16] === '0);
      end

      if (srf_enable_pkg::lockstep) begin
        if (BANK) begin
          srf_enable_pkg::b_stamp[part][index] = c;
          srf_enable_pkg::b_we[part][index] = (we_in === 1'b1);
          srf_enable_pkg::b_addr[part][index] = addr_in;
          srf_enable_pkg::b_wd[part][index] = srf_enable_pkg::word_class(wd_in === '0, wd_in === '1);
        end else begin
          srf_enable_pkg::k_stamp[part][index] = c;
          srf_enable_pkg::k_we[part][index] = (we_in === 1'b1);
          srf_enable_pkg::k_addr[part][index] = addr_in;
          srf_enable_pkg::k_wd[part][index] = srf_enable_pkg::word_class(wd_in === '0, wd_in === '1);
        end
      end
    end
  end

  // a read still waiting for its write when the partition turns idle
  always @(srf_enable_pkg::idle_poll)
    if (BANK && part >= 0 && srf_enable_pkg::part_idle[part] && srf_enable_pkg::rmw_window && read_cycle.size() > 0)
      srf_enable_pkg::fail($sformatf("partition %0d bank %0d read address %h in cycle %0d and did not write it back",
                                     part, index, read_address[0], read_cycle[0]));

endmodule

// one clock gate: its clock runs in a cycle exactly when its enable (or the scan test enable) is
// high at the rising edge; on a netlist the gated clock itself is the clock, with the enable tied
module srf_gate_watch (
  input wire clk,
  input wire enable,
  input wire test_enable
);

  int part = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    part = srf_enable_pkg::number_after(path, "u_part");
    if (part < 0 || part >= srf_enable_pkg::PARTS)
      srf_enable_pkg::fail($sformatf("no partition in the path %s", path));
    srf_enable_pkg::gates_seen++;
  end

  // only the edges that the gate passes need a look
  always @(posedge clk iff (enable | test_enable) !== 1'b0) begin
    if (part >= 0 && srf_enable_pkg::quiet && !srf_enable_pkg::bist_window &&
        srf_enable_pkg::cycle - srf_enable_pkg::bank_cycle[part] > srf_enable_pkg::largest_gap)
      srf_enable_pkg::largest_gap = srf_enable_pkg::cycle - srf_enable_pkg::bank_cycle[part];
    if (part >= 0 && srf_enable_pkg::part_idle[part])
      srf_enable_pkg::fail($sformatf("clock gate %m runs (enable %b, test enable %b) with the partition idle", enable,
                                     test_enable));
  end

endmodule

bind fakeram_256x64 srf_macro_watch #(.W(64)) u_enable_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
bind fakeram_256x128 srf_macro_watch #(.W(128)) u_enable_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
`ifdef SRF_ENABLE_NETLIST
// In the final netlists each clock gate is an ICGx1 cell, whose gated clock is watched: a rising
// edge of it is a cycle in which the gate ran.
bind ICGx1_ASAP7_75t_R srf_gate_watch u_enable_watch (
  .clk(GCLK), .enable(1'b1), .test_enable(1'b0));
`else
bind srf_clock_gate srf_gate_watch u_enable_watch (
  .clk(clk), .enable(enable), .test_enable(test_enable));
`endif
