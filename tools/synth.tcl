set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT_DIR)
set threads  $env(SYNTH_THREADS)

set_thread_count $threads

# LIBRARIES
# Slow corner only. Standard cells first, since the first file sets the
# units, and the macros' views last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists env(SYNTH_EXTRA_LIBS)] ? $env(SYNTH_EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# Registers keep their names, including constant and duplicate ones, so that
# the sign-off RTL checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
