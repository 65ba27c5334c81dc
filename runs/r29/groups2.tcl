# Probe for run R29: least, mean and greatest clock arrival of the top's
# register groups (S1 and S2 by column, the others by unit), at FF, from
# SPEF, or from a placement or global-route estimate. Not part of the flow.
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
  if {[info exists ::env(GRT)]} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else { estimate_parasitics -placement }
  read_sdc $::env(SDC)
}
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
foreach corner {fast} {
  puts "corner $corner mean [format %.1f [mean_clock_arrival clk $corner]]"
  array unset sum; array unset cnt; array unset lo; array unset hi
  foreach inst [$block getInsts] {
    set it [$inst findITerm CLK]
    if {$it eq "NULL"} continue
    set m [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ASYNC)} $m]} continue
    set n [$inst getName]
    if {[regexp {^u_input\.gen_column\\?\[(\d)\\?\]} $n -> c]} { set g s1_$c
    } elseif {[regexp {^u_column(\d)\.(north|south)_[fb]} $n -> c]} { set g s2_$c
    } elseif {[regexp {^u_column(\d)} $n -> c]} { set g s2other_$c
    } else { regexp {^([^.]+)} $n -> g }
    if {[catch {set a [clock_pin_arrival [get_pins $n/CLK] clk $corner]}]} continue
    if {![info exists sum($g)]} { set sum($g) 0; set cnt($g) 0; set lo($g) 1e9; set hi($g) -1e9 }
    set sum($g) [expr {$sum($g)+$a}]; incr cnt($g)
    if {$a < $lo($g)} {set lo($g) $a}; if {$a > $hi($g)} {set hi($g) $a}
  }
  foreach g [lsort [array names sum]] {
    puts [format "  %-16s %5d least %6.1f mean %6.1f greatest %6.1f" $g $cnt($g) $lo($g) [expr {$sum($g)/$cnt($g)}] $hi($g)]
  }
}
