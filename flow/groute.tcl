# ============================================================================
# groute.tcl : global route, repair on its parasitics, antenna check
# ============================================================================

source flow/backend.tcl
source flow/port_registers.tcl
source flow/clock_leaves.tcl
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
# Clock edits ahead of the global route
# ============================================================================

# The clock edits that the ECO round used to make on the extracted routing:
# port-path registers more than 40 ps after the mean get a tree buffer of
# their own (flow/port_registers.tcl), and leaf buffers with a register
# clock pin over 55 ps at SS move to the middle of their registers
# (flow/clock_leaves.tcl). In pass 4 the ECO round moved 38 leaf buffers
# and then repaired hold on the parasitics from before the moves, and
# sign-off run 4 read -34.7 ps of hold at FF on their registers. Made here,
# on placement parasitics, the global route, the repair below and the
# detailed route see the clock as it will be; the ECO round makes them
# again only where the extracted routing still calls for it.
#
# The estimate here takes the platform's wire RC for clock nets (about
# 51 ohm/um), not the M5 figure that cts.tcl sets for building the tree,
# so it reads the long leaf wires pessimistically: on the pass-5 database
# it found 421 register clock pins over 55 ps on 47 leaf buffers, where
# global-route parasitics read 6 pins on one buffer, and the extracted
# pass-3 routing called for 38 buffers in the pass-4 ECO round. The
# buffers it moves are those that the tree builder left 40 to 65 um from
# their registers (u_trk.g_slot[*].frame, as in pass 4).
#
# They come before the global route, not after it: after edits made on the
# database directly inside an incremental global route, repair_design
# refused to start (EST-0104, inconsistent parasitics state), even after
# the parasitics were estimated again. The input buffers stay in the ECO
# round: here insert_buffer crashed in the detailed placer's legal-position
# search (Opendp::pointOffMacro, signal 8).
estimate_parasitics -placement
set clock_nets   [split_late_leaf_drivers clk 40]
set leaf_buffers [move_slow_leaf_buffers 55]
puts [format "groute: %d clock nets changed for port-path registers, %d leaf buffers moved" \
  [llength $clock_nets] [llength $leaf_buffers]]
global_connect
detailed_placement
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
global_route -start_incremental
repair_design
global_connect
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $flow_dir/groute_congestion_design.rpt
estimate_parasitics -global_routing
report_figures design

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
