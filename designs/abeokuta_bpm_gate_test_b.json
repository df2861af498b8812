{
  "top": "abeokuta_bpm",
  "files": [
    "build/gate_test/rtl/abeokuta_bpm.sv",
    "build/gate_test/rtl/acq_control.sv",
    "build/gate_test/rtl/adc_rx.sv",
    "build/gate_test/rtl/async_fifo.sv",
    "build/gate_test/rtl/baseline_update.sv",
    "build/gate_test/rtl/bin_accumulator.sv",
    "build/gate_test/rtl/bpm_core.sv",
    "build/gate_test/rtl/clock_forward.sv",
    "build/gate_test/rtl/clock_gate.sv",
    "build/gate_test/rtl/ddr_in.sv",
    "build/gate_test/rtl/ddr_out.sv",
    "build/gate_test/rtl/filter_datapath.sv",
    "build/gate_test/rtl/frame_crc.sv",
    "build/gate_test/rtl/loop_filter.sv",
    "build/gate_test/rtl/mixer_low_pass.sv",
    "build/gate_test/rtl/nco.sv",
    "build/gate_test/rtl/output_link.sv",
    "build/gate_test/rtl/phase_error.sv",
    "build/gate_test/rtl/phase_queue.sv",
    "build/gate_test/rtl/phase_tracker.sv",
    "build/gate_test/rtl/position_engine.sv",
    "build/gate_test/rtl/position_unit.sv",
    "build/gate_test/rtl/register_fifo.sv",
    "build/gate_test/rtl/resampler_lane.sv",
    "build/gate_test/rtl/reset_sync.sv",
    "build/gate_test/rtl/restoring_divider.sv",
    "build/gate_test/rtl/seq_divider.sv",
    "build/gate_test/rtl/spi_frontend.sv",
    "build/gate_test/rtl/spi_regs.sv",
    "build/gate_test/rtl/split_multiplier.sv",
    "build/gate_test/rtl/sram_1p_256x32.sv",
    "build/gate_test/rtl/sram_1p_512x64.sv",
    "build/gate_test/rtl/sram_1p_64x64.sv",
    "build/gate_test/rtl/sram_2p_512x32.sv",
    "build/gate_test/rtl/sync_2ff.sv",
    "build/gate_test/rtl/tap_multiplier.sv",
    "build/gate_test/rtl/toggle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "+test=workload +case=workload5",
      "+test=loop",
      "+test=harmonic",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_rstn",
      "+test=reset_csn",
      "+test=overflow",
      "+test=window +window_case=window5mhz +rational_case=rational5",
      "+test=ramp",
      "+test=window +window_case=window3mhz +rational_case=drift3mhz"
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
