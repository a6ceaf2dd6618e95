# ============================================================================
# eco_hold.tcl : hold repair round at the fast corner alone
# ============================================================================

# The port budgets count from the register whose clock arrival lies nearest
# the mean (at_mean_arrival in the SDC). Sign-off times one corner at a time
# and so takes, at FF, the register nearest the FF mean; a session with both
# corners loaded takes the register nearest both means at once. On the
# pass-5 routing the two differ at FF: the ECO round read +3.3 ps of hold
# there, and sign-off run 5 read -4.2 ps on 25 input-port paths
# (dram_rd_data_data[49] to cbeat_data[49], with its budget counted from
# copy_req_new[27]'s clock pin, whose early arrival in that path is
# 195.5 ps; sign-off picked a different register at each corner). The
# fast corner alone read -3.2 ps on 18 endpoints. This round loads the fast
# corner alone, so that the budgets count from the same register as in
# sign-off, repairs hold there with the margin of the other rounds, and
# routes the changed nets again as eco.tcl does.
#
# Setup is not judged in this session: a hold buffer adds about 10 ps at
# FF, and the final stage reports setup at both corners on the result.

source flow/backend.tcl
source flow/eco_nets.tcl
set from   $::env(ECO_FROM)
set to     $::env(ECO_TO)
set corner fast

read_db $flow_dir/$from.odb
suppress_message STA 1212
define_corners $corner
foreach lib [concat $::env(LIB_LVT_FF) $::env(LIB_SLVT_FF) $::env(LIB_MACROS)] {
  read_liberty -corner $corner $lib
}
set_wire_estimates
set ::clock_tree_built 1
read_flow_constraints
read_spef -corner $corner $flow_dir/$from.spef

set block [ord::get_db_block]
set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# The same margin as after the tree and in the repair round
set hold_margin 6

proc hold_figures {stage} {
  set worst [sta::worst_slack_scene [sta::find_scene fast] min]
  set ends  [sta::endpoint_violation_count min]
  puts [format "%-8s fast hold %6.1f ps, %d endpoints below 0" $stage [expr {1e12 * $worst}] $ends]
  return $worst
}

set worst [hold_figures $from]
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/${to}_hold_before.rpt
if {$worst >= 0} {
  puts "eco_hold: hold met at the fast corner alone; $from.odb copied through"
  file copy -force $flow_dir/$from.odb $flow_dir/$to.odb
  file copy -force $flow_dir/$from.spef $flow_dir/$to.spef
  exit
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
set before [placement_state]
repair_timing -hold -hold_margin $hold_margin
global_connect

# Unchanged cells stay where they are; only new and resized ones move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Wires of every net on a new or moved cell, and of the cells beside them,
# are routed again (eco.tcl says why the neighbours too), except the
# neighbours' clock nets: the first try of this round routed those again
# as well and read -6.4 ps of hold at FF afterwards (46 endpoints, where
# the round began with 18), the worst on a register path with 78 ps
# between its launch and capture clocks. The second try, with them left
# as they were, still read -5.8 ps on 38 endpoints (runs/route-6.rst), so
# the clock nets were not the cause, and the round stays out of the chain.
set after   [placement_state]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  lappend changed $inst
}
set touched    [signal_nets_of $changed]
set neighbours [neighbours_of $changed]
set near       [signal_nets_of $neighbours]
foreach name [dict keys $near] {
  if {[[dict get $near $name] getSigType] eq "CLOCK" && ![dict exists $touched $name]} {
    dict unset near $name
  }
}
set touched    [dict merge $near $touched]
if {[info exists ::env(ECO_STOPPED_PINS)]} {
  set stopped {}
  foreach pin_name [split [string trim $::env(ECO_STOPPED_PINS)]] {
    if {$pin_name eq ""} continue
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO_STOPPED_PINS names $pin_name, which the database does not hold"
    }
    lappend stopped $inst
  }
  set touched [dict merge [signal_nets_of [concat $stopped [neighbours_of $stopped]]] $touched]
}
puts [format "eco_hold: %d cells new or moved, %d cells beside them, %d nets to route again" \
  [llength $changed] [llength $neighbours] [dict size $touched]]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/${to}_congestion.rpt

set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc            $flow_dir/${to}_drc.rpt \
  -droute_end_iter       $end_iter \
  -save_guide_updates \
  -verbose               1

set channel    [open $flow_dir/${to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco_hold detailed route: $violations violations"
write_db $flow_dir/${to}_unchecked.odb
if {$violations > 0} {
  if {[info exists ::env(ROUTE_ACCEPT_VIOLATIONS)] && $::env(ROUTE_ACCEPT_VIOLATIONS)} {
    puts "WARNING: eco_hold detailed route left $violations violations (see $flow_dir/${to}_drc.rpt), accepted by ROUTE_ACCEPT_VIOLATIONS"
  } else {
    error "eco_hold detailed route left $violations violations: see $flow_dir/${to}_drc.rpt"
  }
}

# ============================================================================
# Extracted timing at the fast corner
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$to.spef
read_spef -corner $corner $flow_dir/$to.spef
hold_figures $to
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/${to}_hold_after.rpt
file rename -force $flow_dir/${to}_unchecked.odb $flow_dir/$to.odb
