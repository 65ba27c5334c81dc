# SRAM CLOCK SCHEDULE
# Rise arrival at a pin, midway between early and late, at one corner
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable found [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $found -> early late]} {
    error "clock: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# The registers whose outputs reach the macro's inputs, and the earliest of
# their clock arrivals at one corner
proc macro_launch_arrival {inst clock corner} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
      continue
    }
    set at [clock_pin_arrival $pin $clock $corner]
    if {$earliest eq "" || $at < $earliest} {
      set earliest $at
    }
  }
  if {$earliest eq ""} {
    error "clock: no register launches into [$inst getName]"
  }
  return $earliest
}

# The clock gate that drives a macro's clock pin, through buffers
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock: [$inst getName]/clk has no driving gate"
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [$driver getInst]
    }
    if {![string match BUF* [$master getName]]} {
      error "clock: [$inst getName]/clk is driven by [$master getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each macro's clock gate moves up its branch of the tree, one buffer at a
# time, until the macro is clocked at least advance ps before the earliest
# register that launches into it, at FF.
proc schedule_macro_clocks {clock advance} {
  foreach inst [macro_instances] {
    set clock_pin [get_pins [$inst getName]/clk]
    set launch [macro_launch_arrival $inst $clock fast]
    set gate [macro_clock_gate $inst]
    set gate_clock [$gate findITerm CLK]
    set steps 0
    while {[clock_pin_arrival $clock_pin $clock fast] > $launch - $advance} {
      set driver [[$gate_clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "clock: [$gate getName] cannot move further up the tree"
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $gate_clock disconnect
      $gate_clock connect $upper
      estimate_parasitics -placement
      incr steps
    }
    puts [format "clock: %s clocked %.1f ps before its earliest launch register at FF, gate %d buffers up" \
      [$inst getName] [expr {$launch - [clock_pin_arrival $clock_pin $clock fast]}] $steps]
  }
}

# Each macro's clock pin against its launch registers and the registers'
# mean, at SS and FF. The schedule must still hold at FF.
proc check_macro_schedule {clock advance} {
  set late 0
  foreach inst [macro_instances] {
    set clock_pin [get_pins [$inst getName]/clk]
    foreach corner {slow fast} {
      set at [clock_pin_arrival $clock_pin $clock $corner]
      set launch [macro_launch_arrival $inst $clock $corner]
      set mean [mean_clock_arrival $clock $corner]
      puts [format "clock: %s at %.1f ps (%s), %.1f ps before its earliest launch register, %.1f ps before the mean" \
        [get_full_name $clock_pin] $at $corner [expr {$launch - $at}] [expr {$mean - $at}]]
      if {$corner eq "fast" && $launch - $at < $advance - 1.0} {
        incr late
      }
    }
  }
  if {$late > 0} {
    error "clock: $late macro clock pins are less than $advance ps ahead of their launch registers at FF"
  }
}

# GATE ROOTS
# A clock gate of the next size up drives its leaf buffers itself, and the
# root buffer that the tree builder put below it is removed. The gate's own
# clock stays where the tree put it, so its enable keeps its time, and its
# registers are reached one buffer earlier. Given a flavour (L, R or SL),
# the gate takes that threshold flavour as well.
proc drive_leaves_from_gate {gate strength {flavour ""}} {
  set block [ord::get_db_block]
  set master_name [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx$strength]
  if {$flavour ne ""} {
    set master_name [regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$flavour]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no cell $master_name"
  }
  $gate swapMaster $master
  set gated [[$gate findITerm GCLK] getNet]
  set roots {}
  foreach iterm [$gated getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend roots $inst
    }
  }
  if {![llength $roots]} {
    error "clock: [$gate getName] has no root buffer below it"
  }
  set leaves 0
  foreach root $roots {
    set out [[$root findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated
        incr leaves
      }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $out
  }
  puts "clock: [$gate getName] as $master_name drives its $leaves leaf buffers"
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
