# ============================================================================
# port_leaves.tcl : port-path registers on leaf buffers of their own
# ============================================================================

# doc/clock.rst, section 1, gives the skew plan: every register on a port
# path is clocked within 20 ps of the mean arrival of all registers at both
# corners after the tree stage. The tree builder clusters sinks by place
# alone, so a bus's registers share leaves with others and take whatever
# depth their leaves have (cbeat_data[38] read 34.8 ps after the mean at FF
# in sign-off run 7). Here the registers of each bus are taken off their
# leaves and grouped, by place, on new leaf buffers placed among them. Each
# new leaf is fed from the input net of the existing leaf of the same clock
# gate whose registers arrive nearest the mean, so it sits at that depth.
# A second round feeds each group that still lies outside half the window
# from another such net.

# ============================================================================
# Buses
# ============================================================================

# Registers on port paths, each with the port bus that reaches it (inputs)
# or that it reaches (outputs), traced through the logic between, as
# port_path_registers in flow/backend.tcl traces them. A register on the
# paths of several buses takes the first bus in name order. Clocks, resets
# and the test controls are left out.
proc port_register_buses {} {
  set skipped {clk pclk rst_n presetn scan_en test_mode}
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {$name in $skipped || [$bterm getNet] eq "NULL"} continue
    regsub {\[[0-9]+\]$} $name "" bus
    dict lappend buses $bus $bterm
  }
  set found [dict create]
  foreach bus [lsort [dict keys $buses]] {
    set bterms [dict get $buses $bus]
    set direction [[lindex $bterms 0] getIoType]
    set from [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
    set onto [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
    set pending [lmap bterm $bterms {$bterm getNet}]
    set seen [dict create]
    while {[llength $pending]} {
      set net     [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $from} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {![dict exists $found $inst]} { dict set found $inst $bus }
          continue
        }
        if {[$master isSequential] || [$master isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq $onto && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# ============================================================================
# Tree structure
# ============================================================================

# The clock gate whose branch a net lies on, or "free" for the branch
# straight from the port: found by walking up through buffers and inverters.
proc clock_domain_of_net {net} {
  for {set guard 0} {$guard < 100} {incr guard} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return free }
    set net [[$inst findITerm A] getNet]
  }
  error "clock_domain_of_net: no end above [$net getName]"
}

# Leaf buffers of a clock: buffers that drive register clock pins
proc leaf_buffers_of {clock} {
  set leaves  {}
  set pending [list [[port $clock] getNet]]
  set seen    [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set is_leaf 1
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters that drive nothing, removed with their nets, until
# none is left; a register taken off a leaf can leave its leaf empty, and
# a chain stitched again leaves the old hop's buffers without a load.
proc remove_unloaded_buffers {} {
  set block   [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} { lappend found $inst; continue }
      if {[llength [$output getBTerms]]} continue
      set loaded 0
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { set loaded 1; break }
      }
      if {!$loaded} { lappend found $inst }
    }
    if {![llength $found]} break
    foreach inst $found {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  return $removed
}

# ============================================================================
# Groups by place
# ============================================================================

# Registers cut in two along the longer side of their bounding box until a
# group has at most max_count registers and spans at most max_um on each
# side: the tree builder's own clustering (16 sinks within 40 um, cts.tcl).
proc place_groups {insts max_count max_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap inst $insts {lindex [inst_centre $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_centre $inst] 1}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $insts] <= $max_count && $width <= $max_um && $height <= $max_um} {
    return [list $insts]
  }
  set index  [expr {$width >= $height ? 0 : 1}]
  set keyed  [lsort -integer -index 0 [lmap inst $insts {list [lindex [inst_centre $inst] $index] $inst}]]
  set half   [expr {[llength $keyed] / 2}]
  set first  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [place_groups $first $max_count $max_um] [place_groups $second $max_count $max_um]]
}

# ============================================================================
# Arrivals
# ============================================================================

# Offsets from the mean, in ps at each corner, of every register clock pin
# of the clock: {instance {slow ps fast ps}}, and the means
proc register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach corner {slow fast} {
      dict set offsets $inst $corner [expr {1e12 * ([dict get $corners $corner] - [dict get $means $corner])}]
    }
  }
  return [list $offsets [expr {1e12 * [dict get $means slow]}] [expr {1e12 * [dict get $means fast]}]]
}

