set timing_mode mbist
# hold the scan controls at their functional values, since MBIST runs with
# the chains off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# hold the macros' BIST enables at 1 to select the BIST pins. the kit's
# Liberty has no arc on A_BIST_EN and conditions none on it, so both pin sets
# stay timed and this marks the mode only.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]

source [file join [file dirname [info script]] potoo_rng.sdc]
