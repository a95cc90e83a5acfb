{
  "top": "hoiho_ctw",
  "files": [
    "build/a1/src/rtl/ctw_sync.sv",
    "build/a1/src/rtl/ctw_reset_sync.sv",
    "build/a1/src/rtl/ctw_clock_gate.sv",
    "build/a1/src/rtl/ctw_sram_2048x39.sv",
    "build/a1/src/rtl/ctw_sram_256x256.sv",
    "build/a1/src/rtl/ctw_sram_256x128.sv",
    "build/a1/src/rtl/ctw_sram_256x64.sv",
    "build/a1/src/rtl/ctw_sram_256x34.sv",
    "build/a1/src/rtl/ctw_in_fifo.sv",
    "build/a1/src/rtl/ctw_config.sv",
    "build/a1/src/rtl/ctw_stage.sv",
    "build/a1/src/rtl/ctw_pack.sv",
    "build/a1/src/rtl/ctw_axi_write.sv",
    "build/a1/src/rtl/ctw_tile_writer.sv",
    "build/a1/src/rtl/ctw_allocator.sv",
    "build/a1/src/rtl/ctw_link_banks.sv",
    "build/a1/src/rtl/ctw_hop.sv",
    "build/a1/src/rtl/ctw_head_cache.sv",
    "build/a1/src/rtl/ctw_walker.sv",
    "build/a1/src/rtl/ctw_response.sv",
    "build/a1/src/rtl/ctw_axi_read.sv",
    "build/a1/src/rtl/hoiho_ctw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "dec_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoiho_ctw_tb",
    "files": [
      "build/a1/src/model/ctw_ref_pkg.sv",
      "build/a1/src/tb/ctw_tb_pkg.sv",
      "build/a1/src/tb/ctw_scoreboard_pkg.sv",
      "build/a1/src/tb/ctw_axi_memory.sv",
      "build/a1/src/tb/ctw_decoder_driver.sv",
      "build/a1/src/tb/ctw_compositor.sv",
      "build/a1/src/tb/hoiho_ctw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_dec",
      "+test=reset_min",
      "+test=backpressure",
      "+test=slow_b",
      "+test=rewrite_read",
      "+test=config",
      "+test=cache",
      "+test=errors",
      "+test=backpressure +seed=2",
      "+test=packing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/src/model/ctw_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hoiho_ctw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
