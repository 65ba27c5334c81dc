# One rail of the top's grid, solved with each partition's power drawn as
# the sign-off solver draws it and the resistance of the layers in ZERO
# taken out. The top's own cells are left out.
source $::env(FLOW_DIR)/mxe_top/drop_procs.tcl
read_design
set block [ord::get_db_block]

set_layer_resistance

# LOADS
set_supply_voltage
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxe_part"} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(PART_WATTS)
  }
}

# SOURCES
# Each bump point becomes a 2 um square on its layer.
set half [ord::microns_to_dbu 1.0]
set boxes {}
foreach {layer x y} $::env(SOURCES) {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  lappend boxes $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
hold_net_at drop_split_source $boxes

analyze_power_grid -net $::env(NET)
