# KIT VIEWS
# One corner a session: SS unless CORNER names another.
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
  }
}

proc read_kit_libs {corner} {
  foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(PART_${corner}_LIB)]} {
    read_liberty $::env(PART_${corner}_LIB)
  }
}
