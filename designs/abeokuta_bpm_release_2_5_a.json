{
  "top": "abeokuta_bpm",
  "files": [
    "rtl/abeokuta_bpm.sv",
    "rtl/acq_control.sv",
    "rtl/adc_rx.sv",
    "rtl/async_fifo.sv",
    "rtl/baseline_update.sv",
    "rtl/bin_accumulator.sv",
    "rtl/bpm_core.sv",
    "rtl/clock_forward.sv",
    "rtl/clock_gate.sv",
    "rtl/ddr_in.sv",
    "rtl/ddr_out.sv",
    "rtl/fifo_reset.sv",
    "rtl/filter_datapath.sv",
    "rtl/frame_crc.sv",
    "rtl/loop_filter.sv",
    "rtl/mixer_low_pass.sv",
    "rtl/nco.sv",
    "rtl/output_link.sv",
    "rtl/phase_error.sv",
    "rtl/phase_queue.sv",
    "rtl/phase_tracker.sv",
    "rtl/position_engine.sv",
    "rtl/position_unit.sv",
    "rtl/register_fifo.sv",
    "rtl/resampler_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/restoring_divider.sv",
    "rtl/seq_divider.sv",
    "rtl/spi_frontend.sv",
    "rtl/spi_regs.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_multiplier.sv",
    "rtl/toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "abeokuta_bpm_tb",
    "files": [
      "tb/abeokuta_bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=harmonic",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_rstn",
      "+test=reset_csn",
      "+test=overflow",
      "+test=window",
      "+test=ramp",
      "+test=workload +case=drift3mhz"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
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
    "figure": "throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
