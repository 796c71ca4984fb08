{
  "top": "gfast_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/axis_egress.sv",
    "rtl/chien_forney.sv",
    "rtl/clock_gate.sv",
    "rtl/correction_queue.sv",
    "rtl/dint_line.sv",
    "rtl/dint_readout.sv",
    "rtl/dtu_line.sv",
    "rtl/dtu_tracker.sv",
    "rtl/fec_lane.sv",
    "rtl/fec_regs.sv",
    "rtl/fin_capture.sv",
    "rtl/gfast_fec.sv",
    "rtl/kes.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/syndrome_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gfast_fec_tb",
    "files": [
      "tb/gfast_fec_if.sv",
      "tb/tb_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/gfast_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=fourlines",
      "+test=codes",
      "+test=tracker",
      "+test=control",
      "+test=resets",
      "+test=retrain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rs.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gfast_fec/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "T. B. Iliev and G. V. Hristov, Analysis of Reed-Solomon Codes: Application to Digital Video Broadcasting Systems",
      "ITU-T G.9701, Fast access to subscriber terminals (G.fast), forward error correction"
    ]
  }
}
