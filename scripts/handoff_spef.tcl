# ============================================================================
# handoff_spef.tcl : a corner's SPEF annotates every net of the netlist
# ============================================================================

set corner $::env(HANDOFF_CORNER)
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
puts "handoff_spef $corner: $::env(HANDOFF_SPEF) on $::env(HANDOFF_NETLIST), [llength [get_nets *]] nets"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "handoff_spef $corner: no annotation counts in the report:\n$report"
}

# A driver whose net reaches no load carries no parasitics by nature: the
# router leaves an unloaded output pin without a wire.
set excused {}
set failed  {}
foreach line [split $report "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet $pin_name]
  if {![llength $net] && [llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {[llength $net] && !$loads} {
    lappend excused "$pin_name (net [get_full_name $net], no load)"
  } else {
    lappend failed "$pin_name (net [expr {[llength $net] ? [get_full_name $net] : {none}}], $loads loads)"
  }
}

puts "handoff_spef $corner: $unannotated unannotated nets, $partial partially annotated"
foreach item $excused {
  puts "  no parasitics by nature: $item"
}
foreach item [lrange $failed 0 9] {
  puts "  unannotated: $item"
}
if {[llength $failed] || $partial} {
  puts "handoff_spef $corner: FAIL, [llength $failed] nets without parasitics, $partial partially annotated"
  exit 1
}
puts "handoff_spef $corner: PASS, every net annotated ([llength $excused] without a load, listed above)"
