# ============================================================================
# check_clock.tcl : clock insertion, spread and port-register arrival, one corner
# ============================================================================

# port_path_registers and set_wire_estimates come from the flow's back end.
source flow/backend.tcl

set odb_file  $::env(CHECK_ODB)
set corner    $::env(CHECK_CORNER)
set sdc_file  [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $odb_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Each corner is loaded in a session of its own, so that no figure of one
# corner can come from the other's Liberty.
set corner_views [dict create \
  slow [concat $::env(LIB_LVT) $::env(LIB_SLVT) $::env(LIB_RVT) $::env(LIB_MACROS)] \
  fast [concat $::env(LIB_LVT_FF) $::env(LIB_SLVT_FF) $::env(LIB_RVT_FF) $::env(LIB_MACROS)]]
if {![dict exists $corner_views $corner]} {
  error "CHECK_CORNER is '$corner', not one of [dict keys $corner_views]"
}

read_db $odb_file
suppress_message STA 1212
foreach lib [dict get $corner_views $corner] {
  read_liberty $lib
}

# The SDC propagates the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# Without it the wires are estimated from placement, the clock nets on M5
# as flow/cts.tcl estimates them (clock nets are routed on M4 to M7).
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  set_wire_estimates
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates, no SPEF given"
}

set failures {}
proc judge {name passed seen} {
  puts [format "%-4s %-12s %s" [expr {$passed ? "ok" : "FAIL"}] $name $seen]
  if {!$passed} {
    lappend ::failures $name
  }
}

puts "checking $odb_file at the $corner corner with $sdc_file; parasitics: $parasitics"

# ============================================================================
# Arrival at every register, by clock
# ============================================================================

# Arrivals are the registers' clock-pin latencies midway between early and
# late, as the port budgets take them; clock gates and macros are no sinks.
set clocks [lsort [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [continue] : [get_name $clock]}}]]
set on_port  [port_path_registers]
set measured [dict create]
set figures  [dict create]
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    judge tree "$clock reaches no register through a propagated tree"
    continue
  }
  set session_corner [lindex [dict keys $means] 0]
  set mean  [expr {1e12 * [dict get $means $session_corner]}]
  set times {}
  set port_items {}
  dict for {pin corners} $pins {
    set time [expr {1e12 * [dict get $corners $session_corner]}]
    set pin_name [get_full_name $pin]
    lappend times $time
    dict set measured $pin_name $clock
    if {[dict exists $on_port [string map {\\ ""} [get_full_name [$pin instance]]]]} {
      lappend port_items [list [expr {abs($time - $mean)}] [expr {$time - $mean}] $pin_name]
    }
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-5s %-4s registers %6d  insertion mean %7.1f ps, min %7.1f, max %7.1f, spread %6.1f ps" \
    $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
  dict set figures $clock [list [expr {1e12 * [[sta::find_clock $clock] period]}] $port_items]
}

# Every register that has a clock pin must be reached by some clock; one
# that is not has no latency and no setup or hold check.
set macro_masters [::clock_arrival::macros]
set registers  0
set unclocked  {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macro_masters} continue
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  incr registers
  if {![dict exists $measured [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
judge clocked [expr {$registers > 0 && ![llength $unclocked]}] \
  [format "%d of %d register clock pins reached by %s%s" [expr {$registers - [llength $unclocked]}] $registers \
    [join $clocks {, }] [expr {[llength $unclocked] ? "; not reached: [join [lrange $unclocked 0 4] {, }]" : ""}]]

# ============================================================================
# Registers on port paths against the mean
# ============================================================================

# On ASAP7 the registers on port paths must lie within the larger of 5% of
# the period and 30 ps of the clock's mean arrival, at every corner.
dict for {clock figure} $figures {
  lassign $figure period port_items
  set limit [expr {max(0.05 * $period, 30.0)}]
  if {![llength $port_items]} {
    judge port-spread 1 [format "%s: no registers on port paths" $clock]
    continue
  }
  set ranked [lsort -real -decreasing -index 0 $port_items]
  lassign [lindex $ranked 0] distance offset worst_pin
  judge port-spread [expr {$distance <= $limit}] \
    [format "%s: %d port-path registers, farthest %+.1f ps from the mean at %s (limit %.0f ps: 5%% of %.0f ps, at least 30)" \
      $clock [llength $port_items] $offset $worst_pin $limit $period]
  foreach item [lrange $ranked 1 3] {
    puts [format "                  next %+.1f ps at %s" [lindex $item 1] [lindex $item 2]]
  }
}

if {[llength $failures]} {
  error "clock check failed at the $corner corner: [join $failures {, }]"
}
puts "clock check passed at the $corner corner"
