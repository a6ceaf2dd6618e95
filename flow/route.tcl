# ============================================================================
# route.tcl : global route, antennas, detailed route, extracted timing
# ============================================================================

source flow/backend.tcl
load_corners $flow_dir/cts.odb
set ::clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets stay on M4 to M7, as the platform routes them: the tree was
# built for M5's 19 ohm/um, and M2 and M3 have 46 and 36.
set min_clock_layer M4
set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# ============================================================================
# Global route
# ============================================================================

# A tenth of each layer is kept back for the detailed router. With the
# platform's quarter, the macros' M4 pin columns and the MBIST read buses
# beside them still overflowed by 21,571 after two rounds (M4 13,568, M6
# 5,442) and each further round took longer; with a tenth, 38 were left
# after ten. A congested run stops here with GRT-0116.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.10
global_route \
  -congestion_iterations     100 \
  -congestion_report_file    $flow_dir/route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_figures global

# ============================================================================
# Repair at global route
# ============================================================================

# The congestion rounds lengthen wires, and weak drivers then show slews of
# 280 to 410 ps at SS: the first routed run read -413.5 ps of setup slack
# here, against -22.0 ps for the same database routed without those rounds.
# Design rules, setup and hold are repaired on global-route parasitics, with
# the hold margin used after the tree, and the changed nets routed again.
set hold_margin 6
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_figures repaired

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF states no antenna rules, so the check finds
# nothing to repair there; it runs so that a kit with rules is repaired.
set antenna_nets [check_antennas]
puts "antenna check after global route: $antenna_nets nets in violation"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas
}

# ============================================================================
# Detailed route
# ============================================================================

# The layers are set_routing_layers' above, M2 to M7.
detailed_route \
  -output_drc            $flow_dir/route_drc.rpt \
  -droute_end_iter       64 \
  -save_guide_updates \
  -verbose               1

# Markers left by the router, one 'violation type' line each
proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count   [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
set violations [drc_count $flow_dir/route_drc.rpt]
puts "detailed route: $violations violations"

# Signal wire length per layer
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY])}]
  }
}
dict for {layer length} [lsort -stride 2 -index 0 $lengths] {
  puts [format "wire length %-3s %10.0f um" $layer [expr {double($length) / $dbu}]]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    error "signal wires on $layer"
  }
}

# The database is written before extraction, which drops the router's
# patches.
write_db  $flow_dir/route_unchecked.odb
write_def $flow_dir/route.def
if {$violations > 0} {
  error "detailed route left $violations violations: see $flow_dir/route_drc.rpt"
}

# ============================================================================
# Extracted timing at both corners
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route.spef
}
report_figures routed
clock_report route $flow_dir/route_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/route_electrical.rpt

file rename -force $flow_dir/route_unchecked.odb $flow_dir/route.odb
