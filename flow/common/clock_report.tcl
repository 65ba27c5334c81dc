# SETTINGS
foreach name {CORNER CLOCK_GROUPS SPEF} {
  if {![info exists ::env($name)]} {
    error "clock report: $name is not set"
  }
}
if {![string is list $::env(CLOCK_GROUPS)]} {
  error "clock report: CLOCK_GROUPS is not a Tcl list"
}

# Each group is a name and a glob pattern for clock pin full names. A pin
# goes to the first group that matches it, so a group can be listed before
# a wider one that would take it.
set groups {}
foreach group $::env(CLOCK_GROUPS) {
  if {[llength $group] != 2} {
    error "clock report: CLOCK_GROUPS entry {$group} is not a name and a pattern"
  }
  lassign $group name pattern
  if {$name eq "other" || [dict exists $groups $name]} {
    error "clock report: group name $name is taken"
  }
  dict set groups $name $pattern
}

source $::env(FLOW_DIR)/common/stage.tcl

# A report of an earlier run is removed first, so that a failed run leaves
# none behind.
set view [string tolower $corner]
set report $stage_dir/clock_tree_$view.rpt
file delete $report

# TIMING SESSION
# As the views are written: the final database and its extracted wires, one
# corner a session, so that the arrivals are those of the views' clock
# reports.
set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
read_kit_libs $corner
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set clocks {clk ring_clk}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    error "clock report: no clock $clock in $::env(SDC)"
  }
}
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "clock report: $::env(SDC) does not source the sign-off clock arrival procedures"
}

proc pin_arrival {pin clock} {
  global rise
  with_output_to_variable found [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $found -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2 - [dict get $rise $clock]}]
}

proc spread {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

proc ps {value} {
  return [format %.1f $value]
}

# Rounded first, so that a figure just below zero is not printed as -0.0
proc offset {value} {
  return [format %+.1f [expr {round($value * 10) / 10.0}]]
}

# MACROS
# Their clock pins as the LEF marks them, and the register clock pins that
# start the paths to their other inputs
set block [ord::get_db_block]
set macros {}
set macro_clock_pins {}
set macro_of {}
set launch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $name
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $name/[[$iterm getMTerm] getName]
      dict set macro_of $name/[[$iterm getMTerm] getName] $name
    }
  }
  if {![llength $pins]} {
    error "clock report: macro $name has no clock pin"
  }
  dict set macro_clock_pins $name $pins

  set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] in $pins} continue
    set pin
  }]
  set starts {}
  if {[llength $inputs]} {
    set starts [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {get_full_name $pin}]
  }
  dict set launch $name $starts
}

# REGISTER ARRIVALS
# From the sinks that mean_clock_arrival averages, in the procedures that
# the constraints source. Those count the SRAM clock pins as registers,
# since the SRAM cells are not marked as macros in their libraries, so the
# macro pins are taken out here and reported with the macros.
set registers {}
set signoff_mean {}
set rise {}
foreach clock $clocks {
  dict set rise $clock [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "clock report: $clock reaches no register"
  }
  if {[dict size $found] != 1} {
    error "clock report: $clock arrivals at [dict size $found] scenes, not one"
  }
  set sinks [lindex $found 1]
  dict set signoff_mean $clock [list [::clock_arrival::mean $sinks] [dict size $sinks]]
  set arrivals {}
  dict for {pin at} $sinks {
    if {[get_full_name [$pin instance]] ni $macros} {
      dict set arrivals [get_full_name $pin] $at
    }
  }
  if {![dict size $arrivals]} {
    error "clock report: $clock reaches no register"
  }
  dict set registers $clock $arrivals
}

# MACRO ARRIVALS
set macro_arrivals {}
dict for {name pins} $macro_clock_pins {
  foreach pin $pins {
    set reached 0
    foreach clock $clocks {
      set at [pin_arrival [get_pins $pin] $clock]
      if {$at ne ""} {
        dict set macro_arrivals $clock $pin $at
        incr reached
      }
    }
    if {!$reached} {
      error "clock report: no clock arrives at macro clock pin $pin"
    }
  }
}

# SINK GROUPS
# A pattern must match a register or macro clock pin of some clock. Within a
# clock, a group that has none of its sinks is listed as such.
set members {}
set matched {}
foreach clock $clocks {
  set sinks [dict get $registers $clock]
  if {[dict exists $macro_arrivals $clock]} {
    set sinks [dict merge $sinks [dict get $macro_arrivals $clock]]
  }
  dict for {pin at} $sinks {
    set owner other
    dict for {name pattern} $groups {
      if {[string match $pattern $pin]} {
        set owner $name
        dict set matched $name 1
        break
      }
    }
    if {$owner eq "other" && ![dict exists $registers $clock $pin]} {
      continue
    }
    dict lappend members $clock,$owner $at
  }
}
dict for {name pattern} $groups {
  if {![dict exists $matched $name]} {
    error "clock report: group $name pattern $pattern matches no register or macro clock pin"
  }
}

