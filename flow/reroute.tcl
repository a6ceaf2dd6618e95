# ============================================================================
# reroute.tcl : nets named by sign-off's routing check routed again
# ============================================================================

# The nets listed in flow/reroute.txt lose their wires and are routed
# again, with the incremental global route and the detailed router, on
# the last ECO round's database; nothing else is edited. The round's own
# detailed route can read no violation where sign-off's check finds one,
# so the list comes from sign-off's report, and each line says where.
#
# The database is written before the extraction, as in the ECO round:
# extract_parasitics drops the router's patches (the short pieces of metal
# it adds at vias and line ends) from every wire it reads. The first try
# of pass 7 wrote it after, and sign-off run 6 then read thousands of
# corner-spacing and via-enclosure markers (runs/signoff-5.rst).

source flow/backend.tcl
source flow/eco_nets.tcl
set from $::env(ECO_LAST)
load_corners $flow_dir/$from.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

set nets {}
set channel [open flow/reroute.txt]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [split $line] 0]
  set net  [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: flow/reroute.txt names $name, which is not a net of $from.odb"
  }
  if {[$net getWire] eq "NULL"} {
    error "reroute: $name has no wires in $from.odb"
  }
  lappend nets $net
}
close $channel
puts "reroute: [llength $nets] nets from flow/reroute.txt"

# Pins that stopped an earlier try with DRT-1231 (no access point), named
# by flow/eco_round.sh as in the ECO round: every net of those cells, and
# the nets but the clock nets of the cells beside them, are routed again.
set touched [dict create]
foreach net $nets {
  dict set touched [$net getName] $net
}
if {[info exists ::env(ECO_STOPPED_PINS)] && [string trim $::env(ECO_STOPPED_PINS)] ne ""} {
  set stopped {}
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
  puts "reroute: [llength $stopped] cells whose pins stopped an earlier try: their nets are routed again"
}

# The incremental global route starts ahead of the wires' removal, so that
# the nets are routed globally again at its end (as in flow/eco.tcl).
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reroute: wires of [dict size $touched] nets destroyed"
global_route -end_incremental

detailed_route \
  -output_drc            $flow_dir/reroute_drc.rpt \
  -droute_end_iter       64 \
  -save_guide_updates \
  -verbose               1
set channel    [open $flow_dir/reroute_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "reroute detailed route: $violations violations"
if {$violations > 0} {
  error "reroute: detailed route left $violations violations: see $flow_dir/reroute_drc.rpt"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "reroute: [$net getName] was not routed again"
  }
}

write_db $flow_dir/reroute_unchecked.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/reroute.spef
file rename -force $flow_dir/reroute_unchecked.odb $flow_dir/reroute.odb
