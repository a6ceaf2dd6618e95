# ============================================================================
# port_trunks.tcl : port leaves fed from taps on the root of the tree
# ============================================================================

# doc/clock.rst, section 1.1. The port-path registers sit near the die's
# edges, far from the builder's taps. Fed from the tree net above their old
# leaves, their groups came out as late as the load and length of that net
# made them: +49.0 ps at SS on the first clean rebuild's placement, where
# the builder's register tree came out one level deeper than on the pass-8
# placement (runs/route-10.rst). Edits of the leaves alone never brought the
# worst group under 48.5 ps on that placement.
#
# Here the free port leaves of each bus are fed by a short trunk of their
# own: a trunk buffer among the leaves, fed through repeaters from a tap
# buffer beside the driver of a net on the path from the clock port to the
# leaves (the builder's root chain and upper levels). The tap is chosen by
# measured arrival, so that the group's registers land on the mean of all
# registers; the choice is made again on the measured result, and a trunk
# that is still early gets delay buffers ahead of it. A tap adds one input
# pin beside the driver of its net, so the tree's own registers keep their
# arrival. Leaves behind a clock gate are left on their branch: feeding them
# from above the gate would clock them ungated.

# Clock arrival at a pin's rising edge: {slow ps fast ps}, or {} if the
# clock does not reach it upright
proc trunk_pin_arrival {clock pin} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} { return {} }
  set corners [dict get $rising $clock]
  return [dict create slow [expr {1e12 * [dict get $corners slow]}] fast [expr {1e12 * [dict get $corners fast]}]]
}

# Arrival at the driver of a net (the output of its buffer, or the port)
proc trunk_net_arrival {clock net} {
  set driver [$net getFirstOutput]
  # the port's own net is left out: its driver has no buffer to stand
  # beside, and the buffer it drives is a candidate nearly as early
  if {$driver eq "NULL"} { return {} }
  return [trunk_pin_arrival $clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

# Location of a net's driver in DBU: the centre of its buffer or of its pin
proc trunk_net_origin {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [inst_centre [$driver getInst]] }
  return [port_location [lindex [$net getBTerms] 0]]
}

# Nets on the path from a net up to the clock port, through buffers only:
# the candidate taps of a trunk, nearest first
proc trunk_tap_candidates {net} {
  set found {}
  for {set guard 0} {$guard < 100} {incr guard} {
    lappend found $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $found }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $found }
    set net [[$inst findITerm A] getNet]
  }
  error "trunk_tap_candidates: no end above [[lindex $found 0] getName]"
}

# A fresh name with the prefix, unused by instances and nets
proc trunk_name {prefix} {
  set block [ord::get_db_block]
  set number 0
  while {[$block findInst ${prefix}_$number] ne "NULL" || [$block findNet ${prefix}net_$number] ne "NULL"} { incr number }
  return $number
}

# The tap of a tree net: one buffer beside the net's driver, shared by all
# trunks fed from that net, so that the tree net gains one input pin however
# many trunks it feeds. Made when first asked for.
proc trunk_tap {tap_net master} {
  set block [ord::get_db_block]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_trunk_tap_* [$inst getName]]} { return $inst }
  }
  set number [trunk_name clkbuf_trunk_tap]
  set tap    [odb::dbInst_create $block $master clkbuf_trunk_tap_$number]
  set output [odb::dbNet_create $block clkbuf_trunk_tapnet_$number]
  $output setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $output
  lassign [trunk_net_origin $tap_net] x y
  $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $tap setPlacementStatus PLACED
  return $tap
}

# Straight-line length in um from the driver of a tap net to a trunk
proc trunk_feed_length {tap_net trunk} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [trunk_net_origin $tap_net] x0 y0
  lassign [inst_centre $trunk] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# Buffers from the tap of tap_net to the trunk buffer's input: a first
