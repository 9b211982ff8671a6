{
  "top": "htd",
  "files": [
    "rtl/htd_sync.sv",
    "rtl/htd_reset_sync.sv",
    "rtl/htd_clock_gate.sv",
    "rtl/htd_sram_256x32.sv",
    "rtl/htd_sram_512x32.sv",
    "rtl/htd_fifo.sv",
    "rtl/htd_mean.sv",
    "rtl/htd_regs.sv",
    "rtl/htd_booth.sv",
    "rtl/htd_csa_tree.sv",
    "rtl/htd_bitlen.sv",
    "rtl/htd_arrays.sv",
    "rtl/htd_lane.sv",
    "rtl/htd_pass.sv",
    "rtl/htd_det_corr.sv",
    "rtl/htd_det_engine.sv",
    "rtl/htd_detect.sv",
    "rtl/htd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htd_tb",
    "files": [
      "tb/htd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+run=workload",
      "+run=symmetry_k6",
      "+run=background_k12",
      "+run=target_midstream",
      "+run=tready_random",
      "+run=scale_steps",
      "+run=clipped_texture",
      "+run=framing",
      "+run=resets",
      "+run=limits",
      "+run=anomalies",
      "+run=extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/htd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 270
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}