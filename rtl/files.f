rtl/mbrc_sync.sv
rtl/mbrc_reset_sync.sv
rtl/mbrc_clock_gate.sv
rtl/mbrc_rf_32x46.sv
rtl/mbrc_sram_128x64.sv
rtl/mbrc_sram_64x256.sv
rtl/mbrc_mult.sv
rtl/mbrc_lane_rx.sv
rtl/mbrc_elastic_buffer.sv
rtl/mbrc_deskew.sv
rtl/mbrc_delay_line.sv
rtl/mbrc_fd_filter.sv
rtl/mbrc_image_cancel.sv
rtl/mbrc_pipe.sv
rtl/mbrc_trigger.sv
rtl/mbrc_output.sv
rtl/mbrc_axi_regs.sv
rtl/mbrc.sv
