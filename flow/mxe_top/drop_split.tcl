# One rail of the top's grid, solved with each partition's power drawn as
# the sign-off solver draws it and the resistance of the layers in ZERO
# taken out. The top's own cells are left out.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(PART_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# Sheet and cut values of the kit's extraction rules, in ohms.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
          M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
foreach layer $::env(ZERO) {
  dict set ohms $layer 1e-6
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# LOADS
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxe_part"} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(PART_WATTS)
  }
}

# SOURCES
# Each bump point becomes a 2 um square on its layer, and the net's own pins
# become plain wires.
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
  set port [odb::dbBTerm_create $net drop_split_source]
}
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu 1.0]
foreach {layer x y} $::env(SOURCES) {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET)
