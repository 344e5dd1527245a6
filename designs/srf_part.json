{
  "top": "srf_part",
  "files": [
    "rtl/srf_pkg.sv",
    "rtl/srf_accum.sv",
    "rtl/srf_clock_gate.sv",
    "rtl/srf_front.sv",
    "rtl/srf_ingress.sv",
    "rtl/srf_issue.sv",
    "rtl/srf_kernel_store.sv",
    "rtl/srf_lane.sv",
    "rtl/srf_mbist.sv",
    "rtl/srf_parser.sv",
    "rtl/srf_part.sv",
    "rtl/srf_position.sv",
    "rtl/srf_rmw.sv",
    "rtl/srf_row_counter.sv",
    "rtl/srf_sram_256x128.sv",
    "rtl/srf_sram_256x64.sv",
    "rtl/srf_tensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689655,
      "target_ns": 0.689655
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scad_srf_tb",
    "files": [
      "rtl/scad_srf.sv",
      "rtl/srf_ahb_regs.sv",
      "rtl/srf_bist_ctrl.sv",
      "rtl/srf_clock_mux.sv",
      "rtl/srf_collect.sv",
      "rtl/srf_dispatch.sv",
      "rtl/srf_normalizer.sv",
      "rtl/srf_reciprocal.sv",
      "rtl/srf_relay.sv",
      "rtl/srf_reset_sync.sv",
      "rtl/srf_scale.sv",
      "rtl/srf_stream_in.sv",
      "rtl/srf_stream_out.sv",
      "rtl/srf_sync.sv",
      "rtl/srf_tap.sv",
      "tb/srf_model.sv",
      "tb/scad_srf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=together",
      "+test=segments",
      "+test=errors",
      "+test=base_cycles",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=tap",
      "+test=bist",
      "+test=bist +srf_sram_fault=u_part3.",
      "+test=bist +srf_sram_fault=g_bank[2]."
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/srf_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srf_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
