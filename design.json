{
  "top": "mctf",
  "files": [
    "rtl/mctf_pkg.sv",
    "rtl/mctf_sync.sv",
    "rtl/mctf_reset_sync.sv",
    "rtl/mctf_clock_gate.sv",
    "rtl/mctf_skid.sv",
    "rtl/mctf_sram_128x64.sv",
    "rtl/mctf_sram_256x64.sv",
    "rtl/mctf_ring_node.sv",
    "rtl/mctf_ring_regs.sv",
    "rtl/mctf_ring_cross.sv",
    "rtl/mctf_ring.sv",
    "rtl/mctf_vstore.sv",
    "rtl/mctf_win_fill.sv",
    "rtl/mctf_align.sv",
    "rtl/mctf_win_sched.sv",
    "rtl/mctf_refine_sixtap.sv",
    "rtl/mctf_refine_sadrow.sv",
    "rtl/mctf_refine_best.sv",
    "rtl/mctf_refine_array.sv",
    "rtl/mctf_refine_half.sv",
    "rtl/mctf_refine_quarter.sv",
    "rtl/mctf_refine.sv",
    "rtl/mctf_rdseq.sv",
    "rtl/mctf_primebuf.sv",
    "rtl/mctf_rowbuf.sv",
    "rtl/mctf_hfilt.sv",
    "rtl/mctf_vfilt.sv",
    "rtl/mctf_interp.sv",
    "rtl/mctf_blend.sv",
    "rtl/mctf_tfilt.sv",
    "rtl/mctf_predict.sv",
    "rtl/mctf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctf_tb",
    "files": [
      "tb/mctf_case_pkg.sv",
      "tb/mctf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unrelated",
      "+test=fracpos",
      "+test=edges",
      "+test=stalls +seed=1 +seeds=2",
      "+test=stalls +seed=22",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=ring",
      "+test=pairing",
      "+test=park"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mctf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
