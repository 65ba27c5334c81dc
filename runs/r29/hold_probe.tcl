# Probe for run R29: hold at FF and SS of every op_data input path of a top
# layout, with the delay cells on it. Reads PREVIOUS_DB with SPEF (or a
# placement estimate without it) in the flow's session and writes OUT, one
# line a path and corner: corner, port, slack, cells with their delays,
# endpoint, the arrival at the port (the reference register's clock) and
# at the endpoint, in ps. Not part of the flow.
source $::env(FLOW_DIR)/common/stage.tcl
set ::clock_tree_built 1
open_stage_corners
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  read_sdc $::env(SDC)
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set out [open $::env(OUT) w]
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -from [get_ports op_data*] -corner $corner -group_path_count 2000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set prev ""
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arr [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst [get_full_name [$pin instance]]
        if {[string match hold* $inst]} {
          set m [[sta::sta_to_db_inst [$pin instance]] getMaster]
          lappend cells "[$m getName]:[format %.1f [expr {($arr-$prev)*1e12}]]"
        }
      }
      set prev $arr
    }
    set sp [get_full_name [get_property $end startpoint]]
    set ep [get_full_name [get_property $end endpoint]]
    set pts [get_property $end points]
    set a0 [get_property [lindex $pts 0] arrival]
    set a1 [get_property [lindex $pts end] arrival]
    puts $out "$corner\t$sp\t[format %.2f [expr {$slack*1e12}]]\t[join $cells ,]\t$ep\t[format %.2f [expr {$a0*1e12}]]\t[format %.2f [expr {$a1*1e12}]]"
  }
}
close $out
