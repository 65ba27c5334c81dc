# PARTITION CLOCK ARRIVAL
# The partitions' own registers are reached at the arrival at the
# partition's clock pin plus the partition's mean register arrival from its
# views' session at the same corner. Each line compares that with the
# top's own registers, for clk and ring_clk at SS and FF.
proc partition_insertion {clock corner} {
  set view [dict get {slow ss fast ff} $corner]
  set file [file join [file dirname $::env(PART_SS_LIB)] clocks_$view.rpt]
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp -line "^$clock mean register arrival \\(ps\\): (\\S+)" $text -> insertion]} {
    error "clock: no $clock arrival in $file"
  }
  return $insertion
}

proc pin_arrival {pin clock corner} {
  with_output_to_variable found [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $found -> early late]} {
    error "clock: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc report_partition_clock {file} {
  set out [open $file w]
  foreach {clock port} {clk clk ring_clk ring_clk} {
    foreach corner {slow fast} {
      set top [mean_clock_arrival $clock $corner]
      set insertion [partition_insertion $clock $corner]
      set offsets {}
      foreach inst [lsort [lmap inst [get_cells -quiet u_part*] {get_full_name $inst}]] {
        set at [pin_arrival [get_pins $inst/$port] $clock $corner]
        set offset [expr {$at + $insertion - $top}]
        lappend offsets $offset
        set line [format "%s %s %s: pin %.1f + own %.1f = %.1f ps, top registers %.1f ps, partition registers later by %.1f ps" \
          $clock $corner $inst $at $insertion [expr {$at + $insertion}] $top $offset]
        puts $out $line
      }
      set line [format "%s %s: partition registers against the top's, %.1f to %.1f ps" \
        $clock $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      puts $line
      puts $out $line
    }
  }
  close $out
}

# HOLD ON PORT PATHS ALONE
# Hold checks between two of the top's own registers (clock gates among
# them) are set aside, so that a repair after this reaches only the paths
# that start or end at a port or a partition pin. The paths are named by
# the registers' outputs, since a path from an input port counts from a
# reference register's clock pin, and a -from on the registers took those
# paths too.
proc own_register_paths {} {
  set own {}
  foreach cell [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend own $cell
    }
  }
  return [list -through [get_pins -of_objects $own -filter "direction == output"] -to $own]
}

proc hold_on_port_paths_only {} {
  set_false_path -hold {*}[own_register_paths]
}

proc hold_on_all_paths {} {
  unset_path_exceptions -hold {*}[own_register_paths]
}
