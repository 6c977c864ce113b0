{
  "top": "fbc_tile",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_quantize5.sv",
    "rtl/fbc_expand5.sv",
    "rtl/fbc_palette_mix.sv",
    "rtl/fbc_planar_channel.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_tile.sv",
    "rtl/fbc_tile_anchor.sv",
    "rtl/fbc_tile_endpoints.sv",
    "rtl/fbc_tile_fit.sv",
    "rtl/fbc_tile_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "rtl/fbc_apb_slave.sv",
      "rtl/fbc_axi_reader.sv",
      "rtl/fbc_axi_writer.sv",
      "rtl/fbc_block_decoder.sv",
      "rtl/fbc_block_reader.sv",
      "rtl/fbc_clock_mux.sv",
      "rtl/fbc_code_fifo.sv",
      "rtl/fbc_compare_node.sv",
      "rtl/fbc_compare_tree.sv",
      "rtl/fbc_config_pull.sv",
      "rtl/fbc_dec_buffer.sv",
      "rtl/fbc_dec_code_fifo.sv",
      "rtl/fbc_decoder.sv",
      "rtl/fbc_event_counters.sv",
      "rtl/fbc_input_buffer.sv",
      "rtl/fbc_launch_register.sv",
      "rtl/fbc_pixel_in.sv",
      "rtl/fbc_regs.sv",
      "rtl/fbc_reset_sync.sv",
      "rtl/fbc_reset_synchronizer.sv",
      "rtl/fbc_sample_out.sv",
      "rtl/fbc_sram_256x64.sv",
      "rtl/fbc_stall_ctrl.sv",
      "rtl/fbc_status_push.sv",
      "rtl/fbc_sync.sv",
      "rtl/fbc_tile_queue.sv",
      "rtl/fbc_top.sv",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_apb_master.sv",
      "tb/fbc_axi_read_slave.sv",
      "tb/fbc_axi_write_slave.sv",
      "tb/fbc_pixel_source.sv",
      "tb/fbc_sampler_sink.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_w3",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/fbc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
