source $::env(FLOW_DIR)/common/kit.tcl

set design    $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Netlist and wire values for a first stage. The constraints are read once
# the scan flops are in, since exceptions on replaced flops would be dropped.
proc open_netlist {} {
  global design corner
  read_kit_lefs
  read_kit_libs $corner
  read_verilog $::env(NETLIST)
  link_design $design
  source $::env(KIT_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Database of the stage before
proc open_stage {} {
  global corner
  read_db $::env(PREVIOUS_DB)
  read_kit_libs $corner
  read_sdc $::env(SDC)
  source $::env(KIT_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# The same at both corners, SS and FF
proc open_stage_corners {} {
  read_db $::env(PREVIOUS_DB)
  read_kit_corners
  read_sdc $::env(SDC)
  source $::env(KIT_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc save_stage {} {
  global design stage_dir
  write_def $stage_dir/$design.def
  write_verilog $stage_dir/$design.v
  # The database last, since make takes it as the stage's result
  write_db $stage_dir/$design.odb
}

# Plain filler cells of each threshold flavour in the libraries read
proc plain_fillers {} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^FILLER(xp5)?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  return [lsort $fillers]
}

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
