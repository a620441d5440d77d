{
  "top": "artvin_chip",
  "files": [
    "build/grade125/src/rtl/artvin_pkg.sv",
    "build/grade125/src/rtl/sync_cell.sv",
    "build/grade125/src/rtl/reset_sync.sv",
    "build/grade125/src/rtl/clock_gate.sv",
    "build/grade125/src/rtl/clock_mux.sv",
    "build/grade125/src/rtl/sram_map.sv",
    "build/grade125/src/rtl/sram_fifo.sv",
    "build/grade125/src/rtl/code_generator.sv",
    "build/grade125/src/rtl/adc_capture.sv",
    "build/grade125/src/rtl/front_end.sv",
    "build/grade125/src/rtl/sample_fanout.sv",
    "build/grade125/src/rtl/modulator.sv",
    "build/grade125/src/rtl/reset_stage.sv",
    "build/grade125/src/rtl/lane.sv",
    "build/grade125/src/rtl/channel.sv",
    "build/grade125/src/rtl/cordic_stage.sv",
    "build/grade125/src/rtl/divider_stage.sv",
    "build/grade125/src/rtl/loop_engine.sv",
    "build/grade125/src/rtl/map_drain.sv",
    "build/grade125/src/rtl/map_engine.sv",
    "build/grade125/src/rtl/record_builder.sv",
    "build/grade125/src/rtl/result_fifo.sv",
    "build/grade125/src/rtl/result_tx.sv",
    "build/grade125/src/rtl/spi_slave.sv",
    "build/grade125/src/rtl/reg_file.sv",
    "build/grade125/src/rtl/artvin_core.sv",
    "build/grade125/src/rtl/artvin_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 8,
      "target_ns": 8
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
      "build/grade125/src/model/artvin_model_pkg.sv",
      "build/grade125/src/tb/artvin_tb_pkg.sv",
      "build/grade125/src/tb/spi_host.sv",
      "build/grade125/src/tb/adc_source.sv",
      "build/grade125/src/tb/result_receiver.sv",
      "build/grade125/src/tb/artvin_tb.sv"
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
  "model": "build/grade125/src/model/artvin_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade125.mk",
    "sdc": [
      "constraints/grade125/func.sdc"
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
