# ============================================================================
# stitch.tcl : scan chains stitched by location, one clock a chain
# ============================================================================

source flow/backend.tcl
load_design $::env(PLACED_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domains
# ============================================================================

source flow/scan_chains.tcl
set domains [scan_domains]

# ============================================================================
# Order by location
# ============================================================================

# Flops run along horizontal bands, left to right and back. A band of height
# h holds flops about h apart along it when h squared is the area per flop,
# so the hops are short both ways; two such heights make fewer turns.
# The band order starts at the end nearer the chain's input port.
proc snake {flops start_y} {
  set xs [lmap inst $flops {lindex [centre $inst] 0}]
  set ys [lmap inst $flops {lindex [centre $inst] 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band   [expr {max(1, int(2 * sqrt(double($width) * $height / [llength $flops])))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top    [tcl::mathfunc::max {*}$ys]
  set keyed  {}
  foreach inst $flops x $xs y $ys {
    set index [expr {abs($start_y - $bottom) <= abs($start_y - $top) ? ($y - $bottom) / $band : ($top - $y) / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The clk flops are cut into vertical strips of equal count, one a chain.
set by_x   [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [centre $inst] 0] $inst}]]
set count  [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lmap item [lrange $by_x $first $last] {lindex $item 1}]
}

# The strips are matched to the input ports from left to right.
set input_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend input_x [list [lindex [port_location [port "scan_in\[$chain\]"]] 0] $chain]
}
set port_of_strip [lmap item [lsort -integer -index 0 $input_x] {lindex $item 1}]
set ordered [lrepeat [expr {$core_chains + 1}] {}]
foreach strip $chains chain $port_of_strip {
  set start_y [lindex [port_location [port "scan_in\[$chain\]"]] 1]
  lset ordered $chain [snake $strip $start_y]
}
lset ordered $core_chains [snake [dict get $domains pclk] [lindex [port_location [port "scan_in\[$core_chains\]"]] 1]]

# ============================================================================
# Synchroniser first stages and stitch
# ============================================================================

for {set chain 0} {$chain <= $core_chains} {incr chain} {
  lset ordered $chain [follow_first_stages [lindex $ordered $chain]]
}
check_chain_ends $ordered
stitch_chains $ordered

# ============================================================================
# Repair and legal placement
# ============================================================================

# scan_en now switches, so its fanout and the chains' long hops get buffers.
read_flow_constraints
set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "stitch   worst setup slack %8.1f ps, TNS %10.1f ps, hold %8.1f ps (slow corner, ideal clocks)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set area [area_figures]
puts [format "stitch   cells %d, cell area %.1f um2, utilisation %.1f%%" [dict get $area cells] [dict get $area cell_area] [dict get $area utilisation]]

write_db $flow_dir/stitched.odb
