# ============================================================================
# stitch.tcl : scan chains stitched by location, one clock a chain
# ============================================================================

source flow/backend.tcl
load_design $::env(PLACED_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Ports and clock domains
# ============================================================================

# Each flop's clock, traced from the clock port through clock gates and
# any buffers or inverters on the way
proc flops_of_clock {clock_port} {
  set flops   {}
  set pending [list [[port $clock_port] getNet]]
  set seen    [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

set domains [dict create clk [flops_of_clock clk] pclk [flops_of_clock pclk]]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_flops }
}
set traced [expr {[llength [dict get $domains clk]] + [llength [dict get $domains pclk]]}]
puts "scan flops: $all_flops; on clk [llength [dict get $domains clk]], on pclk [llength [dict get $domains pclk]]"
if {$traced != $all_flops} {
  error "[expr {$all_flops - $traced}] scan flops are on neither clock"
}

# ============================================================================
# Order by location
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
set core_chains 7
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
# Synchroniser first stages
# ============================================================================

# A first stage is followed in its chain by its own second stage, so that
# no chain ends on it and its output meets only its synchroniser.
# The second stage is the flop whose D the first stage drives, directly or
# through one inverter; synthesis renames it, so it is found by connection.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $first && [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
    }
  }
  error "no second stage for [$first getName]"
}

set moved 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [lindex $ordered $chain]
  foreach inst $flops {
    set name [$inst getName]
    if {![string match *sync.stage1* $name]} continue
    set second [second_stage $inst]
    if {[lsearch -exact $flops $second] < 0} {
      error "[$second getName] is not in the chain of [$inst getName]"
    }
    set flops [lsearch -all -inline -not -exact $flops $second]
    set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $second]
    puts "  [$inst getName] -> [$second getName]"
    incr moved
  }
  lset ordered $chain $flops
  if {[string match *sync.stage1* [[lindex $flops end] getName]]} {
    error "chain $chain ends on a synchroniser's first stage"
  }
}
puts "synchroniser first stages followed by their second stage: $moved"

# ============================================================================
# Stitch
# ============================================================================

# Each SI leaves its flop's own QN for the QN of the flop before it; the
# chain's first SI takes scan_in. scan_out leaves the RTL's tie-low net for
# a buffer on the last QN.
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report  [open $flow_dir/scan_chains.txt w]
set order   [open $flow_dir/scan_order.txt w]
puts $report [format "%-6s %-7s %-5s %-11s %-60s %-60s" chain length clock inversions first last]
set wire_um 0.0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [lindex $ordered $chain]
  set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
  set previous [[port "scan_in\[$chain\]"] getNet]
  set previous_xy [port_location [port "scan_in\[$chain\]"]]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set xy [centre $inst]
    set wire_um [expr {$wire_um + (abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])) / double($dbu)}]
    set previous_xy $xy
    puts $order "$chain [$inst getName]"
  }
  set output [port "scan_out\[$chain\]"]
  $output disconnect
  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $output_net
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$previous_xy
  $buffer setPlacementStatus PLACED

  # Each SDFH stores SI and shows it inverted on QN.
  set length [llength $flops]
  puts $report [format "%-6d %-7d %-5s %-11d %-60s %-60s" $chain $length $clock $length \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
close $order
global_connect
puts [format "scan chains stitched: %.0f um of flop-to-flop distance" $wire_um]
puts [exec cat $flow_dir/scan_chains.txt]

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
