{
  "top": "cortona_hdrc",
  "files": [
    "rtl/cortona_clock_gate.sv",
    "rtl/cortona_sram_128x64.sv",
    "rtl/cortona_sram_256x32.sv",
    "rtl/cortona_product.sv",
    "rtl/cortona_luma_reshaper.sv",
    "rtl/cortona_chroma_reshaper.sv",
    "rtl/cortona_dequantizer.sv",
    "rtl/cortona_composer.sv",
    "rtl/cortona_tone_mapper.sv",
    "rtl/cortona_output_buffer.sv",
    "rtl/cortona_skew_fifo.sv",
    "rtl/cortona_stream_align.sv",
    "rtl/cortona_axil_slave.sv",
    "rtl/cortona_register_file.sv",
    "rtl/cortona_hdrc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417},
    {"port": "axil_clk", "period_ns": 1.6834, "target_ns": 1.6834}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cortona_hdrc_tb",
    "files": ["tb/cortona_hdrc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls +seed=1", "+test=stalls +seed=2",
                 "+test=skew", "+test=commit", "+test=race", "+test=mismatch", "+test=core_reset +then=curve_reset",
                 "+test=axil_reset", "+test=passthrough", "+test=arith"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cortona_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cortona_hdrc_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
