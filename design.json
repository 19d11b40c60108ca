{
  "top": "blanding_tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_xfer.sv",
    "rtl/sram_line.sv",
    "rtl/tnr_seq.sv",
    "rtl/tnr_raw_lines.sv",
    "rtl/tnr_white_lines.sv",
    "rtl/tnr_prev_fifo.sv",
    "rtl/tnr_white_fifo.sv",
    "rtl/tnr_window.sv",
    "rtl/tnr_interp.sv",
    "rtl/tnr_noise.sv",
    "rtl/tnr_motion.sv",
    "rtl/tnr_spatial.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_remosaic.sv",
    "rtl/tnr_stats.sv",
    "rtl/tnr_regs.sv",
    "rtl/blanding_tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.9259, "target_ns": 0.9259},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tnr_tb",
    "files": ["sim/fakeram7_256x256.sv", "tb/tnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=dma",
      "+test=edges",
      "+test=halfrate",
      "+test=idle",
      "+test=malformed",
      "+test=resets",
      "+test=static",
      "+test=parked",
      "+test=resync",
      "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/func/scan.sdc",
      "constraints/func/ports.sdc",
      "constraints/func/raw.sdc",
      "constraints/func/bayer.sdc",
      "constraints/func/dma.sdc",
      "constraints/func/regs.sdc",
      "constraints/func/crossings.sdc"
    ]
  },
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "High-efficiency TV video noise reduction through adaptive spatial-temporal frame filtering",
    "Novel Bilateral Filter Approach: Image Noise Reduction with Sharpening"
  ]}
}