# repeater beside the tap, then one wherever the straight run would exceed
# max_um (the builder's own distance between buffers, cts.tcl). The feed's
# buffers are returned, first repeater first.
proc build_trunk_feed {trunk tap_net master max_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [trunk_net_origin $tap_net] x0 y0
  lassign [inst_centre $trunk] x1 y1
  set distance [trunk_feed_length $tap_net $trunk]
  set stages   [expr {max(1, int(ceil($distance / $max_um)))}]
  set feed {}
  set net  [[[trunk_tap $tap_net $master] findITerm Y] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($x0 + ($x1 - $x0) * $fraction) - [$master getWidth] / 2}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction) - [$master getHeight] / 2}]
    set number [trunk_name clkbuf_trunk_feed]
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_feed_$number]
    set output [odb::dbNet_create $block clkbuf_trunk_feednet_$number]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend feed $buffer
    set net $output
  }
  set input [$trunk findITerm A]
  $input disconnect
  $input connect $net
  return $feed
}

proc remove_trunk_feed {feed} {
  foreach buffer $feed {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}

# The mean offset from the mean of all registers of a trunk's registers
proc trunk_offset {offsets registers} {
  return [group_offset $offsets $registers]
}

# The candidate predicted to put the trunk early by at least early_ps at
# both corners, and of those the latest; if none is early enough, the
# earliest. The prediction moves the measured offset by the difference of
# arrival between the candidate and the present tap, and by the feed's
# delay per um (per_um, each corner) times the change in feed length. Delay
# buffers ahead of the trunk then take it to the mean: they add delay in
# steps and load nothing but the feed's end, where a tap shared by trunks
# changes its arrival with each trunk that joins or leaves it.
proc best_trunk_tap {candidates arrivals now current trunk per_um early_ps} {
  set base   [dict get $arrivals [$current getName]]
  set length [trunk_feed_length $current $trunk]
  set best          {}
  set best_late     -inf
  set earliest      $current
  set earliest_late inf
  foreach net $candidates {
    if {![dict exists $arrivals [$net getName]]} continue
    set arrival [dict get $arrivals [$net getName]]
    set longer [expr {[trunk_feed_length $net $trunk] - $length}]
    set slow [expr {[dict get $now slow] + [dict get $arrival slow] - [dict get $base slow] + [dict get $per_um slow] * $longer}]
    set fast [expr {[dict get $now fast] + [dict get $arrival fast] - [dict get $base fast] + [dict get $per_um fast] * $longer}]
    set late [expr {max($slow, $fast)}]
    if {$late <= -$early_ps && $late > $best_late} {
      set best      $net
      set best_late $late
    }
    if {$late < $earliest_late} {
      set earliest      $net
      set earliest_late $late
    }
  }
  return [expr {[llength $best] ? $best : $earliest}]
}

# The next candidate above the present tap, towards the clock port; the
# present tap if there is none
proc next_trunk_tap {candidates arrivals current} {
  set names [lmap net $candidates {expr {[dict exists $arrivals [$net getName]] ? [$net getName] : [continue]}}]
  set index [lsearch -exact $names [$current getName]]
  if {$index < 0 || $index + 1 >= [llength $names]} { return $current }
  return [[ord::get_db_block] findNet [lindex $names [expr {$index + 1}]]]
}

# Feeds the free port leaves of each bus from trunks of their own. made is
# the list {buffer registers bus} of group_port_registers. Leaves are
# grouped by bus and by place, at most group_count within group_um; each
# trunk buffer has the master of its first leaf. The procedure returns the
# trunks as dicts of trunk, feed, registers, bus, candidates and tap.
proc feed_port_leaves_from_trunks {clock made group_count group_um max_um} {
  set block [ord::get_db_block]
  set by_bus [dict create]
  set registers_of [dict create]
  set gated 0
  foreach item $made {
    lassign $item buffer group bus
    if {[clock_domain_of_net [[$buffer findITerm A] getNet]] ne "free"} {
      incr gated
      continue
    }
    dict lappend by_bus $bus $buffer
    dict set registers_of [$buffer getName] $group
  }

  set trunks {}
  dict for {bus leaves} $by_bus {
    foreach leaves_here [place_groups $leaves $group_count $group_um] {
      set candidates [trunk_tap_candidates [[[lindex $leaves_here 0] findITerm A] getNet]]
      set master [[lindex $leaves_here 0] getMaster]
      set xs [lmap leaf $leaves_here {lindex [inst_centre $leaf] 0}]
      set ys [lmap leaf $leaves_here {lindex [inst_centre $leaf] 1}]
      set number [trunk_name clkbuf_trunk]
      set trunk  [odb::dbInst_create $block $master clkbuf_trunk_$number]
      set net    [odb::dbNet_create $block clkbuf_trunknet_$number]
      $net setSigType CLOCK
      [$trunk findITerm Y] connect $net
      $trunk setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
      $trunk setPlacementStatus PLACED
      set registers {}
      foreach leaf $leaves_here {
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect $net
        lappend registers {*}[dict get $registers_of [$leaf getName]]
      }
      # first tap: the net the leaves hung from, the depth of the mean
      set feed [build_trunk_feed $trunk [lindex $candidates 0] $master $max_um]
      lappend trunks [dict create trunk $trunk feed $feed registers $registers bus $bus \
        candidates [lmap net $candidates {$net getName}] tap [[lindex $candidates 0] getName]]
    }
  }
  set removed [remove_unloaded_buffers]
  puts [format "port trunks: %s, %d trunks for %d free port leaves; %d leaves behind clock gates left on their branch; %d emptied tree buffers removed" \
    $clock [llength $trunks] [dict size $registers_of] $gated $removed]
  return $trunks
}

# Delay of the feeds per um of their straight length at each corner: the
# slope of a least-squares line through (length, arrival at the trunk's
# input minus arrival at the tap net's driver) over all trunks. A slope
# that cannot be fitted (all feeds of one length) is taken as 0.
proc trunk_feed_delay_per_um {clock trunks} {
  set block  [ord::get_db_block]
  set points {}
  foreach entry $trunks {
    set trunk   [dict get $entry trunk]
    set tap_net [$block findNet [dict get $entry tap]]
    set at_tap  [trunk_net_arrival $clock $tap_net]
    set at_trunk [trunk_pin_arrival $clock [get_pins "[$trunk getName]/A"]]
    if {![llength $at_tap] || ![llength $at_trunk]} continue
    lappend points [list [trunk_feed_length $tap_net $trunk] $at_tap $at_trunk]
  }
  set slopes [dict create]
  foreach corner {slow fast} {
    set n [llength $points]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach point $points {
      lassign $point x at_tap at_trunk
      set y [expr {[dict get $at_trunk $corner] - [dict get $at_tap $corner]}]
      set sx  [expr {$sx + $x}]
      set sy  [expr {$sy + $y}]
      set sxx [expr {$sxx + $x * $x}]
      set sxy [expr {$sxy + $x * $y}]
    }
    set denominator [expr {$n * $sxx - $sx * $sx}]
    dict set slopes $corner [expr {$n > 1 && $denominator > 0 ? ($n * $sxy - $sx * $sy) / $denominator : 0.0}]
  }
  puts [format "port trunks: feed delay %.3f ps/um at SS, %.3f ps/um at FF over %d feeds" \
    [dict get $slopes slow] [dict get $slopes fast] [llength $points]]
  return $slopes
}

# One round of tap choice. In the first round every trunk is measured and
# fed again from the candidate that best_trunk_tap predicts; in later rounds
# only a trunk still later than late_ps at either corner moves, one
# candidate up, so that taps only rise and the rounds end. Returns the
# trunks, with the number moved and the worst offset before the round.
proc retap_port_trunks {clock trunks max_um first early_ps late_ps} {
  set block [ord::get_db_block]
  lassign [register_offsets $clock] offsets mean_slow mean_fast
  set arrivals [dict create]
  set moved 0
  set worst 0.0
  set result {}
  set per_um [trunk_feed_delay_per_um $clock $trunks]
  foreach entry $trunks {
    set now [trunk_offset $offsets [dict get $entry registers]]
    set worst [expr {max($worst, abs([dict get $now slow]), abs([dict get $now fast]))}]
    set candidates {}
    foreach name [dict get $entry candidates] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {![dict exists $arrivals $name]} {
        set arrival [trunk_net_arrival $clock $net]
        if {![llength $arrival]} continue
        dict set arrivals $name $arrival
      }
      lappend candidates $net
    }
    set current [$block findNet [dict get $entry tap]]
    if {$current eq "NULL" || ![dict exists $arrivals [dict get $entry tap]]} {
      error "retap_port_trunks: the tap net [dict get $entry tap] of [[dict get $entry trunk] getName] has no arrival"
    }
    if {$first} {
      set best [best_trunk_tap $candidates $arrivals $now $current [dict get $entry trunk] $per_um $early_ps]
    } elseif {max([dict get $now slow], [dict get $now fast]) > $late_ps} {
      set best [next_trunk_tap $candidates $arrivals $current]
    } else {
      set best $current
    }
    if {[$best getName] ne [dict get $entry tap]} {
      remove_trunk_feed [dict get $entry feed]
      set trunk [dict get $entry trunk]
      dict set entry feed [build_trunk_feed $trunk $best [$trunk getMaster] $max_um]
      dict set entry tap [$best getName]
      incr moved
      puts [format "  %-18s %-22s %3d registers %+6.1f / %+6.1f ps: tap moved to %s" \
        [[dict get $entry trunk] getName] [dict get $entry bus] [llength [dict get $entry registers]] \
        [dict get $now slow] [dict get $now fast] [$best getName]]
    }
    lappend result $entry
  }
  puts [format "port trunks: worst trunk %.1f ps from the mean before the round; %d taps moved" $worst $moved]
  return [list $result $moved $worst]
}

