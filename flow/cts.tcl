# ============================================================================
# cts.tcl : clock trees, scan chains by leaf and repair
# ============================================================================

source flow/backend.tcl
source flow/clock_gates.tcl
source flow/clock_tree.tcl
source flow/scan_chains.tcl
source flow/hold_classes.tcl
load_corners $flow_dir/stitched.odb
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells $dont_use_patterns]
# Clock nets are routed on M4 to M7 (see route.tcl); the tree is estimated
# on M5 below.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# ============================================================================
# Leaf drivers of clk
# ============================================================================

# doc/clock.rst, section 1. Macro clock pins come off clk first and get leaf
# buffers of their own.
set macro_clock_pins {}
foreach iterm [[[port clk] getNet] getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins taken off the clock net: [llength $macro_clock_pins]"

# M5 has 19 ohm/um against the platform's estimate of 51 for clock wires.
set_wire_rc -clock -layer M5

# Clusters of at most 16 registers within 24 um: the 40 um of the tree
# builder's clusters left 12-register gate copies with 50 to 59 ps of leaf
# delay at SS on the release-1.1 placement, from their wire alone.
set leaf_gates [split_clock_gates [[port clk] getNet] 16 24.0]
size_leaf_gates $leaf_gates
set free_leaves [build_free_leaves [[port clk] getNet] 16 24.0]
size_free_leaves $free_leaves
set macro_leaves [build_macro_leaves $macro_clock_pins BUFx8_ASAP7_75t_L]
puts "leaf drivers: [llength $leaf_gates] clock gates, [llength $free_leaves] register leaves, [llength $macro_leaves] macro leaves"

# ============================================================================
# H-tree of clk
# ============================================================================

# From the core's centre down to boxes of at most 40 um a side, with taps of
# at most 16 leaf drivers and nodes of at most 8 taps: the level-2 node
# over the redirect pipeline drove 16 taps and was the latest branch on
# the release-1.1 placement.
build_htree [[port clk] getNet] [concat $leaf_gates $free_leaves $macro_leaves] 40.0 16 8 BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Arms over 60 um get a repeater at their midpoint (flow/clock_tree.tcl):
# on this die the root's four arms of about 106 um, and no other.
set arm_repeaters {}
foreach node [lmap inst [$block getInsts] {expr {[string match clktree_* [$inst getName]] ? $inst : [continue]}}] {
  lappend arm_repeaters {*}[repeat_long_arms $node 60.0 BUFx16f_ASAP7_75t_L]
}
puts "clock H-tree: [llength $arm_repeaters] arm repeaters: [lmap r $arm_repeaters {$r getName}]"

# The port's 82 um to the root, driven by the SDC's BUFx4, took 48.5 ps
# and reached the root with 114 ps of slew on rebuild 13's extraction
# (22.9 fF, 1.44 kohm on M7), against 35.6 ps and 72 ps on the tree
# stage's estimate. With this buffer beside the pin, rebuild 14's root
# input saw 72 ps of slew and the routed mean fell by 4.6 ps.
set port_repeater [pin_repeater [port clk] BUFx16f_ASAP7_75t_L clkport_0]
puts "clock H-tree: [$port_repeater getName] beside the clk pin"

detailed_placement
global_connect

# Levels balanced by size, from the root down: the cells of each level that
# are early get a weaker size, and late leaf drivers a stronger one.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
# Trunk cells may take 40 ps of slew at SS and leaf drivers 45 ps, which
# keeps the register clock pins under 54 ps at TT. Allowing the trunk 60 ps
# (85 ps is the clock nets' limit) left the taps further apart (probe t7).
set trunk_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach level {arm 1 2} {
  set pattern [expr {$level eq "arm" ? "clkarm_*" : "clktree_${level}_*"}]
  set nodes [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {![llength $nodes]} continue
  lassign [balance_by_size $nodes $trunk_sizes 40.0 [arrival_percentile $nodes 0.8]] before after target swapped
  puts [format "clock H-tree: level %s, %d nodes, spread %.1f to %.1f ps at SS, %d resized" $level [llength $nodes] $before $after $swapped]
}
set taps [lmap inst [$block getInsts] {expr {[string match clktap_* [$inst getName]] ? $inst : [continue]}}]
lassign [balance_by_size $taps $trunk_sizes 40.0 [arrival_percentile $taps 0.8]] before after target swapped
puts [format "clock H-tree: taps, %d, spread %.1f to %.1f ps at SS, %d resized" [llength $taps] $before $after $swapped]
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_target [arrival_percentile [concat $leaf_gates $free_leaves $macro_leaves] 0.5]
lassign [balance_by_size $leaf_gates $gate_sizes 45.0 $leaf_target] before after target swapped
puts [format "clock H-tree: leaf gates, spread %.1f to %.1f ps at SS, %d resized" $before $after $swapped]
lassign [balance_by_size [concat $free_leaves $macro_leaves] $leaf_sizes 45.0 $leaf_target] before after target swapped
puts [format "clock H-tree: leaf buffers, spread %.1f to %.1f ps at SS, %d resized" $before $after $swapped]

# ============================================================================
# pclk
# ============================================================================

# 57 registers at 10 ns: the tree builder's tree
clock_tree_synthesis \
  -clk_nets       pclk \
  -root_buf       BUFx12_ASAP7_75t_L \
  -buf_list       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -distance_between_buffers     100 \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr      none
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures tree
clock_report tree $flow_dir/cts_tree_clock.rpt
# A probe of the tree alone stops here
if {[info exists ::env(CTS_STOP)]} {
  write_db $flow_dir/tree.odb
  exit
}

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# The chains are stitched again in the order of the tree (flow/scan_chains.tcl),
# so that a QN-to-SI hop joins two flops of one leaf, with no skew between
# them, except at a leaf boundary. The buffers that the stitch stage's
# repair put on the old hops lose their loads and go.
lassign [register_offsets clk] chain_offsets
set ordered [chains_by_leaf $chain_offsets]
stitch_chains $ordered
puts "buffers of the old hops removed: [remove_unloaded_buffers]"

global_connect
detailed_placement
estimate_parasitics -placement
report_figures balanced
clock_report balanced $flow_dir/cts_balanced_clock.rpt

# ============================================================================
# Constraints again, port budgets from the tree
# ============================================================================

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_figures budgets

# ============================================================================
# Repair at both corners
# ============================================================================

# The hold margin covers the 4 to 6 ps by which a block's hold reads worse
# in the top's flat timing. Each chain's QN-to-SI hop has about as much
# clock-to-output as the 10 ps of uncertainty and the margin take, so most
# of the 12,466 shift paths need a buffer: the repair may add buffers up to
# 40% of the instances, twice the default.
set hold_margin 6
repair_design
repair_timing -setup -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_figures repaired
hold_buffer_classes cts

# ============================================================================
# Reports
# ============================================================================

write_db $flow_dir/cts.odb
clock_report cts $flow_dir/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/cts_hold_paths.rpt
