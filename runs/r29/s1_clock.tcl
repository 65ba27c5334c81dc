# Probe for run R29: clock arrival at FF and SS of each clock gate's pins
# and of the registers below the S1 column gates, in a top layout read with
# SPEF in the flow's session. Not part of the flow.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
set ::clock_tree_built 1
open_stage_corners
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  read_sdc $::env(SDC)
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
}
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
foreach corner {fast slow} {
  puts "corner $corner mean [format %.1f [mean_clock_arrival clk $corner]]"
  foreach name [lsort [lmap inst [get_cells -hierarchical *u_gate.u_icg] {get_full_name $inst}]] {
    set g [$block findInst $name]
    set ck [clock_pin_arrival [get_pins $name/CLK] clk $corner]
    set gck [clock_pin_arrival [get_pins $name/GCLK] clk $corner]
    # registers below
    set vals {}
    set net [[$g findITerm GCLK] getNet]
    set leaves {}
    foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend leaves [$it getInst] } }
    foreach leaf $leaves {
      set onet [[$leaf findITerm Y] getNet]
      if {$onet eq "NULL"} continue
      foreach it [$onet getITerms] {
        if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK"} {
          lappend vals [clock_pin_arrival [get_pins [[$it getInst] getName]/CLK] clk $corner]
        }
      }
    }
    set vals [lsort -real $vals]
    set n [llength $vals]
    if {$n} {
      set s 0; foreach v $vals { set s [expr {$s+$v}] }
      puts [format "%-45s %-8s CLK %6.1f GCLK %6.1f leaves %3d regs %4d least %6.1f mean %6.1f greatest %6.1f" $name [[$g getMaster] getName] $ck $gck [llength $leaves] $n [lindex $vals 0] [expr {$s/$n}] [lindex $vals end]]
    } else {
      puts [format "%-45s CLK %6.1f GCLK %6.1f leaves %3d" $name $ck $gck [llength $leaves]]
    }
  }
}
