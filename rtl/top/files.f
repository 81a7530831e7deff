rtl/top/potoo_regs_pkg.sv
rtl/top/smp_ingress.sv
rtl/top/smp_buffer.sv
rtl/top/smp_bcast.sv
rtl/top/code_table.sv
rtl/top/pass_ctrl.sv
rtl/top/res_capture.sv
rtl/top/peak_search.sv
rtl/top/code_dll.sv
rtl/top/reg_port.sv
rtl/top/reg_file.sv
rtl/top/mbist_ctrl.sv
rtl/top/potoo_rng.sv
