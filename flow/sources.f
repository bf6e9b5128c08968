rtl/ffts_pkg.sv
rtl/control/settings_pkg.sv
rtl/eth/eth_pkg.sv
rtl/signal/stitch_pkg.sv
rtl/capture/capture_pkg.sv
rtl/lib/cdc_sync.sv
rtl/lib/cdc_pulse.sv
rtl/lib/cdc_handshake.sv
rtl/lib/cdc_fifo.sv
rtl/lib/reg_slice.sv
rtl/lib/reset_sync.sv
rtl/control/reg_decode.sv
rtl/control/regfile.sv
rtl/control/capture_regs.sv
rtl/control/adc_align.sv
rtl/control/adc_spi.sv
rtl/control/flash_spi.sv
rtl/control/flash_boot.sv
rtl/control/flash_ctrl.sv
rtl/capture/capture_io.sv
rtl/capture/capture_core.sv
rtl/capture/adc_capture.sv
rtl/eth/eth_header_writer.sv
rtl/eth/eth_mac_rx.sv
rtl/eth/eth_mac_tx.sv
rtl/eth/eth_rx_buffer.sv
rtl/eth/eth_rx_proc.sv
rtl/eth/eth_tx_dgram.sv
rtl/eth/eth_tx_send.sv
rtl/eth/reg_bridge.sv
rtl/eth/eth_regs.sv
rtl/eth/mdio_poll.sv
rtl/eth/eth_sys.sv
rtl/eth/eth_top.sv
rtl/eth/rgmii_io.sv
rtl/signal/mult18_reg.sv
rtl/signal/fft_delay.sv
rtl/signal/fft_twiddle_rom.sv
rtl/signal/fft_stage.sv
rtl/signal/fft1024.sv
rtl/signal/corr_sdp_ram.sv
rtl/signal/pair_split.sv
rtl/signal/mismatch_corr.sv
rtl/signal/power_integ.sv
rtl/signal/meas_accum.sv
rtl/signal/frame_ctrl.sv
rtl/signal/float_scale.sv
rtl/signal/stitch_delay.sv
rtl/signal/dump_stitch.sv
rtl/system/sdram_ctrl.sv
rtl/system/dump_queue.sv
rtl/system/queue_regs.sv
rtl/system/queue_unit.sv
rtl/system/sdram_io.sv
rtl/top/subband.sv
rtl/top/clocks.sv
rtl/top/ffts_core.sv
rtl/top/ffts_top.sv
