# ============================================================================
# vt.tcl : threshold-voltage swaps on the routed database
# ============================================================================

# The last ECO round's database keeps its placement and its wires; only
# the threshold voltage of some cells changes, between twins whose layouts
# differ in their implant layers alone (checked below):
#
# * hold: buffers on paths that read less than the hold margin at any
#   corner become RVT, which is slower at every corner;
# * setup: cells on paths that miss setup become SLVT.
#
# A new hold buffer needs a new route, and the detailed router that routes
# it can rip up and route again clock nets beside it: the pass-6 ECO round
# clocked 320 registers 5 to 13.5 ps later that way (runs/route-7.rst).
# A swap needs no route, so the clock arrivals stay as extracted.
source flow/backend.tcl
source flow/rvt.tcl
source flow/port_budgets.tcl
# the last ECO round, with the nets of its router's markers routed again
set from reroute
load_corners $flow_dir/$from.odb
read_rvt_lef
read_rvt_liberty both
set ::clock_tree_built 1

# As in the ECO round: the SPEF ahead of the SDC, so that at_mean_arrival
# picks its register on extracted arrivals, again after it, and the port
# budgets counted from the register of each corner (flow/port_budgets.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$from.spef
}
read_flow_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$from.spef
}
add_corner_budgets {slow fast} $flow_dir/vt_session.sdc

set block [ord::get_db_block]

# Hold: the margin of the repair rounds (flow/eco.tcl), which covers the 4
# to 6 ps by which hold inside a block reads worse in a top's flat timing.
# Setup: paths within 20 ps of a miss at SS get SLVT cells, the margin
# that release 1.2 asks of the sign-off run (signoff/sharda_rhe.toml). The
# second ECO round repairs slew alone when setup meets its margin, and its
# own route can take the margin back: on rebuild 14 setup went from +31.6
# to +9.0 ps there. A hold swap keeps every setup path through its cell
# at least 20 ps (2% of the period) from a miss, so that it cannot make a
# path the worst one at SS.
set hold_margin  6.0
set setup_target 20.0
set setup_floor  20.0

report_figures $from


# ============================================================================
# Paths and cells
# ============================================================================

# Pin slack over both corners, in ps (the user unit); a pin that no path
# of this kind passes reads inf
proc pin_slack {pin min_max} {
  set slack [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return inf
  }
  return $slack
}

