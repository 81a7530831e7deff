# sed script for the routed or placed netlists: every clock gate cell takes SCE from scan_mode, as in release 2.1
/^ *sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(scan_mode)/
