u_code_dll.rng_lock$_SDFFE_PP0P_/D
u_code_dll.rng_lock$_SDFFE_PP0P_/SCD
spare_g27_sdff_0/D
spare_g27_sdff_0/SCD
u_reg_file.access_rdata[8]$_SDFFE_PP0P_/D
u_reg_file.access_rdata[9]$_SDFFE_PP0P_/D
