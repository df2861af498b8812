{
  "top": "abeokuta_bpm",
  "files": [
    "build/spare_trial/rtl/abeokuta_bpm.sv",
    "build/spare_trial/rtl/acq_control.sv",
    "build/spare_trial/rtl/adc_rx.sv",
    "build/spare_trial/rtl/async_fifo.sv",
    "build/spare_trial/rtl/baseline_update.sv",
    "build/spare_trial/rtl/bin_accumulator.sv",
    "build/spare_trial/rtl/bpm_core.sv",
    "build/spare_trial/rtl/clock_forward.sv",
    "build/spare_trial/rtl/clock_gate.sv",
    "build/spare_trial/rtl/ddr_in.sv",
    "build/spare_trial/rtl/ddr_out.sv",
    "build/spare_trial/rtl/fifo_reset.sv",
    "build/spare_trial/rtl/filter_datapath.sv",
    "build/spare_trial/rtl/frame_crc.sv",
    "build/spare_trial/rtl/loop_filter.sv",
    "build/spare_trial/rtl/mixer_low_pass.sv",
    "build/spare_trial/rtl/nco.sv",
    "build/spare_trial/rtl/output_link.sv",
    "build/spare_trial/rtl/phase_error.sv",
    "build/spare_trial/rtl/phase_queue.sv",
    "build/spare_trial/rtl/phase_tracker.sv",
    "build/spare_trial/rtl/position_engine.sv",
    "build/spare_trial/rtl/position_unit.sv",
    "build/spare_trial/rtl/register_fifo.sv",
    "build/spare_trial/rtl/resampler_lane.sv",
    "build/spare_trial/rtl/reset_sync.sv",
    "build/spare_trial/rtl/restoring_divider.sv",
    "build/spare_trial/rtl/seq_divider.sv",
    "build/spare_trial/rtl/spi_frontend.sv",
    "build/spare_trial/rtl/spi_regs.sv",
    "build/spare_trial/rtl/split_multiplier.sv",
    "build/spare_trial/rtl/sram_1p_256x32.sv",
    "build/spare_trial/rtl/sram_1p_512x64.sv",
    "build/spare_trial/rtl/sram_1p_64x64.sv",
    "build/spare_trial/rtl/sram_2p_512x32.sv",
    "build/spare_trial/rtl/sync_2ff.sv",
    "build/spare_trial/rtl/tap_multiplier.sv",
    "build/spare_trial/rtl/toggle_sync.sv"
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
