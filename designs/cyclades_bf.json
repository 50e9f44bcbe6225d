{
  "top": "cyclades_bf",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_clock_mux.sv",
    "rtl/bf_clock_buffer.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_reset_stage.sv",
    "rtl/bf_ring_node.sv",
    "rtl/bf_setting_link.sv",
    "rtl/bf_status_link.sv",
    "rtl/bf_capture.sv",
    "rtl/bf_weights.sv",
    "rtl/bf_cmul.sv",
    "rtl/bf_adder_tree.sv",
    "rtl/bf_quad_regs.sv",
    "rtl/bf_quadrant.sv",
    "rtl/bf_crossbar.sv",
    "rtl/bf_detector.sv",
    "rtl/bf_divider.sv",
    "rtl/bf_loop.sv",
    "rtl/bf_weight_engine.sv",
    "rtl/bf_track.sv",
    "rtl/bf_chbuf.sv",
    "rtl/bf_top_regs.sv",
    "rtl/bf_top_core_regs.sv",
    "rtl/bf_clock_reset.sv",
    "rtl/bf_sram_512x32.sv",
    "rtl/bf_sram_256x32.sv",
    "rtl/bf_pll.sv",
    "rtl/cyclades_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "cyclades_bf_tb",
    "files": [
      "tb/bf_tb_pkg.sv",
      "tb/bf_tb_clocks.sv",
      "tb/bf_tb_ring.sv",
      "tb/bf_tb_elem.sv",
      "tb/bf_tb_sum.sv",
      "tb/cyclades_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=resets",
      "+test=reset_length",
      "+test=reset_transfer",
      "+test=release",
      "+test=strobes",
      "+test=stalls",
      "+test=tables",
      "+test=controls",
      "+test=test_mode",
      "+test=acceptance"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "bf_quadrant",
    "bf_pll"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cyclades_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triple_interval_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}