source $::env(FLOW_DIR)/common/handoff_session.tcl
set started [clock milliseconds]

set summary $::env(SUMMARY)
set stage_dir [file dirname $summary]
set name [file rootname [file tail $summary]]
file mkdir $stage_dir

# CONSTRAINTS
# Either a resolved file read alone or the mode files read as the sign-off
# command reads them. The session is otherwise the same.
read_design [signoff_inputs $::env(MODE) $corner]
if {[info exists ::env(RESOLVED)]} {
  read_sdc $::env(RESOLVED)
  propagate_clocks
} else {
  source_mode $::env(CONFIG) $::env(MODE) $corner
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
# Worst slacks, the counts that check_setup gives and the worst setup and
# hold slack of the paths through each port, so that a port that loses its
# delay shows.
check_setup -verbose > $stage_dir/${name}_check_setup.rpt
check_setup -unconstrained_endpoints > $stage_dir/${name}_unconstrained.rpt

proc count_warnings {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set counts {}
  foreach {-> count what} [regexp -all -inline {There (?:is|are) (\d+) ([^.\n]+)} $text] {
    dict set counts [regsub -all {(\w)s\M} $what {\1}] $count
  }
  return $counts
}

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return none
  }
  format %.4f $value
}

set out [open $summary.partial w]
puts $out "worst setup slack\tps\t[slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst hold slack\tps\t[slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "total negative setup slack\tps\t[slack_text [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "total negative hold slack\tps\t[slack_text [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
set unconstrained [count_warnings $stage_dir/${name}_unconstrained.rpt]
puts $out "unconstrained endpoints\tcount\t[expr {[dict exists $unconstrained {unconstrained endpoint}] ? [dict get $unconstrained {unconstrained endpoint}] : 0}]"
dict for {what count} [count_warnings $stage_dir/${name}_check_setup.rpt] {
  puts $out "check_setup\t$what\t$count"
}

set ports 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} {
    continue
  }
  set port_name [get_full_name $port]
  puts $out "port $direction setup\t$port_name\t[slack_text [get_property $port slack_max]]"
  puts $out "port $direction hold\t$port_name\t[slack_text [get_property $port slack_min]]"
  incr ports
}
puts $out end
close $out
file rename -force $summary.partial $summary
puts "constraints timing: $name, $ports ports, worst setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, [expr {([clock milliseconds] - $started) / 1000}] s"
