# ============================================================================
# eco.tcl : one repair round on the routed database
# ============================================================================

# The round reads ECO_FROM (route, or the previous round) and writes ECO_TO:
# its database, parasitics, router markers and clock report.
source flow/backend.tcl
source flow/port_registers.tcl
source flow/supply_eco.tcl
source flow/eco_nets.tcl
source flow/port_budgets.tcl
source flow/slow_nets.tcl
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
load_corners $flow_dir/$from.odb
set ::clock_tree_built 1

# The resizer keeps its own source of parasitics, which read_spef does not
# set: without an estimate, every net that the round makes or changes is
# timed on a wire-load model with no wire (EST-0027), and on rebuild 6 the
# round's new long-wire buffers drove routed nets at up to 367 ps against
# the 250 ps limit. The placement estimate is made first and the SPEF read
# over it, so the nets as routed keep their extracted parasitics and only
# the nets that the round changes are estimated from their placement. On
# rebuild 6's routed database, repair_design then left 8 pins over the
# limit in its own view (6 of them scan_out ports), against 54 without
# the estimate.
estimate_parasitics -placement

# The SPEF is read ahead of the SDC, so that at_mean_arrival picks its
# register on the extracted clock arrivals rather than on estimates (on
# the pass-5 ECO database the estimates picked alloc_id[0], 17.9 ps after
# the extracted SS mean), and read again after it, since the SDC's
# set_load is timed only once the SPEF is read again.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$from.spef
}
read_flow_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$from.spef
}

# Port budgets also count from the register that each corner alone would
# take, as in sign-off (flow/port_budgets.tcl).
add_corner_budgets {slow fast} $flow_dir/${to}_session.sdc

set block [ord::get_db_block]


set_dont_use [get_lib_cells $dont_use_patterns]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# The tree stage's 6 ps for a top's flat timing, and 4 ps more for what
# the round's own route takes back: on rebuild 6 the round repaired hold to
# +6.0 ps at FF on its estimate and its extraction read +2.4 ps. The swap
# stage (flow/vt.tcl) then works to the 6 ps. A miss is a negative slack.
set hold_margin 10

# Setup is repaired to the 20 ps of margin that release 1.2 asks of the
# sign-off run at SS (signoff/sharda_rhe.toml, doc/clock.rst section 1);
# a slack under it is a miss. Release 1.1 repaired to 0 and signed off at
# +5.1 ps.
set setup_margin 20

report_figures $from
clock_report $from $flow_dir/${from}_clock.rpt
set slack   [slack_figures]
set misses  {}
foreach corner {slow fast} {
  if {[dict get $slack $corner wns] < $setup_margin} { lappend misses "setup at $corner" }
  if {[dict get $slack $corner hold] < 0} { lappend misses "hold at $corner" }
}

# Pins over the SDC's transition and capacitance limits, on the previous
# stage's extraction. The round's own repair judges the nets that it makes
# on their placement, and a long one reads short there: on rebuild 8 the
# first round put the 53 test-enable pins of u_trk's frame gates on one
# new BUFx24 (wire21782, 249.5 um routed, 205 um of it on M2 and M3),
# which its estimate gave 133 ps at the farthest pin and its extraction
# 366 ps. A second round (eco2, the default ECO_LAST in flow/backend.mk)
# therefore reads the first round's extraction and repairs what it left.
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "eco: %d pins over the slew limit, %d over the capacitance limit, on the extraction of %s" \
  $slew_misses $cap_misses $from]
if {$slew_misses > 0 || $cap_misses > 0} { lappend misses "slew or capacitance" }

# The incremental global route starts ahead of every edit: a net that an
# edit creates or changes after this point is routed at its end. Started
# after the edits, it left the eight input-buffer nets of the pass-3 second
# round without a global route, and the detailed router left them open.
global_route -start_incremental

# ============================================================================
# Clock
# ============================================================================

# The clock is built and edited in the tree stage only (flow/cts.tcl). The
# report above gives the port-path registers' offsets from the mean; one
# beyond the 50 ps limit is a miss of the tree stage and is left to it.
set before_placement [placement_state]

# ============================================================================
# Input buffers
# ============================================================================

