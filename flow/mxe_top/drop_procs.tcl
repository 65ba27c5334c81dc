# DESIGN
proc read_design {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(PART_LEF)] {
    read_lef $lef
  }
  read_def $::env(DEF)
}

# LAYER RESISTANCE
# Sheet and cut values of the kit's extraction rules, in ohms, which the
# sign-off check sets whatever the database holds. The layers named in ZERO
# are taken out.
proc set_layer_resistance {} {
  set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
            M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
  if {[info exists ::env(ZERO)]} {
    foreach layer $::env(ZERO) {
      dict set ohms $layer 1e-6
    }
  }
  set tech [ord::get_db_tech]
  dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
  }
}

# SUPPLY
proc set_supply_voltage {} {
  set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0
}

# SOURCES
# The net's own pins become plain wires, and the boxes (layer, then the
# corners in database units) become its one pin.
proc hold_net_at {port_name boxes} {
  set tech [ord::get_db_tech]
  set net [[ord::get_db_block] findNet $::env(NET)]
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
    set port [odb::dbBTerm_create $net $port_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach {layer x0 y0 x1 y1} $boxes {
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
}
