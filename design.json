{
  "top": "hoiho_ctw",
  "files": [
    "rtl/ctw_sync.sv",
    "rtl/ctw_reset_sync.sv",
    "rtl/ctw_clock_gate.sv",
    "rtl/ctw_sram_2048x39.sv",
    "rtl/ctw_sram_256x256.sv",
    "rtl/ctw_sram_256x128.sv",
    "rtl/ctw_sram_256x64.sv",
    "rtl/ctw_sram_256x34.sv",
    "rtl/ctw_in_fifo.sv",
    "rtl/ctw_config.sv",
    "rtl/ctw_stage.sv",
    "rtl/ctw_pack.sv",
    "rtl/ctw_axi_write.sv",
    "rtl/ctw_tile_writer.sv",
    "rtl/ctw_allocator.sv",
    "rtl/ctw_link_banks.sv",
    "rtl/ctw_hop.sv",
    "rtl/ctw_head_cache.sv",
    "rtl/ctw_walker.sv",
    "rtl/ctw_response.sv",
    "rtl/ctw_axi_read.sv",
    "rtl/hoiho_ctw.sv"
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
      "model/ctw_ref_pkg.sv",
      "tb/ctw_tb_pkg.sv",
      "tb/ctw_scoreboard_pkg.sv",
      "tb/ctw_axi_memory.sv",
      "tb/ctw_decoder_driver.sv",
      "tb/ctw_compositor.sv",
      "tb/hoiho_ctw_tb.sv"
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
  "model": "model/ctw_ref_pkg.sv",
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