# Instances of the data path of the worst path to an endpoint pin
proc path_cells {end_pin min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -to $end_pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  if {![llength $ends]} {
    return $cells
  }
  foreach pin [sta::Path_pins [[lindex $ends 0] path]] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# The worst slack through any pin of an instance (both corners)
proc inst_slack {inst min_max} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin   [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set slack [pin_slack $pin $min_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {inst master} {
  replace_cell [string map {\\ ""} [$inst getName]] [$master getName]
}

# Worst endpoints below a slack, worst first: {pin slack}
proc endpoints_below {min_max corner limit} {
  set found {}
  foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    lappend found [list [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]]
  }
  return $found
}

set swaps [open $flow_dir/vt_swaps.rpt w]
puts $swaps "# Threshold-voltage swaps of flow/vt.tcl on $from.odb"
puts $swaps [format "# %-10s %-60s %-24s %-24s %10s %10s" check instance from to before after]

# ============================================================================
# Cells that may become SLVT
# ============================================================================

# Cells that are clock gates, flops or clock-tree buffers stay LVT
# (doc/plan.rst section 9); logic on the path may become SLVT if every hold
# path through it keeps the margin.
proc swappable_for_setup {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# ============================================================================
# Slew and capacitance
# ============================================================================

# Pins over the slew limit (Liberty's and the SDC's) at either corner, as
# report_check_types lists them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The ECO round can leave a pin just over the limit: on the pass-6 round,
# _76155_/B2 and _76149_/A read 320.7 ps against the SDC's 320 ps at SS,
# on the net of the LVT buffer place10401 (sign-off run 6). The driver of
# each such pin becomes SLVT, whose output edges are faster, as long as
# every hold path through it keeps the margin.
set electrical_swaps 0
foreach pin_name [slew_violators] {
  if {$pin_name ni [slew_violators]} {
    puts "vt: slew at $pin_name: within the limit after the swaps above"
    continue
  }
  set pin    [get_pins $pin_name]
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "vt: slew at $pin_name: no single driver on its net"
    continue
  }
  set inst   [sta::sta_to_db_inst [sta::Pin_instance $driver]]
  set master [$inst getMaster]
  set other  [twin $master SL]
  if {$other eq "NULL" || ![swappable_for_setup $inst]} {
    puts "vt: slew at $pin_name: its driver [$inst getName] ([$master getName]) has no SLVT twin to take"
    continue
  }
  check_twins $master $other
  set before      [sta::max_slew_check_slack]
  set hold_before [inst_slack $inst min]
  swap $inst $other
  set after      [sta::max_slew_check_slack]
  set hold_after [inst_slack $inst min]
  if {$after > $before && $hold_after >= min($hold_margin, $hold_before)} {
    puts $swaps [format "  %-10s %-60s %-24s %-24s %10.1f %10.1f" slew [$inst getName] [$master getName] [$other getName] $before $after]
    puts [format "vt: slew at %s: driver %s to %s, worst slew slack %.1f -> %.1f ps" $pin_name [$inst getName] [$other getName] $before $after]
    incr electrical_swaps
  } else {
    swap $inst $master
    puts [format "vt: slew at %s: driver %s to SLVT gained nothing or cost hold; kept" $pin_name [$inst getName]]
  }
}
puts "vt: slew: $electrical_swaps drivers to SLVT, [llength [slew_violators]] pins still over the limit"

# Later swaps change the drive of their cell and the load on the net that
# feeds it, so after each one the worst slew and capacitance slack over
# the design must stay at or above the smaller of its value here and a
# floor of 5 ps and 0.1 fF.
set slew_floor [expr {min([sta::max_slew_check_slack], 5.0)}]
set cap_floor  [expr {min([sta::max_capacitance_check_slack], 0.1)}]
puts [format "vt: worst slew slack %.1f ps, capacitance slack %.2f fF before the timing swaps; floors %.1f ps, %.2f fF" \
  [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] $slew_floor $cap_floor]
proc electrical_ok {} {
  return [expr {[sta::max_slew_check_slack] >= $::slew_floor && [sta::max_capacitance_check_slack] >= $::cap_floor}]
}

# ============================================================================
# Setup: cells on missing paths to SLVT
# ============================================================================

set setup_swaps 0
set setup_left  {}
foreach item [endpoints_below max slow $setup_target] {
  lassign $item end_name start_slack
  set end_pin [get_pins $end_name]
  if {![llength $end_pin]} { set end_pin [get_ports $end_name] }
  set slack [pin_slack $end_pin max]
  set tried {}
  while {$slack < $setup_target} {
    set improved 0
    foreach inst [path_cells $end_pin max slow] {
      if {$inst in $tried || ![swappable_for_setup $inst]} continue
      lappend tried $inst
      set master [$inst getMaster]
      set other  [twin $master SL]
      if {$other eq "NULL"} continue
      check_twins $master $other
      set hold_before [inst_slack $inst min]
      swap $inst $other
      set after      [pin_slack $end_pin max]
      set hold_after [inst_slack $inst min]
      if {$after > $slack + 0.1 && $hold_after >= min($hold_margin, $hold_before) && [electrical_ok]} {
        puts $swaps [format "  %-10s %-60s %-24s %-24s %10.1f %10.1f" setup [$inst getName] [$master getName] [$other getName] $slack $after]
        set slack $after
        incr setup_swaps
        set improved 1
        break
      }
      swap $inst $master
    }
    if {!$improved} break
  }
  if {$slack < $setup_target} {
    lappend setup_left [list $end_name $slack]
  }
  puts [format "vt: setup %-50s %+6.1f -> %+6.1f ps" $end_name $start_slack $slack]
}
puts "vt: setup: $setup_swaps cells to SLVT, [llength $setup_left] endpoints still below $setup_target ps"

# ============================================================================
# Hold: buffers on short paths to RVT
# ============================================================================

# Cells on the data path, not on a clock net, whose RVT twin has timing
# views: buffers first, then logic; within each, the one whose setup paths
# have the most room goes first. The RVT views read are those of the
# buffers and inverters and of the AO and OA families (flow/rvt.tcl).
proc hold_candidates {end_pin} {
  set buffers {}
  set logic   {}
  foreach inst [path_cells $end_pin min fast] {
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL)} [$master getName]]} continue
    set other [twin $master R]
    if {$other eq "NULL" || ![llength [get_lib_cells -quiet */[$other getName]]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set item [list $inst [inst_slack $inst max]]
    if {[string match BUF* [$master getName]]} {
      lappend buffers $item
    } else {
      lappend logic $item
    }
  }
  return [lmap item [concat [lsort -real -decreasing -index 1 $buffers] [lsort -real -decreasing -index 1 $logic]] {lindex $item 0}]
}

set hold_swaps 0
set hold_left  {}
set endpoints  [endpoints_below min fast $hold_margin]
puts "vt: hold: [llength $endpoints] endpoints below $hold_margin ps at FF"
foreach item $endpoints {
  lassign $item end_name start_slack
  set end_pin [get_pins $end_name]
  if {![llength $end_pin]} { set end_pin [get_ports $end_name] }
  set slack [pin_slack $end_pin min]
  set tried {}
  while {$slack < $hold_margin} {
    set improved 0
    foreach inst [hold_candidates $end_pin] {
      if {$inst in $tried} continue
      lappend tried $inst
      set master [$inst getMaster]
      set other  [twin $master R]
      check_twins $master $other
      swap $inst $other
      set after       [pin_slack $end_pin min]
      set setup_after [inst_slack $inst max]
      if {$after > $slack + 0.1 && $setup_after >= $setup_floor && [electrical_ok]} {
        puts $swaps [format "  %-10s %-60s %-24s %-24s %10.1f %10.1f" hold [$inst getName] [$master getName] [$other getName] $slack $after]
        set slack $after
        incr hold_swaps
        set improved 1
        break
      }
      swap $inst $master
    }
    if {!$improved} break
  }
  if {$slack < $hold_margin} {
    lappend hold_left [list $end_name $slack]
  }
}
puts "vt: hold: $hold_swaps buffers to RVT, [llength $hold_left] endpoints still below $hold_margin ps"
foreach item [lsort -real -index 1 $hold_left] {
  puts [format "vt:   left %-50s %+6.1f ps" {*}$item]
}
close $swaps

# ============================================================================
# Result
# ============================================================================

# Placement and wires are those of the round: its parasitics still hold,
# since a SPEF names pins and nets, not masters.
report_figures vt
puts [format "vt: worst slew slack %.1f ps, capacitance slack %.2f fF after the swaps" \
  [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
set figures [slack_figures]
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour] && ![string match FILL* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
  }
}
puts "vt: cells by flavour: [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] {, }]"
write_db $flow_dir/vt.odb
file copy -force $flow_dir/$from.spef $flow_dir/vt.spef
clock_report vt $flow_dir/vt_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/vt_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 > $flow_dir/vt_hold_paths.rpt
