# SRAM CLOCK PINS
# Each macro clock pin must be reached within the spread of the registers
# of its clock, at each corner, or it is clocked apart from the logic. A
# picosecond is allowed beyond either end, so that a macro that the tree
# balanced with the registers is not failed on rounding.
proc check_macro_arrivals {} {
  set misplaced 0
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set arrivals [dict values [dict get [::clock_arrival::sinks $name] $corner]]
      if {![llength $arrivals]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach pin [get_pins -quiet [$inst getName]/clk] {
          with_output_to_variable found [list report_arrival -scene $corner -digits 3 $pin]
          if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $found -> early late]} {
            continue
          }
          set at [expr {($early + $late) / 2}]
          set line [format "clock: %s at %.1f ps, registers of %s %.1f to %.1f ps (%s)" [get_full_name $pin] $at $name $low $high $corner]
          puts $line
          if {$at < $low - 1.0 || $at > $high + 1.0} {
            incr misplaced
          }
        }
      }
    }
  }
  if {$misplaced > 0} {
    error "clock: $misplaced macro clock pins lie outside their registers' arrivals"
  }
}

# CLOCK PORTS
# A clock port may drive no register without a buffer between, which a
# clock of a few registers can be left with.
proc buffer_bare_clock_ports {buffer} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set bare 0
      foreach iterm [[$bterm getNet] getITerms] {
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $name] && ![string match INV* $name]} {
          incr bare
        }
      }
      if {$bare > 0} {
        insert_buffer -buffer_cell $buffer -net [[$bterm getNet] getName] -buffer_name [get_full_name $source]_root
        puts "clock: buffer added at port [get_full_name $source] ($bare loads)"
      }
    }
  }
}

# BUFFERS AT CLOCK PINS
# A buffer just inside each listed clock pin, so that the pin's load is one
# buffer's input wherever the tree's root lands, and not the wire to it.
proc buffer_clock_pins {ports buffer inset} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock: no clock port $port to buffer"
    }
    set box [$bterm getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gaps [dict create north [expr {[micron [$die yMax]] - $y}] south [expr {$y - [micron [$die yMin]]}] \
                          west [expr {$x - [micron [$die xMin]]}] east [expr {[micron [$die xMax]] - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    switch -- $edge {
      north { set y [expr {[micron [$die yMax]] - $inset}] }
      south { set y [expr {[micron [$die yMin]] + $inset}] }
      west  { set x [expr {[micron [$die xMin]] + $inset}] }
      east  { set x [expr {[micron [$die xMax]] - $inset}] }
    }
    insert_buffer -buffer_cell $buffer -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name ${port}_pin -net_name ${port}_pin
    puts "clock: buffer at clock pin $port, ($x, $y) um"
  }
}

# LATENCY AND SKEW
# Mean arrival at the registers for each clock and corner, with the tool's
# latency and skew reports and the arrival at each macro clock pin.
proc report_clock_figures {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      set line "clock $name $corner: mean register arrival [format %.1f [mean_clock_arrival $name $corner]] ps"
      puts $line
      puts $out $line
    }
  }
  close $out
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -scenes $corner -digits 1 >> $file
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/clk] >> $file
      }
    }
  }
}
