{
  "top": "lacewing",
  "files": [
    "rtl/adc_capture.v",
    "rtl/averager.v",
    "rtl/band_coefficients.v",
    "rtl/band_decimator.v",
    "rtl/butterfly.v",
    "rtl/cic_decimator.v",
    "rtl/clock_gate.v",
    "rtl/cmul.v",
    "rtl/cordic.v",
    "rtl/cordic_stage.v",
    "rtl/core_reset.v",
    "rtl/frame_buffer.v",
    "rtl/frontend.v",
    "rtl/host.v",
    "rtl/host_access.v",
    "rtl/host_crossing.v",
    "rtl/host_regs.v",
    "rtl/revision_field.v",
    "rtl/lacewing_core.v",
    "rtl/mixer.v",
    "rtl/nco.v",
    "rtl/reset_mux.v",
    "rtl/reset_sync.v",
    "rtl/scan_mux.v",
    "rtl/sine_table.v",
    "rtl/spi_slave.v",
    "rtl/sram_1p_1024x32.v",
    "rtl/sram_1p_512x16.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/stream_out.v",
    "rtl/sync_2ff.v",
    "rtl/track_loop.v",
    "rtl/transform.v",
    "rtl/transform_host.v",
    "rtl/twiddle_rom.v",
    "rtl/xform.v",
    "rtl/xform_schedule.v",
    "rtl/lacewing.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lacewing_tb",
    "files": [
      "tb/lacewing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bands",
      "+test=frames",
      "+test=host",
      "+test=resets",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frontend.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
