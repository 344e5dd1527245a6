module ir_burst_window;
  longint cycles;
  longint opened;
  longint open_ps;
  longint expected_ps;

  // ends the workload run a set number of core cycles after the bench's steady window opens,
  // which is where the simulator's record of activity ends
  initial begin
    if (!$value$plusargs("ir_window_cycles=%d", cycles))
      $fatal(1, "IR WINDOW FAIL: no +ir_window_cycles");
    wait (scad_srf_tb.window_open === 1'b1);
    opened = scad_srf_tb.core_cycle;
    open_ps = longint'($realtime / 1ps);
    $display("IR WINDOW open at %0d ps, core cycle %0d", open_ps, opened);

    // the simulator records from the time that the RTL run gave
    if ($value$plusargs("ir_open_ps=%d", expected_ps) && open_ps != expected_ps) begin
      $display("IR WINDOW FAIL: opens at %0d ps, the RTL run's window at %0d ps", open_ps, expected_ps);
      $fatal(1);
    end
    while (scad_srf_tb.core_cycle < opened + cycles)
      @(posedge scad_srf_tb.core_clk);
    if (scad_srf_tb.failed) begin
      $display("IR WINDOW FAIL: the bench failed inside the window");
      $fatal(1);
    end
    if (scad_srf_tb.window_closed)
      $display("IR WINDOW note: the bench's own window closed at core cycle %0d", scad_srf_tb.window_end);
    $display("IR WINDOW close at %0d ps, core cycle %0d", longint'($realtime / 1ps), scad_srf_tb.core_cycle);
    $finish;
  end
endmodule
