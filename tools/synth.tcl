proc words_of {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

# sources from the level's file lists, paths relative to the repository root
proc read_file_list {list_file} {
  set sources {}
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[string match "+incdir+*" $line]} {
      foreach dir [lrange [split $line +] 2 end] {
        if {$dir ne ""} {
          read_rtl -include [file join $::env(REPO_ROOT) $dir]
        }
      }
      continue
    }
    lappend sources [file join $::env(REPO_ROOT) $line]
  }
  close $handle
  return $sources
}

set top $::env(SYNTH_TOP)

# libraries: the first sets the units, macros come last
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib [words_of SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)
foreach lef [words_of SYNTH_MACRO_LEFS] {
  read_lef -library $lef
}
set_dont_use [words_of SYNTH_DONT_USE]
set_thread_count $::env(SYNTH_THREADS)

# registers stay as written, so that the checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach list_file [words_of SYNTH_FILE_LISTS] {
  lappend sources {*}[read_file_list $list_file]
}
set blackboxes [words_of SYNTH_BLACKBOXES]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources

# the clock gate cells are instantiated behind a wrapper and kept as they are
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $::env(SYNTH_REPORT)
report_cell_usage -flat > $::env(SYNTH_CELLS)
report_checks -path_count 20 > $::env(SYNTH_PATHS)
write_netlist $::env(SYNTH_NETLIST)
