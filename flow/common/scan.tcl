# SCAN FLOPS
# Synthesis maps to DFFHQN only. Each is replaced by the SDFH of the same
# drive and threshold, which stores D with the same polarity when SE is 0.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The instance keeps its name and nets, and SE joins scan_en.
proc swap_to_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# CLOCK DOMAINS
# Walks from a clock pin back through clock gates, buffers and inverters to
# the port or pin that drives the clock.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return [$net getName]
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A flop whose D comes, through buffers and inverters, from a flop of
# another clock is the first stage of a synchronizer.
proc first_synchronizer_stage {flop} {
  set own_clock [clock_source [$flop findITerm CLK]]
  set net [[$flop findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return [expr {[clock_source [$inst findITerm CLK]] ne $own_clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# CHAIN ORDER
# Flops are taken in bands of rows, snaking east and west, so that each link
# is short. band is the band height in microns.
proc order_by_location {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int([micron $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Splits flops into count groups of nearly equal size by x, west to east.
proc split_by_x {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [$flop getLocation] 0] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# STITCHING
# SDFH has only QN, so each link inverts. The last flop of a chain is never
# a synchronizer's first stage: it is swapped with the nearest earlier one.
proc stitch_chain {flops in_net} {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![first_synchronizer_stage [lindex $flops $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: no flop can end the chain"
  }
  if {$i != $last} {
    set keep [lindex $flops $i]
    set flops [lreplace $flops $i $i]
    lappend flops $keep
  }

  set net $in_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set block [ord::get_db_block]
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
  }
  return [list $net $flops]
}

# Drives an output port from the last link, after removing the constant
# that the RTL ties it to.
proc drive_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [$term isOutputSignal]} {
        $term disconnect
        set used 0
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc write_chain_list {file chains} {
  set out [open $file w]
  foreach {name flops} $chains {
    puts $out "chain $name [llength $flops]"
    foreach flop $flops {
      puts $out "  [$flop getName]"
    }
  }
  close $out
}

# CHAIN ORDER BY THE TREE
# Once the clock tree stands, each chain is stitched again so that the flops
# of one leaf buffer follow each other. Leaves are taken in bands of clock
# arrival at FF, the latest band first, and within a band in the placed
# order, so that a shift link never captures more than one band later than
# it launches, well inside what clock-to-Q covers, and only the few links
# between bands are long. Membership, length and both ends of every chain
# stay. band is the band's width in ps.
proc read_chain_list {file} {
  set in [open $file]
  set chains {}
  set name ""
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\S+) (\d+)$} $line -> name length]} {
      dict set chains $name {}
      dict set lengths $name $length
    } elseif {[regexp {^  (\S+)$} $line -> flop] && $name ne ""} {
      dict lappend chains $name $flop
    } else {
      error "scan: unread line in $file: $line"
    }
  }
  close $in
  dict for {name flops} $chains {
    if {[llength $flops] != [dict get $lengths $name]} {
      error "scan: chain $name in $file lists [llength $flops] flops for [dict get $lengths $name]"
    }
  }
  return $chains
}

proc order_chains_by_tree {chain_file out_file band} {
  set block [ord::get_db_block]
  set result {}
  dict for {name names} [read_chain_list $chain_file] {
    set flops {}
    foreach flop_name $names {
      set flop [$block findInst $flop_name]
      if {$flop eq "NULL"} {
        error "scan: chain $name lists $flop_name, which is not in the layout"
      }
      lappend flops $flop
    }
    set clock [clock_source [[lindex $flops 0] findITerm CLK]]
    set leaves [dict create]
    foreach flop [lrange $flops 1 end-1] {
      set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
      dict lappend leaves [$driver getInst] $flop
    }
    set keyed {}
    set place 0
    dict for {leaf members} $leaves {
      set clock_pin [get_pins [[lindex $members 0] getName]/CLK]
      set arrival [clock_pin_arrival $clock_pin $clock fast]
      lappend keyed [list [expr {-int(floor($arrival / $band))}] [incr place] $members]
    }
    set ordered [list [lindex $flops 0]]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[lindex $item 2]
    }
    lappend ordered [lindex $flops end]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set si [[lindex $ordered $i] findITerm SI]
      $si disconnect
      $si connect [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
    }
    puts "scan: chain $name stitched again over [dict size $leaves] leaf buffers"
    lappend result $name $ordered
  }
  write_chain_list $out_file $result
}
