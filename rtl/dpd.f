rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_table_ram.sv
rtl/dpd_capture_ram.sv
rtl/dpd_envelope.sv
rtl/dpd_delay.sv
rtl/dpd_cmul.sv
rtl/dpd_summer.sv
rtl/dpd_fb_fifo.sv
rtl/dpd_capture.sv
rtl/dpd_packet.sv
rtl/dpd.sv
