source $::env(FLOW_DIR)/common/kit.tcl

# SIGN-OFF SESSION
# The Liberty files and parasitics that the level's sign-off run read for a
# mode and corner, from the run's own script. The sign-off command extracts
# the parasitics afresh, with other via resistances than the router's SPEF,
# and reads the kit's sequential libraries without the conditions on the
# clock gates' output arcs. The register nearest the mean clock arrival
# moves with either, so both are read as the run read them.
proc signoff_inputs {mode corner} {
  set script $::env(SIGNOFF_DIR)/timing/$mode/$corner/sta.tcl
  if {![file readable $script]} {
    error "hand-off constraints: the sign-off script $script cannot be read"
  }
  set file [open $script]
  set lines [split [read $file] \n]
  close $file
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach name {libs spef} {
    set line [lsearch -inline -regexp $lines "^set ::so::$name "]
    if {$line eq "" || [catch {$reader eval $line} value] || ![llength $value]} {
      interp delete $reader
      error "hand-off constraints: $script sets no $name"
    }
    dict set inputs $name $value
  }
  interp delete $reader
  return $inputs
}

# DESIGN
# LEF is read for the masters, since the mean clock arrival leaves out the
# registers of every block master (SRAMs and, at the top, the partitions).
# The hand-off's SPEF, where given, is a copy of the sign-off run's.
proc read_design {inputs} {
  read_kit_lefs
  foreach lib [dict get $inputs libs] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    read_spef [dict get $inputs spef]
  }
  report_parasitic_annotation
}

# MODE FILES
# Read as the sign-off command reads them: its variables set, the clock tree
# counted as built, each file sourced from the project's root and every clock
# propagated afterwards.
proc source_mode {config mode corner} {
  set settings [exec python3 $::env(FLOW_DIR)/common/handoff_constraints.py mode $config $mode]
  set role [dict get {SS slow TT typical FF fast} $corner]
  set variables [concat [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] [dict get $settings vars]]
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  foreach file [dict get $settings sdc] {
    uplevel #0 [list source $file]
  }
  propagate_clocks
  return [dict get $settings sdc]
}

proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

proc sha256_prefix {path} {
  string range [lindex [exec sha256sum $path] 0] 0 15
}
