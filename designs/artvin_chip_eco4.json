{
  "top": "artvin_chip",
  "files": [
    "build/eco4/src/rtl/artvin_pkg.sv",
    "build/eco4/src/rtl/sync_cell.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/clock_mux.sv",
    "build/eco4/src/rtl/sram_map.sv",
    "build/eco4/src/rtl/sram_fifo.sv",
    "build/eco4/src/rtl/code_generator.sv",
    "build/eco4/src/rtl/adc_capture.sv",
    "build/eco4/src/rtl/front_end.sv",
    "build/eco4/src/rtl/sample_fanout.sv",
    "build/eco4/src/rtl/modulator.sv",
    "build/eco4/src/rtl/lane.sv",
    "build/eco4/src/rtl/channel.sv",
    "build/eco4/src/rtl/cordic_stage.sv",
    "build/eco4/src/rtl/divider_stage.sv",
    "build/eco4/src/rtl/loop_engine.sv",
    "build/eco4/src/rtl/map_drain.sv",
    "build/eco4/src/rtl/map_engine.sv",
    "build/eco4/src/rtl/record_builder.sv",
    "build/eco4/src/rtl/result_fifo.sv",
    "build/eco4/src/rtl/result_tx.sv",
    "build/eco4/src/rtl/spi_slave.sv",
    "build/eco4/src/rtl/reg_file.sv",
    "build/eco4/src/rtl/artvin_core.sv",
    "build/eco4/src/rtl/artvin_chip.sv"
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
      "build/eco4/src/model/artvin_model_pkg.sv",
      "build/eco4/src/tb/artvin_tb_pkg.sv",
      "build/eco4/src/tb/spi_host.sv",
      "build/eco4/src/tb/adc_source.sv",
      "build/eco4/src/tb/result_receiver.sv",
      "build/eco4/src/tb/artvin_tb.sv"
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
      "+test=spi_sweep",
      "+test=hysteresis",
      "+test=hysteresis_events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/artvin_model_pkg.sv",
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