# A trunk earlier than the window gets delay buffers ahead of it, the count
# that brings both corners nearest the mean (steps as in
# delay_early_port_leaves).
proc delay_early_port_trunks {clock trunks window_ps delay_cell step_slow step_fast} {
  lassign [register_offsets $clock] offsets mean_slow mean_fast
  set inserted 0
  set worst 0.0
  foreach entry $trunks {
    set now [trunk_offset $offsets [dict get $entry registers]]
    set worst [expr {max($worst, abs([dict get $now slow]), abs([dict get $now fast]))}]
    if {min([dict get $now slow], [dict get $now fast]) >= -$window_ps} continue
    set best 0
    set best_miss inf
    for {set count 0} {$count <= 10} {incr count} {
      set miss [expr {max(abs([dict get $now slow] + $count * $step_slow), abs([dict get $now fast] + $count * $step_fast))}]
      if {$miss < $best_miss} {
        set best $count
        set best_miss $miss
      }
    }
    set trunk [dict get $entry trunk]
    for {set count 0} {$count < $best} {incr count} {
      set number [trunk_name clkdelay_trunk]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$trunk getName]/A"] \
        -buffer_name clkdelay_trunk_$number -net_name clkdelay_trunknet_$number
      incr inserted
    }
    if {$best > 0} {
      puts [format "  %-18s %-22s %3d registers %+6.1f / %+6.1f ps: %d delay buffers" \
        [$trunk getName] [dict get $entry bus] [llength [dict get $entry registers]] \
        [dict get $now slow] [dict get $now fast] $best]
    }
  }
  puts [format "port trunks: worst trunk %.1f ps from the mean; %d delay buffers ahead of trunks" $worst $inserted]
  return $inserted
}