set port_nets [buffer_bare_inputs BUFx2_ASAP7_75t_L {clk pclk scan_en test_mode}]
if {[llength $port_nets]} { lappend misses "inputs without a buffer" }

# Outputs over the SDC's 250 ps of transition (constraints/func.sdc,
# doc/plan.rst section 5.2), less the margin of the repair below, get a
# buffer at the port (flow/port_registers.tcl)
set data_slew_limit 250.0
set slew_margin     10
set slow_outputs [buffer_slow_outputs BUFx4_ASAP7_75t_L [expr {$data_slew_limit * (100 - $slew_margin) / 100.0}]]
if {[llength $slow_outputs]} { lappend misses "outputs over the slew limit" }
lappend port_nets {*}$slow_outputs

# A round that reads an earlier round's extraction (eco2 reads eco) splits
# the nets of two or more loads that it reads over the repair's target (the
# limit less the margin), since the earlier round's repair_design buffered
# such nets on their estimate and left them over the limit
# (flow/slow_nets.tcl); the first round, on the route's extraction, leaves
# them to repair_design. The group buffers are BUFx8, a third of the
# BUFx24 that drove all 53 loads of wire21782. Nets of fewer than 8 loads
# were once left to repair_design as well; on rebuild 17 it judged net16746
# (7 loads, driven by a BUFx16f over about 100 um) on its estimate and left
# it, and the extraction read 327 ps at three of its loads at sign-off.
if {$from ne "route"} {
  lappend port_nets {*}[split_slow_nets BUFx8_ASAP7_75t_L \
    [expr {$data_slew_limit * (100 - $slew_margin) / 100.0}] 2]
}

# ============================================================================
# Supply grid
# ============================================================================

# Own M7 pairs over macros that lack them, and supply via stacks at the
# previous stage's markers taken out (flow/supply_eco.tcl says why); the
# grid is checked for connection once the cells are legal again.
set supply_straps [add_macro_m7_pairs]
set supply_vias   [clear_supply_vias_at_markers $flow_dir/${from}_drc.rpt]
if {[llength $supply_straps] || [llength $supply_vias]} {
  lappend misses "supply grid"
}
puts [format "eco: supply grid: %d M7 straps added, %d vias taken out" [llength $supply_straps] [llength $supply_vias]]

# ============================================================================
# Nothing to repair
# ============================================================================

if {![llength $misses]} {
  puts "eco: nothing to repair; $from.odb copied through"
  file copy -force $flow_dir/$from.odb $flow_dir/$to.odb
  file copy -force $flow_dir/$from.spef $flow_dir/$to.spef
  # the router's report of the copied layout goes with it, for the
  # reroute stage (flow/reroute.tcl)
  file copy -force $flow_dir/${from}_drc.rpt $flow_dir/${to}_drc.rpt
  exit
}
puts "eco: repairing [join $misses {, }]"

# ============================================================================
# Repair round
# ============================================================================

# The nets that the round changes are estimated from their placement,
# which reads shorter than the route that follows: the design rules are
# repaired to within 10% of the limits (25 ps of the 250 ps slew limit).
set before $before_placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# The setup repair removes no buffer. Its first move (UnbufferMove) merges
# a buffer's loads onto the net ahead of it, judged on the estimate: on
# rebuild 8 it took place10397 out, net10398 went from 13 to 25 loads
# (186.7 um routed), and 24 of them read up to 339 ps of slew at sign-off
# (u_trk.g_slot[25].frame[26]$_DFF_P_/D) against the 250 ps limit.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold -hold_margin $hold_margin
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

# Every supply shape and cell still reaches the grid, after the grid's own
# amendments and with the new and moved cells legal
check_power_grid -net VDD
check_power_grid -net VSS

# Wires of every net on a new, resized or moved cell are routed again, and
# those of the cells beside them in the same and the adjacent rows: the
# router's pin access of such a neighbour can change with the new cell, and
# a pin whose old wire no longer fits its access points stopped the first
# try of this stage with DRT-1231 (u_lock.entry_bucket[219]/SE, on a net
# that no edit had touched).
set after   [placement_state]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  lappend changed $inst
}

