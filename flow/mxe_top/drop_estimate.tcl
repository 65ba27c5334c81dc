source $::env(FLOW_DIR)/mxe_top/drop_procs.tcl
read_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(SURVEY)]} {
  set out [open $::env(SURVEY) w]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $out "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          puts $out "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      puts $out "inst [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$box xMin] [$box yMin]"
    }
  }
  puts $out "units [$tech getDbUnitsPerMicron]"
  close $out
  exit
}

set_layer_resistance

# LOADS
set_supply_voltage
set watts [dict create]
set file [open $::env(WATTS)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 2} {
    dict set watts [lindex $line 0] [lindex $line 1]
  }
}
close $file
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
    set total [expr {$total + [dict get $watts $name]}]
  }
}
if {$loaded != [dict size $watts]} {
  error "drop estimate: [expr {[dict size $watts] - $loaded}] of the [dict size $watts] instances of $::env(WATTS) are not in $::env(DEF)"
}
puts [format "drop estimate: %d instances drawing %.3f mW" $loaded [expr {$total * 1000}]]

# SOURCES
set boxes {}
set file [open $::env(SOURCES)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5} {
    lappend boxes {*}$line
  }
}
close $file
hold_net_at drop_estimate_source $boxes
puts "drop estimate: $::env(NET) held at [expr {[llength $boxes] / 5}] boxes"

analyze_power_grid -net $::env(NET) -voltage_file $::env(STEM).voltage.csv -enable_em -em_outfile $::env(STEM).current.csv
