# SCAN CHAINS
# Four chains of the top's own flops on clk, split west to east. The ring
# chain runs from scan_in[36] through the partitions' ring chains in ring
# order, as the RTL joins them, and then through the top's ring flops to
# scan_out[36], so that no partition input differs from the RTL.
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

set ring_out [[[$block findInst u_part7] findITerm "scan_out\[4\]"] getNet]
# The net still bears the port's name, which would tie the port to both ends in a written netlist.
$ring_out rename u_part7_ring_scan_out
set ordered [order_by_location $ring_flops 5.4]
lassign [stitch_chain $ordered $ring_out] last_net ordered
drive_port $block "scan_out\[36\]" $last_net
lappend chains ring $ordered

write_chain_list $stage_dir/scan_chains.txt $chains
foreach {name flops} $chains {
  puts "scan: chain $name has [llength $flops] flops"
}
