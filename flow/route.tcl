# ============================================================================
# route.tcl : detailed route and extracted timing
# ============================================================================

source flow/backend.tcl
load_corners $flow_dir/groute.odb
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The guides of groute.tcl are stored in the database; the layers are the
# same as there (signals M2 to M7, clocks M4 to M7).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# ============================================================================
# Detailed route
# ============================================================================

if {![grt::have_routes]} {
  error "$flow_dir/groute.odb holds no global route"
}

# The layers are set_routing_layers' above, M2 to M7. A marker report is
# written every fifth round, so that a run that does not converge can be
# read and stopped.
# A first pass that must reach sign-off in a fixed time may stop the
# router's rounds earlier (make ... ROUTE_END_ITER=N).
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc            $flow_dir/route_drc.rpt \
  -drc_report_iter_step  5 \
  -droute_end_iter       $end_iter \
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

# Signal wire length per layer, read path by path
set lengths       [dict create]
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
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
# A first pass may go on with violations (make ... ROUTE_ACCEPT_VIOLATIONS=1),
# so that the whole sign-off run sees a routed layout; its routing and deck
# checks then fail.
if {$violations > 0} {
  if {[info exists ::env(ROUTE_ACCEPT_VIOLATIONS)] && $::env(ROUTE_ACCEPT_VIOLATIONS)} {
    puts "WARNING: detailed route left $violations violations (see $flow_dir/route_drc.rpt), accepted by ROUTE_ACCEPT_VIOLATIONS"
  } else {
    error "detailed route left $violations violations: see $flow_dir/route_drc.rpt"
  }
}

# ============================================================================
# Extracted timing at both corners
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef

# The SDC is read only now, between two reads of the SPEF, as in the ECO
# round: at_mean_arrival picks its reference register on the clock
# arrivals it sees when the SDC is read, so it must see the extracted
# ones rather than estimates. The second read times the SDC's set_load,
# which counts only once the SPEF is read again.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route.spef
}
report_figures routed
clock_report route $flow_dir/route_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/route_electrical.rpt

file rename -force $flow_dir/route_unchecked.odb $flow_dir/route.odb
