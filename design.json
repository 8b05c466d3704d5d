{
  "top": "berneray",
  "files": [
    "rtl/berneray_pkg.sv",
    "rtl/rs_code_pkg.sv",
    "rtl/rs_decoder_pkg.sv",
    "rtl/circ_schedule_pkg.sv",
    "rtl/atip_biphase.sv",
    "rtl/atip_crc.sv",
    "rtl/atip_crc_serial.sv",
    "rtl/atip_framer.sv",
    "rtl/atip_position.sv",
    "rtl/atip_time_increment.sv",
    "rtl/berneray.sv",
    "rtl/berneray_core.sv",
    "rtl/circ_deinterleave.sv",
    "rtl/circ_input_fifo.sv",
    "rtl/clock_reset.sv",
    "rtl/decoder_arbiter.sv",
    "rtl/efm_framer.sv",
    "rtl/efm_frontend.sv",
    "rtl/efm_table.sv",
    "rtl/gf_inverse.sv",
    "rtl/gf_multiplier.sv",
    "rtl/mbist.sv",
    "rtl/output_mux.sv",
    "rtl/rs_chien_search.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_erasure_solver.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_word_buffer.sv",
    "rtl/rs_word_decoder.sv",
    "rtl/slot_timer.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x16.sv",
    "rtl/wobble_atip.sv",
    "rtl/wobble_pll.sv",
    "rtl/cells/clock_buffer.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/scan_gate.sv",
    "rtl/cells/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "berneray_tb",
    "files": [
      "tb/berneray_tb_pkg.sv",
      "tb/berneray_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=clean",
      "+test=errors",
      "+test=efm_sync",
      "+test=atip",
      "+test=atip_window",
      "+test=overrun",
      "+test=spi",
      "+test=resets",
      "+test=mbist",
      "+test=atip_custom"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/berneray_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/functional.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
