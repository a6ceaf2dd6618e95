# ============================================================================
# handoff_timing.tcl : per-port timing of a block, flat or from its view
# ============================================================================

# Slack at every port, clock-to-output at every output and the clock pin's
# load, written as one line each to HANDOFF_OUT; handoff_liberty.py
# compares a flat session with a view session.

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# A view's early library serves the early (min) paths, as at the top
if {[info exists ::env(HANDOFF_MIN_LIBS)]} {
  foreach lib $::env(HANDOFF_MIN_LIBS) {
    read_liberty -min $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

# The at_mean_arrival of the edited SDC names no reference register: a
# Liberty cell has no registers, so both sessions count port delays from
# the clock edge at the clock port.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Not a number where the port has no timed path
proc number {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return nan
  }
  return [format %.2f $value]
}

proc arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return nan
  }
  return [number [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
}

# Worst slack of the paths from an input that end at a clocked check or
# output. A set_max_delay from a port also ends paths at pins without a
# check or a clock, where case analysis stops the timing (in the flat
# netlist, a gate whose output test_mode holds constant); no Liberty view
# can carry such an end, so it is left out here and written as a
# 'clockless' line that handoff_liberty.py prints.
proc input_slack {port side out} {
  set worst nan
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
    set slack [number [sta::time_sta_ui [$end slack]]]
    if {[$end target_clk] eq "NULL"} {
      puts $out "[get_full_name $port] clockless $slack [get_full_name [[$end vertex] pin]]"
      continue
    }
    if {$worst eq "nan" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(HANDOFF_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    # an input that reaches no pin is timed by neither side
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {![llength $loads]} {
      puts $out "$name setup nan"
      puts $out "$name hold nan"
      continue
    }
    puts $out "$name setup [input_slack $port max $out]"
    puts $out "$name hold [input_slack $port min $out]"
  } elseif {$direction eq "output"} {
    puts $out "$name late [arrival $port max]"
    puts $out "$name early [arrival $port min]"
  }
}

# Clock pin load: the view's pin capacitance, or the flat net's total
foreach clock_port $clock_ports {
  if {$::env(HANDOFF_SPEF) eq ""} {
    set cell [get_property [get_cells block] ref_name]
    # the late and the early library give the clock pin the same figure;
    # the late one, read first, is taken
    set load [get_property [lindex [get_lib_pins */$cell/$clock_port] 0] capacitance]
  } else {
    sta::redirect_string_begin
    report_net -digits 4 $clock_port
    set report [sta::redirect_string_end]
    # rise and fall figures; the view keeps the larger
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
      error "no total capacitance in report_net $clock_port:\n$report"
    }
    set load [expr {$high eq "" ? $low : max($low, $high)}]
  }
  puts $out "$clock_port capacitance [number $load]"
}
close $out
puts "handoff_timing: [llength [get_ports *]] ports written to $::env(HANDOFF_OUT)"
