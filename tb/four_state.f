rtl/abeokuta_bpm.sv
rtl/bpm_core.sv
rtl/acq_control.sv
rtl/adc_rx.sv
rtl/async_fifo.sv
rtl/baseline_update.sv
rtl/bin_accumulator.sv
rtl/clock_forward.sv
rtl/clock_gate.sv
rtl/ddr_in.sv
rtl/ddr_out.sv
rtl/fifo_reset.sv
rtl/filter_datapath.sv
rtl/frame_crc.sv
rtl/loop_filter.sv
rtl/mixer_low_pass.sv
rtl/nco.sv
rtl/output_link.sv
rtl/phase_error.sv
rtl/phase_queue.sv
rtl/phase_tracker.sv
rtl/position_engine.sv
rtl/position_unit.sv
rtl/register_fifo.sv
rtl/resampler_lane.sv
rtl/reset_sync.sv
rtl/restoring_divider.sv
rtl/seq_divider.sv
rtl/spi_frontend.sv
rtl/spi_regs.sv
rtl/split_multiplier.sv
rtl/sram_1p_256x32.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_64x64.sv
rtl/sram_2p_512x32.sv
rtl/sync_2ff.sv
rtl/tap_multiplier.sv
rtl/toggle_sync.sv
tb/abeokuta_bpm_tb.sv
