{
  "top": "artvin_chip",
  "files": [
    "rtl/artvin_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_map.sv",
    "rtl/sram_fifo.sv",
    "rtl/code_generator.sv",
    "rtl/adc_capture.sv",
    "rtl/front_end.sv",
    "rtl/sample_fanout.sv",
    "rtl/modulator.sv",
    "rtl/lane.sv",
    "rtl/channel.sv",
    "rtl/cordic_stage.sv",
    "rtl/divider_stage.sv",
    "rtl/loop_engine.sv",
    "rtl/map_drain.sv",
    "rtl/map_engine.sv",
    "rtl/record_builder.sv",
    "rtl/result_fifo.sv",
    "rtl/result_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/artvin_core.sv",
    "rtl/artvin_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "artvin_tb",
    "files": [
      "model/artvin_model_pkg.sv",
      "tb/artvin_tb_pkg.sv",
      "tb/spi_host.sv",
      "tb/adc_source.sv",
      "tb/result_receiver.sv",
      "tb/artvin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=short_code",
      "+test=reset_chip",
      "+test=reset_spi",
      "+test=reset_soft",
      "+test=fifo",
      "+test=mode_change",
      "+test=sync",
      "+test=spi_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/artvin_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_map_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
