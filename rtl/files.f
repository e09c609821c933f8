rtl/cheget_pkg.sv
rtl/cheget_secded_encode.sv
rtl/cheget_secded_decode.sv
rtl/cheget_plru.sv
rtl/cheget_lookup.sv
rtl/cheget_check.sv
rtl/cheget_core_replay.sv
rtl/cheget_core_control.sv
rtl/cheget_store_buffer.sv
rtl/cheget_fill.sv
rtl/cheget_regs.sv
rtl/cheget_core.sv
rtl/cheget_sync.sv
rtl/cheget_reset_sync.sv
rtl/cheget_clock_gate.sv
rtl/cheget_sram_data.sv
rtl/cheget_sram_check.sv
rtl/cheget_sram_tag.sv
rtl/cheget_apb_bridge.sv
rtl/cheget_read_flip.sv
rtl/cheget_lag.sv
rtl/cheget_compare.sv
rtl/cheget_l1d.sv
