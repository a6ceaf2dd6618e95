# ============================================================================
# port_budgets.tcl : port budgets from the register each corner would take
# ============================================================================

# The SDC counts every port budget from one register's clock pin, the one
# whose arrival lies nearest the mean (at_mean_arrival). Sign-off times one
# corner at a time, so at FF it counts from the register nearest the FF
# mean and at SS from the one nearest the SS mean. A session with both
# corners loaded takes one register for both: on the pass-5 ECO database
# that was alloc_id[0], 8.3 ps after the FF mean and 17.9 ps after the SS
# mean, and the round's hold repair saw +3.3 ps at FF where sign-off run 5
# read -4.2 ps on 25 input-port paths.
#
# add_corner_budgets gives every port delay that has a reference pin a
# copy (-add_delay) counted from the register nearest the mean at each
# loaded corner. The timer then checks each port path against every such
# register and keeps the worst, which includes the one that sign-off takes
# at each corner. The copies are for the flow's session only; the SDC is
# not changed. Call it after the SDC and the SPEF are read.

# The register clock pin nearest the mean of CLOCK at CORNER alone, ranked
# as at_mean_arrival ranks them (rising, upright arrivals; ties by name).
proc corner_reference_pin {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "corner_reference_pin: no arrival of $clock at $corner; is the tree built and the clock propagated?"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set time [dict get $rising $name $corner]
    lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
  }
  if {![llength $ranked]} {
    error "corner_reference_pin: $clock reaches no register upright at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
  return [list $label $time $mean]
}

# The rising arrival of a register clock pin at CORNER, in seconds
proc pin_arrival {clock pin_name corner} {
  set pin [get_pins $pin_name]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $rising $clock $corner]
}

proc add_corner_budgets {corners work_file} {
  # The port delays as the session holds them, written out and read back
  write_sdc -no_timestamp $work_file
  set channel [open $work_file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Port delay lines with a reference pin, by clock and by pin
  set referenced {}
  set unparsed 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {[string first "-reference_pin" $line] < 0} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      puts "port_budgets: unparsed line: $line"
      incr unparsed
      continue
    }
    dict lappend referenced [list $clock $pin] $line
  }
  if {$unparsed} {
    error "port_budgets: $unparsed port delay lines with a reference pin were not understood"
  }
  if {![dict size $referenced]} {
    error "port_budgets: the session holds no port delay with a reference pin; is the tree built?"
  }

  set added 0
  set clocks [lsort -unique [lmap key [dict keys $referenced] {lindex $key 0}]]
  foreach clock $clocks {
    set in_use [lmap key [dict keys $referenced] {expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]}}]
    if {[llength $in_use] != 1} {
      error "port_budgets: $clock budgets count from [llength $in_use] registers ($in_use); expected the SDC's one"
    }
    set session_pin [lindex $in_use 0]
    set session_lines [dict get $referenced [list $clock $session_pin]]
    set taken [list $session_pin]
    foreach corner $corners {
      lassign [corner_reference_pin $clock $corner] pin time mean
      set session_time [pin_arrival $clock $session_pin $corner]
      puts [format "port_budgets: %s at %s: mean %.1f ps; session register %s at %+.1f ps from it; nearest %s at %+.1f ps" \
        $clock $corner [expr {1e12 * $mean}] $session_pin [expr {1e12 * ($session_time - $mean)}] \
        $pin [expr {1e12 * ($time - $mean)}]]
      if {$pin in $taken} continue
      lappend taken $pin
      set from "-reference_pin \[get_pins {$session_pin}\]"
      set to   "-reference_pin \[get_pins {$pin}\]"
      foreach line $session_lines {
        set copy [string map [list $from $to] $line]
        if {[string first "-add_delay" $copy] < 0} {
          set copy [string map [list $to "$to -add_delay"] $copy]
        }
        uplevel #0 $copy
        incr added
      }
      puts [format "port_budgets: %s: %d port delays copied to count from %s as well" $clock [llength $session_lines] $pin]
    }
  }
  return $added
}