# The mean offset of a list of registers at each corner
proc group_offset {offsets insts} {
  set result [dict create]
  foreach corner {slow fast} {
    set values [lmap inst $insts {expr {[dict exists $offsets $inst] ? [dict get [dict get $offsets $inst] $corner] : [continue]}}]
    dict set result $corner [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
  }
  return $result
}

# ============================================================================
# Port leaves
# ============================================================================

# The registers of each bus that share a tree net one level above their
# leaves are grouped by place, and each group gets a leaf buffer of the
# size of its old leaf, placed among its registers and fed from that same
# net: the group keeps its depth and its region of the tree, and the net
# loses the emptied leaves as it gains the new ones. The procedure returns
# {buffer registers bus} for each new leaf.
proc group_port_registers {clock} {
  set block [ord::get_db_block]
  set buses [port_register_buses]
  lassign [register_offsets $clock] offsets mean_slow mean_fast

  set groups [dict create]
  set masters [dict create]
  set count 0
  set unled 0
  dict for {inst bus} $buses {
    if {![dict exists $offsets $inst]} continue
    set leaf_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      incr unled
      continue
    }
    set leaf   [$leaf_driver getInst]
    set parent [[$leaf findITerm A] getNet]
    dict lappend groups [list $bus [$parent getName]] $inst
    dict set masters [$parent getName] [$leaf getMaster]
    incr count
  }
  puts [format "port leaves: %s, %d port-path registers on leaf buffers, %d on other drivers (left as they are), %d bus and tree-net pairs; mean arrival %.1f ps at SS, %.1f ps at FF" \
    $clock $count $unled [dict size $groups] $mean_slow $mean_fast]

  set made {}
  set index 0
  while {[$block findInst clkbuf_port_$index] ne "NULL" || [$block findNet clknet_port_$index] ne "NULL"} { incr index }
  dict for {key insts} $groups {
    lassign $key bus parent_name
    set parent [$block findNet $parent_name]
    foreach group [place_groups $insts 16 40.0] {
      set xs [lmap inst $group {lindex [inst_centre $inst] 0}]
      set ys [lmap inst $group {lindex [inst_centre $inst] 1}]
      set master [dict get $masters $parent_name]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
      set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
      set net    [odb::dbNet_create $block clknet_port_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach inst $group {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend made [list $buffer $group $bus]
      incr index
    }
  }
  set removed [remove_unloaded_buffers]
  puts [format "port leaves: %d leaf buffers made, %d emptied tree buffers removed" [llength $made] $removed]
  return $made
}

# Offsets of each new leaf's group, and the worst of them
proc port_leaf_offsets {clock made} {
  lassign [register_offsets $clock] offsets mean_slow mean_fast
  set result {}
  set worst 0.0
  foreach item $made {
    lassign $item buffer group bus
    set now [group_offset $offsets $group]
    lappend result [list $item $now]
    set worst [expr {max($worst, abs([dict get $now slow]), abs([dict get $now fast]))}]
  }
  return [list $result $worst]
}

# A group later than the window at either corner is fed from the tree net
# one level up, ahead of the buffer that drove its net: one buffer fewer on
# its path. Clock gates and the port are not passed.
proc raise_late_port_leaves {clock made window_ps} {
  lassign [port_leaf_offsets $clock $made] offsets worst
  set raised 0
  foreach entry $offsets {
    lassign $entry item now
    lassign $item buffer group bus
    if {max([dict get $now slow], [dict get $now fast]) <= $window_ps} continue
    set input  [[$buffer findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    puts [format "  %-18s %-18s %2d registers %+6.1f / %+6.1f ps: fed from %s, ahead of %s" \
      [$buffer getName] $bus [llength $group] [dict get $now slow] [dict get $now fast] \
      [$upper getName] [[$driver getInst] getName]]
    incr raised
  }
  puts [format "port leaves: worst group %.1f ps from the mean; %d groups fed one level up" $worst $raised]
  return $raised
}

# A group earlier than the window gets delay buffers ahead of its leaf: the
# count that brings both corners nearest the mean, with each buffer's delay
# taken as step_slow and step_fast (BUFx4 in LVT on a short net: about 12
# ps at FF, the step that cts.tcl takes for the gated branches, and 18 ps
# at SS, where the kit's buffers are about 1.5 times slower).
proc delay_early_port_leaves {clock made window_ps delay_cell step_slow step_fast} {
  lassign [port_leaf_offsets $clock $made] offsets worst
  set inserted 0
  set delayed  0
  foreach entry $offsets {
    lassign $entry item now
    lassign $item buffer group bus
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
    for {set count 0} {$count < $best} {incr count} {
      set number 0
      while {[[ord::get_db_block] findInst clkdelay_port_$number] ne "NULL"} { incr number }
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$buffer getName]/A"] \
        -buffer_name clkdelay_port_$number -net_name clkdelay_port_net_$number
      incr inserted
    }
    if {$best > 0} {
      incr delayed
      puts [format "  %-18s %-18s %2d registers %+6.1f / %+6.1f ps: %d delay buffers" \
        [$buffer getName] $bus [llength $group] [dict get $now slow] [dict get $now fast] $best]
    }
  }
  puts [format "port leaves: worst group %.1f ps from the mean; %d groups delayed by %d buffers" $worst $delayed $inserted]
  return $inserted
}
