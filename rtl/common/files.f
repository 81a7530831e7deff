rtl/common/potoo_pkg.sv
rtl/common/clk_gate.sv
rtl/common/sram_512x32.sv
rtl/common/sram_256x48.sv
rtl/common/sram_512x64.sv
rtl/common/sram_2p_512x32.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync_core.sv
rtl/common/reset_sync_hk.sv
rtl/common/tlm_station.sv
rtl/common/mbist_engine.sv