set touched [signal_nets_of $changed]
foreach net $port_nets {
  dict set touched [$net getName] $net
}
# The neighbours' clock nets are left as they are routed: the pass-6 first
# try routed them again with the rest, and the net
# clknet_4_1__leaf_clk_regs came back longer, so that the leaf buffer
# clkbuf_leaf_187_clk_regs, 50.3 ps from it before, took 70.4 ps, and
# cbeat_data[35] and its neighbours were clocked 20 ps later at FF
# (hold -16.3 ps at FF, setup -4.6 ps at SS after the round;
# runs/route-7.rst section 2). A changed cell's own clock net is still
# routed again.
set neighbours [neighbours_of $changed]
set near_all   [signal_nets_of $neighbours]
set near_nets  [without_clock_nets $near_all]
puts [format "eco: %d clock nets of the cells beside the edits left as they are" \
  [expr {[dict size $near_all] - [dict size $near_nets]}]]
puts [format "eco: %d cells new, resized or moved, on %d nets; %d cells beside them, on %d more nets" \
  [llength $changed] [dict size $touched] [llength $neighbours] \
  [llength [lmap name [dict keys $near_nets] {expr {[dict exists $touched $name] ? [continue] : $name}}]]]
set touched [dict merge $near_nets $touched]

# Pins that stopped an earlier try of this round with DRT-1231 (no access
# point), named by flow/eco_round.sh: every net of those cells and of the
# cells beside them is routed again too.
set stopped {}
if {[info exists ::env(ECO_STOPPED_PINS)]} {
  # split, not list parsing: the names hold backslashes before brackets
  foreach pin_name [split [string trim $::env(ECO_STOPPED_PINS)]] {
    if {$pin_name eq ""} continue
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO_STOPPED_PINS names $pin_name, but there is no instance $inst_name"
    }
    lappend stopped $inst
  }
  set touched [dict merge [signal_nets_of $stopped] [without_clock_nets [signal_nets_of [neighbours_of $stopped]]] $touched]
  puts "eco: [llength $stopped] cells whose pins stopped an earlier try: their nets are routed again"
}
# Nets that the previous stage's router left with a violation (its marker
# report names them) are routed again, with the nets of the cells beside
# their markers.
set marked [marked_nets $flow_dir/${from}_drc.rpt]
set touched [dict merge [dict get $marked nets] $touched]

# Signal nets with M7 wires on or beside a new supply strap (0.2 um, more
# than M7's spacing to a wide wire) are routed again.
set strap_nets [nets_on_layer_within M7 $supply_straps [expr {round(0.2 * [$block getDbUnitsPerMicron])}]]
set touched [dict merge $strap_nets $touched]
puts "eco: [dict size $strap_nets] nets with M7 wires on or beside the new supply straps are routed again"
puts "eco: [dict size [dict get $marked nets]] nets on or beside the [dict get $marked markers] markers of $from are routed again"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/${to}_congestion.rpt
write_db $flow_dir/${to}_placed.odb

set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc            $flow_dir/${to}_drc.rpt \
  -droute_end_iter       $end_iter \
  -save_guide_updates \
  -verbose               1

set channel    [open $flow_dir/${to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco detailed route: $violations violations"
write_db $flow_dir/${to}_unchecked.odb
# A first pass may go on with violations (make ... ROUTE_ACCEPT_VIOLATIONS=1),
# so that the whole sign-off run sees a routed layout; its routing and deck
# checks then fail.
if {$violations > 0} {
  if {[info exists ::env(ROUTE_ACCEPT_VIOLATIONS)] && $::env(ROUTE_ACCEPT_VIOLATIONS)} {
    puts "WARNING: eco detailed route left $violations violations (see $flow_dir/${to}_drc.rpt), accepted by ROUTE_ACCEPT_VIOLATIONS"
  } else {
    error "eco detailed route left $violations violations: see $flow_dir/${to}_drc.rpt"
  }
}

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$to.spef
}
report_figures $to
clock_report $to $flow_dir/${to}_clock.rpt
file rename -force $flow_dir/${to}_unchecked.odb $flow_dir/$to.odb
