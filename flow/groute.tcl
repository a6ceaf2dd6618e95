# ============================================================================
# groute.tcl : global route, repair on its parasitics, antenna check
# ============================================================================

source flow/backend.tcl
load_corners $flow_dir/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Clock nets stay on M4 to M7, as the platform routes them: the tree was
# built for M5's 19 ohm/um, and M2 and M3 have 46 and 36.
set min_clock_layer M4
set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Worst setup paths at SS and hold paths at FF, with their wire loads
proc path_reports {tag} {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::flow_dir/groute_${tag}_setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::flow_dir/groute_${tag}_hold_paths.rpt
}

# ============================================================================
# Clock as built
# ============================================================================

# The tree stage makes every clock edit (flow/cts.tcl: port-path registers
# on leaves of their own, leaf buffers beside their registers, gated
# branches balanced); this stage and the later ones only report the clock.
# Until pass 7 the port-path driver split and the leaf moves were made here
# and again in the ECO round, each on other parasitics than the repair
# that followed (runs/route-4.rst, runs/route-7.rst).
estimate_parasitics -placement
clock_report clock $flow_dir/groute_clock.rpt

# ============================================================================
# Global route
# ============================================================================

# A tenth of each layer is kept back for the detailed router. With the
# platform's quarter, the macros' M4 pin columns and the MBIST read buses
# beside them still overflowed by 21,571 after two rounds (M4 13,568, M6
# 5,442) and each further round took longer; with a tenth, none was left
# after 16 rounds (runs/route-1.rst). A congested run stops here with
# GRT-0116.
#
# The congestion rounds lengthen wires; on the first run that cost 390 ps
# of setup slack at SS on weak drivers (runs/route-1.rst). Resistance-aware
# routing keeps the critical nets' detours on the upper, less resistive
# layers.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.10
pin_access
global_route \
  -congestion_iterations     100 \
  -congestion_report_file    $flow_dir/groute_congestion.rpt \
  -resistance_aware \
  -verbose

estimate_parasitics -global_routing
report_figures global
path_reports global

# ============================================================================
# Repair at global route
# ============================================================================

# Design rules first (the lengthened wires' slews), then setup, then hold
# with the 6 ps margin used after the tree (cts.tcl). The changed nets are
# routed again incrementally; detailed placement legalises the new and
# resized cells in between.
set hold_margin 6
# Setup to the sign-off run's 20 ps (signoff/sharda_rhe.toml), as in the
# ECO rounds (flow/eco.tcl)
set setup_margin 20
global_route -start_incremental
repair_design
global_connect
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $flow_dir/groute_congestion_design.rpt
estimate_parasitics -global_routing
report_figures design

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -resistance_aware -congestion_report_file $flow_dir/groute_congestion_timing.rpt
estimate_parasitics -global_routing
report_figures repaired
path_reports repaired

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
# Gate to detailed route
# ============================================================================

# Detailed route starts only from a global route with no overflow and
# timing nearly met: the ECO stage after it (eco.tcl) repairs on extracted
# parasitics, which read 20 to 45 ps better than global route's estimate
# on this kit, so 50 ps of setup or hold is left to it at most.
# global_route without -allow_congestion stops with GRT-0116 on overflow,
# so reaching this point means none; the count is read again from the last
# report, which the router writes only when gcells are congested.
set overflow 0
set report   $flow_dir/groute_congestion_timing.rpt
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type} $line]} { incr overflow }
  }
  close $channel
}
puts "global route: $overflow congested gcells in the last congestion report"

set slack      [slack_figures]
set floor_ps   -50.0
set worst_ps   [tcl::mathfunc::min [dict get $slack slow wns] [dict get $slack fast wns] \
                                   [dict get $slack slow hold] [dict get $slack fast hold]]
write_db $flow_dir/groute_unchecked.odb
if {$overflow > 0} {
  error "global route left $overflow congested gcells: see $flow_dir/groute_congestion_timing.rpt"
}
if {$worst_ps < $floor_ps} {
  error [format "worst slack %.1f ps at global route is below the %.0f ps gate to detailed route" $worst_ps $floor_ps]
}
file rename -force $flow_dir/groute_unchecked.odb $flow_dir/groute.odb
