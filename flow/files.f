+incdir+rtl/idft

rtl/rx/rx_pkg.sv
rtl/idft/idft_pkg.sv
rtl/lane/lane_pkg.sv
rtl/lane/lane_tables.sv

rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/pulse_sync.sv
rtl/common/handshake_sync.sv
rtl/common/async_fifo.sv

rtl/top/clock_reset.sv
rtl/top/rx_phy.sv
rtl/top/tx_phy.sv

rtl/rx/rx_crc.sv
rtl/rx/rx_align.sv
rtl/rx/rx_framer.sv
rtl/rx/rx_header.sv
rtl/rx/rx_splitter.sv
rtl/rx/rx_lane_writer.sv
rtl/rx/rx_core.sv

rtl/idft/idft_radix3.sv
rtl/idft/idft_radix4.sv
rtl/idft/idft_radix5.sv
rtl/idft/idft_pass.sv
rtl/idft/idft_engine.sv

rtl/lane/lane_front.sv
rtl/lane/lane_estimator.sv
rtl/lane/lane_divider.sv
rtl/lane/lane_demapper.sv
rtl/lane/lane_writer.sv
rtl/lane/lane.sv

rtl/tx/tx_core.sv

rtl/ctrl/spi_slave.sv
rtl/ctrl/ctrl_regs.sv
rtl/ctrl/ctrl_top.sv

rtl/top/deprec_top.sv
