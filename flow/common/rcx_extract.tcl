# EXTRACTION BY OPENRCX
# A routed DEF extracted by OpenROAD's own extractor (OpenRCX), with the
# kit's extraction rules and the platform's via resistances (setRC.tcl), for
# the top's hold ECO (flow/mxe_top/eco_hold.tcl). The layout tool's own
# extraction reads some clock nets lighter than OpenRCX does, and a path
# between two gated branches of the 1.2 GHz top then read 5 ps more hold
# than on these parasitics.
foreach name {TECH_LEF CELL_LEFS SRAM_LEFS PART_LEF KIT_DIR RCX_DEF RCX_SPEF} {
  if {![info exists ::env($name)]} {
    error "rcx extract: $name is not set"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(PART_LEF)] {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistances in kilohms a cut, as the platform's set_layer_rc lines
# give them; the technology LEF has none.
set tech [ord::get_db_tech]
set cuts 0
set in [open $::env(KIT_DIR)/setRC.tcl]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "rcx extract: no layer $name"
    }
    $layer setResistance [expr {1000.0 * $kohms}]
    incr cuts
  }
}
close $in
if {$cuts == 0} {
  error "rcx extract: no via resistance in $::env(KIT_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "rcx extract: $cuts via resistances, wrote $::env(RCX_SPEF)"