# PARTITION INSERTION
# At the top, a partition's registers are reached at its clock pin's
# arrival plus its own mean register arrival from its views' clock report
# of the same corner.
set partitions {}
set own {}
if {$design eq "mxe_top"} {
  if {![info exists ::env(PART_SS_LIB)]} {
    error "clock report: PART_SS_LIB is not set, so the partition's views are not known"
  }
  set file [file join [file dirname $::env(PART_SS_LIB)] clocks_$view.rpt]
  if {[catch {open $file} in]} {
    error "clock report: no partition clock report $file"
  }
  set text [read $in]
  close $in
  foreach clock $clocks {
    if {![regexp -line "^$clock mean register arrival \\(ps\\): (-?\[0-9.\]+)$" $text -> insertion]} {
      error "clock report: no $clock mean register arrival in $file"
    }
    dict set own $clock $insertion
  }
  foreach name [lsort $macros] {
    if {[[[$block findInst $name] getMaster] getName] eq "mxe_part"} {
      lappend partitions $name
    }
  }
  if {![llength $partitions]} {
    error "clock report: no mxe_part instance in $design"
  }
}

# REPORT
set lines {}
lappend lines "$design at $corner, from [file tail $::env(PREVIOUS_DB)] and [file tail $::env(SPEF)]"
lappend lines "Figures in ps: rising clock pin arrivals midway between early and late, offsets against the clock's"
lappend lines "register mean, and for a macro also against the earliest register that launches to its inputs."
foreach clock $clocks {
  lassign [spread [dict values [dict get $registers $clock]]] count least mean greatest
  lappend lines ""
  lappend lines "Clock $clock"
  lappend lines "insertion: $count registers, mean [ps $mean], least [ps $least], greatest [ps $greatest], skew [ps [expr {$greatest - $least}]]"
  lassign [dict get $signoff_mean $clock] signoff sink_count
  lappend lines "mean_clock_arrival: [ps $signoff] over $sink_count sinks, [expr {$sink_count - $count}] of them macro clock pins"
  set skews {}
  foreach side {setup hold} {
    with_output_to_variable text [list report_clock_skew -clock $clock -$side -digits 1]
    if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
      error "clock report: no $side skew for $clock in report_clock_skew"
    }
    lappend skews "$side [ps $skew]"
  }
  lappend lines "report_clock_skew: [join $skews {, }]"
  puts "clock report: $design $corner $clock mean [ps $mean] ps, skew [ps [expr {$greatest - $least}]] ps, [join $skews {, }] ps"

  lappend lines ""
  lappend lines [format "%-12s %6s %8s %8s %8s %8s" group sinks least mean greatest offset]
  foreach name [concat [dict keys $groups] other] {
    if {![dict exists $members $clock,$name]} {
      lappend lines [format "%-12s none of the clock's sinks" $name]
      continue
    }
    lassign [spread [dict get $members $clock,$name]] group_count group_least group_mean group_greatest
    lappend lines [format "%-12s %6d %8s %8s %8s %8s" $name $group_count [ps $group_least] [ps $group_mean] \
      [ps $group_greatest] [offset [expr {$group_mean - $mean}]]]
  }

  if {[llength $partitions]} {
    set insertion [dict get $own $clock]
    lappend lines ""
    lappend lines [format "%-12s %8s %8s %10s %8s" partition pin own registers offset]
    foreach name $partitions {
      set at ""
      set pin [get_pins -quiet $name/$clock]
      if {[llength $pin]} {
        set at [pin_arrival $pin $clock]
      }
      if {$at eq ""} {
        error "clock report: no $clock arrival at $name/$clock"
      }
      set reached [expr {$at + $insertion}]
      lappend lines [format "%-12s %8s %8s %10s %8s" $name [ps $at] [ps $insertion] [ps $reached] [offset [expr {$reached - $mean}]]]
      puts "clock report: $design $corner $clock $name registers at [ps $reached] ps, [offset [expr {$reached - $mean}]] ps from the mean"
    }
  }

  if {![dict exists $macro_arrivals $clock]} {
    continue
  }
  lappend lines ""
  lappend lines [format "%-28s %8s %8s %9s %9s  %s" "macro clock pin" arrival "to mean" launches "to launch" "earliest launch register"]
  foreach pin [lsort [dict keys [dict get $macro_arrivals $clock]]] {
    set at [dict get $macro_arrivals $clock $pin]
    set name [dict get $macro_of $pin]
    set starts {}
    foreach start [dict get $launch $name] {
      if {[dict exists $registers $clock $start]} {
        lappend starts [list $start [dict get $registers $clock $start]]
      }
    }
    if {![llength $starts]} {
      error "clock report: no $clock register reaches the inputs of $name"
    }
    lassign [lindex [lsort -real -index 1 $starts] 0] earliest earliest_at
    lappend lines [format "%-28s %8s %8s %9d %9s  %s" $pin [ps $at] [offset [expr {$at - $mean}]] [llength $starts] \
      [offset [expr {$at - $earliest_at}]] $earliest]
    puts "clock report: $design $corner $pin at [ps $at] ps, [offset [expr {$at - $mean}]] ps from the mean, [offset [expr {$at - $earliest_at}]] ps from its earliest launch register"
  }
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts "clock report: wrote $report"
