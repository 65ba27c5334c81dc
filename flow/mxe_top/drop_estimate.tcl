read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(PART_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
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

# LAYER RESISTANCE
# Sheet and cut values of the kit's extraction rules, in ohms, which the
# sign-off check sets whatever the database holds.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
          M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
if {[info exists ::env(ZERO)]} {
  foreach layer $::env(ZERO) {
    dict set ohms $layer 1e-6
  }
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# LOADS
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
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
# The net's own pins become plain wires, and the sources become its pin.
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net drop_estimate_source]
}
set pin [odb::dbBPin_create $port]
set boxes 0
set file [open $::env(SOURCES)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr boxes
  }
}
close $file
$pin setPlacementStatus FIRM
puts "drop estimate: $::env(NET) held at $boxes boxes"

analyze_power_grid -net $::env(NET) -voltage_file $::env(STEM).voltage.csv -enable_em -em_outfile $::env(STEM).current.csv
