# ============================================================================
# cts.tcl : clock trees, macro clock pins and repair at both corners
# ============================================================================

source flow/backend.tcl
source flow/clock_leaves.tcl
source flow/port_leaves.tcl
source flow/port_registers.tcl
source flow/port_trunks.tcl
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
# Macro clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers; their pins rejoin the register tree afterwards.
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

# ============================================================================
# Clock tree
# ============================================================================

# M5 has 19 ohm/um against the platform's estimate of 51 for clock wires.
# BUFx12 and BUFx8 in LVT drive the trunk and the leaves; levels are
# balanced so that branches behind clock gates match the free ones. The
# dummy loads that balancing would add are CKINVDC cells, which have no
# layout in the platform's LEFs. Buffers every 100 um keep long trunk wires
# inside the balancing; clusters of 16 sinks within 40 um gave a spread of
# 85 ps at FF against 140 with the defaults and a wire repair afterwards.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf       BUFx12_ASAP7_75t_L \
  -buf_list       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -distance_between_buffers     100 \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr      none
global_connect

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Buffers of the clk tree ahead of any clock gate that drive registers
proc free_leaf_buffers {} {
  set leaves  {}
  set pending [list [[port clk] getNet]]
  set seen    [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside the nearest such leaf buffer,
# driven from the leaf buffer's input: it sees the registers' arrival, and
# the wire to the macro's pin loads no register leaf.
set leaves [free_leaf_buffers]
puts "free leaf buffers of clk: [llength $leaves]"
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro iterms} $macro_pins {
  set box  [[lindex $iterms 0] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "  %s: [join [lmap iterm $iterms {[$iterm getMTerm] getName}] {, }] on %s beside %s, %.1f um away" \
    $macro [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures tree
clock_report tree $flow_dir/cts_tree_clock.rpt

# ============================================================================
# Leaf buffers far from their registers
# ============================================================================

# Sign-off holds the slew at every register clock pin to 60 ps at TT; the
# tree builder leaves some leaf buffers of gated branches beside their
# gate, up to 70 um from their registers (flow/clock_leaves.tcl). A leaf
# with a clock pin over 55 ps at SS moves to the middle of its registers,
# here in the tree stage, so that every later stage sees the tree as built.
set moved_leaves [move_slow_leaf_buffers 55]
puts "leaf buffers moved beside their registers: [llength $moved_leaves]"
estimate_parasitics -placement

# ============================================================================
# Gated branches
# ============================================================================

# Registers behind a clock gate, through the buffers of its branch
proc gated_registers {gate} {
  set registers {}
  set pending   [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]
      } elseif {[string match BUF* $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# The tree builder leaves branches behind clock gates up to 40 ps early at
# FF. Buffers ahead of a gate's clock pin delay its branch towards the mean
# of all registers; a BUFx4 adds about 12 ps there. Two rounds correct the
# estimate of the first.
set delay_cell  BUFx4_ASAP7_75t_L
set buffer_step 12.0
set inserted    0
for {set round 1} {$round <= 2} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [string map {\\ ""} [get_full_name $pin]] [expr {1e12 * [dict get $corners fast]}]
  }
  set target [expr {1e12 * [dict get $means fast]}]
  set moved  0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set times [lmap pin [gated_registers $gate] {expr {[dict exists $latency $pin] ? [dict get $latency $pin] : [continue]}}]
    if {![llength $times]} continue
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set needed [expr {int(($target - $mean) / $buffer_step)}]
    for {set count 0} {$count < $needed} {incr count} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$gate getName]/CLK"] \
        -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
      incr inserted
    }
    if {$needed > 0} { incr moved }
  }
  puts [format "gated branches, round %d: mean arrival %.1f ps at FF, %d gates delayed, %d buffers in all" $round $target $moved $inserted]
  estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement

# ============================================================================
# Port-path registers on leaves of their own
# ============================================================================

# doc/clock.rst, section 1: the registers of each port bus on leaf buffers
# of their own, placed among them and fed from the tree net above their old
# leaves (flow/port_leaves.tcl). Where a group is still late, the tree
# buffer that feeds it is copied at its place for the late leaves alone
# (split_late_leaf_drivers, flow/port_registers.tcl), in up to two rounds:
# each net is then shorter and lighter. Feeding late groups from the net one
# level up instead made them later still on the pass-5 placement (+20 to
# +32 ps for cmd_data), since the upper nets are longer. A group earlier
# than 10 ps, half the 20 ps window of the plan, then gets delay buffers
# ahead of its leaf, in two rounds, the second correcting the first's
# estimate of a buffer's delay.
set port_leaves [group_port_registers clk]

# The free port leaves of each bus, at most 8 within 60 um, get a trunk
# buffer among them, fed from a tap on the path from the clock port chosen
# by measured arrival (flow/port_trunks.tcl). The first choice aims each
# trunk 10 ps early, about one delay buffer; up to four more rounds raise a
# trunk still more than 5 ps late by one tap, and two rounds of delay
# buffers ahead of the trunks take the early ones to within half a buffer
# of the mean. Feeds take a repeater every 100 um, the builder's own
# distance between buffers.
set trunks [feed_port_leaves_from_trunks clk $port_leaves 8 60.0 100.0]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  lassign [retap_port_trunks clk $trunks 100.0 [expr {$round == 1}] 10.0 5.0] trunks moved worst
  if {!$moved} break
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {![delay_early_port_trunks clk $trunks 6.0 $delay_cell 18.0 $buffer_step]} break
}
estimate_parasitics -placement
lassign [port_leaf_offsets clk $port_leaves] group_offsets worst_group
puts [format "port leaves: worst group %.1f ps from the mean after the trunks" $worst_group]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {![llength [split_late_leaf_drivers clk 10.0]]} break
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {![delay_early_port_leaves clk $port_leaves 10.0 $delay_cell 18.0 $buffer_step]} break
}
estimate_parasitics -placement
lassign [port_leaf_offsets clk $port_leaves] group_offsets worst_group
puts [format "port leaves: worst group %.1f ps from the mean after balancing" $worst_group]
global_connect
estimate_parasitics -placement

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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
