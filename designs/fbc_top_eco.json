{
  "top": "fbc_top",
  "files": [
    "build/eco/src/rtl/fbc_pkg.sv",
    "build/eco/src/rtl/fbc_apb_slave.sv",
    "build/eco/src/rtl/fbc_axi_reader.sv",
    "build/eco/src/rtl/fbc_axi_writer.sv",
    "build/eco/src/rtl/fbc_block_decoder.sv",
    "build/eco/src/rtl/fbc_block_reader.sv",
    "build/eco/src/rtl/fbc_clock_gate.sv",
    "build/eco/src/rtl/fbc_clock_mux.sv",
    "build/eco/src/rtl/fbc_code_fifo.sv",
    "build/eco/src/rtl/fbc_compare_node.sv",
    "build/eco/src/rtl/fbc_compare_tree.sv",
    "build/eco/src/rtl/fbc_config_pull.sv",
    "build/eco/src/rtl/fbc_dec_buffer.sv",
    "build/eco/src/rtl/fbc_dec_code_fifo.sv",
    "build/eco/src/rtl/fbc_decoder.sv",
    "build/eco/src/rtl/fbc_event_counters.sv",
    "build/eco/src/rtl/fbc_expand5.sv",
    "build/eco/src/rtl/fbc_input_buffer.sv",
    "build/eco/src/rtl/fbc_launch_register.sv",
    "build/eco/src/rtl/fbc_palette_mix.sv",
    "build/eco/src/rtl/fbc_pixel_in.sv",
    "build/eco/src/rtl/fbc_planar_channel.sv",
    "build/eco/src/rtl/fbc_quantize5.sv",
    "build/eco/src/rtl/fbc_regs.sv",
    "build/eco/src/rtl/fbc_reset_sync.sv",
    "build/eco/src/rtl/fbc_sample_out.sv",
    "build/eco/src/rtl/fbc_sram_256x64.sv",
    "build/eco/src/rtl/fbc_stall_ctrl.sv",
    "build/eco/src/rtl/fbc_status_push.sv",
    "build/eco/src/rtl/fbc_sync.sv",
    "build/eco/src/rtl/fbc_tile.sv",
    "build/eco/src/rtl/fbc_tile_anchor.sv",
    "build/eco/src/rtl/fbc_tile_endpoints.sv",
    "build/eco/src/rtl/fbc_tile_fit.sv",
    "build/eco/src/rtl/fbc_tile_lane.sv",
    "build/eco/src/rtl/fbc_tile_queue.sv",
    "build/eco/src/rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "fbc_tb",
    "files": [
      "build/eco/src/tb/fbc_tb_pkg.sv",
      "build/eco/src/tb/fbc_apb_master.sv",
      "build/eco/src/tb/fbc_axi_read_slave.sv",
      "build/eco/src/tb/fbc_axi_write_slave.sv",
      "build/eco/src/tb/fbc_pixel_source.sv",
      "build/eco/src/tb/fbc_sampler_sink.sv",
      "build/eco/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_rate",
      "+test=core_reset +seed=1",
      "+test=apb_reset",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=config",
      "+test=registers",
      "+test=stalls",
      "+test=status_clear +seed=1",
      "+test=status_race +seed=1",
      "+test=status_reset +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x64",
    "fbc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "flow/sdc/fbc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ready_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
