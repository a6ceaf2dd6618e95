# ============================================================================
# place.tcl : timing-driven placement and repair at the slow corner
# ============================================================================

source flow/libraries.tcl
load_design $flow_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stop  [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detailed"}]

# ============================================================================
# Constraints
# ============================================================================

# An object query in the SDC that matches nothing stops the flow instead of
# leaving a warning: every get_* without -quiet must find something.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::sta::$query ::sta::sdc_$query
  rename ::$query {}
  set check [string map [list QUERY $query] {
    set found [::sta::sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "SDC: 'QUERY $args' matches nothing"
    }
    return $found
  }]
  proc ::sta::$query {args} $check
  proc ::$query {args} $check
}
read_sdc $::env(SDC_FUNC)
foreach query $queries {
  rename ::sta::$query {}
  rename ::$query {}
  rename ::sta::sdc_$query ::sta::$query
  interp alias {} ::$query {} ::sta::$query
}

# Every endpoint constrained, every input delayed, no loop or clockless register
set setup_report $flow_dir/check_setup.rpt
check_setup -verbose > $setup_report
set findings [string trim [read [set channel [open $setup_report]]]]
close $channel
puts "check_setup: [expr {$findings eq "" ? "clean" : $findings}]"
if {$findings ne ""} {
  error "check_setup found unconstrained or unclocked logic"
}

# ============================================================================
# Settings
# ============================================================================

set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Cell share of the rows' free area, and the placer's target above it: the
# margin leaves room for repair buffers, the clock tree and hold buffers.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set row_share [expr {$cell_area / $row_area}]
set density   [expr {min(0.85, $row_share + 0.25)}]
puts [format "placement density: cells fill %.1f%% of the rows; target %.2f" [expr {100 * $row_share}] $density]

# ============================================================================
# Global placement
# ============================================================================

# The timing-driven placer keeps the buffers of its trial repairs, so they
# are joined to the supply nets as well.
global_placement -timing_driven -routability_driven -density $density
global_connect
estimate_parasitics -placement

proc report_stage {stage} {
  puts [format "%-8s worst setup slack %8.1f ps, TNS %10.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
report_stage global

if {$stop eq "global"} {
  write_db $flow_dir/global_place.odb
  exit
}

# ============================================================================
# Repair and legal placement
# ============================================================================

# New buffers join the supply nets by the grid's global connection rules.
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
report_stage design

repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage timing

# ============================================================================
# Reports
# ============================================================================

set instances 0
set slvt      0
set buffers   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr instances
  set name [$master getName]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match BUF* $name] || [string match HB* $name]} { incr buffers }
}
puts [format "instances %d, of them buffers %d and SLVT %d (%.1f%%, limit 28%%)" \
  $instances $buffers $slvt [expr {100.0 * $slvt / $instances}]]
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/place_paths.rpt

write_db  $flow_dir/placed.odb
write_def $flow_dir/placed.def

# ============================================================================
# Layout picture
# ============================================================================

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

set shapes [open $flow_dir/place_shapes.txt w]
puts $shapes "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    puts $shapes [format "halo %.3f %.3f %.3f %.3f" \
      [expr {double([$box xMin] - [$halo xMin]) / $dbu}] [expr {double([$box yMin] - [$halo yMin]) / $dbu}] \
      [expr {double([$box xMax] + [$halo xMax]) / $dbu}] [expr {double([$box yMax] + [$halo yMax]) / $dbu}]]
    puts $shapes "macro [box_um $box]"
  } elseif {[string match TAPCELL* [$master getName]]} {
    puts $shapes "tap [box_um $box]"
  } else {
    puts $shapes "cell [box_um $box]"
  }
}
foreach obstruction [$block getObstructions] {
  puts $shapes "strip [box_um [$obstruction getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $shapes "pin [box_um $box]"
    }
  }
}
close $shapes
puts [exec python3 scripts/layout_image.py $flow_dir/place_shapes.txt $flow_dir/place.png]
