# SCAN CHAINS
# Four chains on clk, split west to east, and one on ring_clk. One clock a
# chain, so no lockup latches are needed.
set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  set source [clock_source [$flop findITerm CLK]]
  switch -- $source {
    clk      { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default  { error "scan: [$flop getName] is clocked from $source" }
  }
}

set chains {}
set index 0
foreach group [split_by_x $core_flops 4] {
  set ordered [order_by_location $group 5.4]
  lassign [stitch_chain $ordered [port_net $block "scan_in\[$index\]"]] last_net ordered
  drive_port $block "scan_out\[$index\]" $last_net
  lappend chains "core$index" $ordered
  incr index
}
set ordered [order_by_location $ring_flops 5.4]
lassign [stitch_chain $ordered [port_net $block "scan_in\[4\]"]] last_net ordered
drive_port $block "scan_out\[4\]" $last_net
lappend chains ring $ordered

write_chain_list $stage_dir/scan_chains.txt $chains
foreach {name flops} $chains {
  puts "scan: chain $name has [llength $flops] flops"
}
