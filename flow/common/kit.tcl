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

# Setup at SS and hold at FF in one session, once the clock tree is to be built
proc read_kit_corners {} {
  define_corners slow fast
  foreach {name corner} {slow SS fast FF} {
    foreach lib $::env(${corner}_LIBS) {
      read_liberty -corner $name $lib
    }
    if {[info exists ::env(PART_${corner}_LIB)]} {
      read_liberty -corner $name $::env(PART_${corner}_LIB)
    }
  }
}
