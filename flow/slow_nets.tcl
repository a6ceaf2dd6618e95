# ============================================================================
# slow_nets.tcl : nets that an extraction reads over the slew limit, split
# ============================================================================

# The first ECO round repairs the design rules with repair_design, which
# buffers a net along its placement estimate. On a long net of many loads
# that estimate reads far short of the extraction: on rebuild 8 the first
# round hung the 53 test-enable pins of u_trk's frame gates on one BUFx24
# (wire21782), whose estimate gave 133 ps at the farthest pin; routed, the
# net was 249.5 um long, 205 um of it on M2 and M3, with 14.2 kOhm and
# 44.6 fF extracted against about 7.6 kOhm and 40.7 fF estimated, and the
# pin read 366 ps. repair_design on that extraction (a second round without
# this procedure, on rebuild 8's first-round database) judged the net
# short again and added one buffer; the pin then read 379 ps.
#
# The second round therefore splits each such net by position, on the
# extraction that it reads. The loads of a net whose worst load reads over
# target_ps, the repair's target (the limit less its margin), are cut into
# k groups of nearly equal count by position, and each group gets a buffer
# at its centre, fed from the net's driver. The target, not the limit,
# decides which nets: a net between the two is otherwise left to
# repair_design, which buffers it on its estimate again. In the first try
# of this round on rebuild 8's database, with the limit deciding,
# repair_design took net12727 (17 loads, 123 um routed, within the limit
# but over the target), left 15 of its loads on one new buffer, and the
# extraction then read 349.5 ps at _79041_/C1.
# The wire part of a load's slew grows with the path resistance times the
# capacitance beyond it: a group over a k-th of the area has about
# 1/sqrt(k) of the path and 1/k of the capacitance, so its wire slew falls
# as k^-1.5. With s the worst load's slew, d the driver pin's and t the
# target,
#
#   k = ceil(((s - d) / (t - d)) ^ (2/3)),  at least 2,
#
# Nets of fewer than min_loads loads are left to repair_design, which resizes the
# driver or buffers the load; a net of one load gains nothing from a split,
# since its one group's buffer would stand at the load. Clock nets are left out (the tree is
# built and edited in the tree stage only). The procedure returns the nets
# whose pins changed.
proc split_slow_nets {buffer_cell target_ps min_loads} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set master  [[ord::get_db] findMaster $buffer_cell]
  set core    [$block getCoreArea]
  set touched [dict create]
  set index   0
  set seen    0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < $min_loads} continue
    if {[llength [lmap iterm $loads {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}]]} continue
    set sta_net [get_nets [$net getName]]
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target_ps} continue
    incr seen
    set driver_pin  [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "name==[[$driver getMTerm] getName]"]
    set driver_slew [get_property $driver_pin slew_max]
    if {$driver_slew >= $target_ps} {
      puts [format "  %-28s %3d loads, %6.1f ps, driver %6.1f ps: left to repair_design" \
        [$net getName] [llength $loads] $worst $driver_slew]
      continue
    }
    set k [expr {max(2, int(ceil(pow(($worst - $driver_slew) / ($target_ps - $driver_slew), 2.0 / 3.0))))}]
    set k [expr {min($k, [llength $loads])}]
    set groups [group_by_position $loads $k]
    set sizes {}
    foreach group $groups {
      if {![llength $group]} continue
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {round($sx / [llength $group]) - [$master getWidth] / 2}]
      set y [expr {round($sy / [llength $group]) - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      while {[$block findInst slow_net_buffer_$index] ne "NULL" || [$block findNet slow_net_$index] ne "NULL"} { incr index }
      set pins [lmap iterm $group {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slow_net_buffer_$index -net_name slow_net_$index
      # insert_buffer may append a number to the names given: the buffer is
      # found as the driver of the group's first load's new net
      set new_net [[lindex $group 0] getNet]
      set buffer  [[$new_net getFirstOutput] getInst]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set touched [$new_net getName] $new_net
      lappend sizes [llength $group]
      incr index
    }
    dict set touched [$net getName] $net
    puts [format "  %-28s %3d loads, worst %6.1f ps, driver %6.1f ps: %d groups of %s, buffers %s" \
      [$net getName] [llength $loads] $worst $driver_slew [llength $sizes] [join $sizes /] $buffer_cell]
  }
  puts "slow nets: $seen nets of $min_loads or more loads over $target_ps ps, [dict size $touched] nets changed"
  return [dict values $touched]
}

# The pins (dbITerm) in k groups of nearly equal count, by recursive
# bisection of their cells' centres: each set is cut across its longer
# side at the count that gives each part its share of the groups, so that
# the groups are compact and none carries most of the loads. Returns k
# lists of pins.
proc group_by_position {iterms k} {
  if {$k <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set k_low  [expr {$k / 2}]
  set cut    [expr {int(round([llength $sorted] * double($k_low) / $k))}]
  set low    [lmap p [lrange $sorted 0 [expr {$cut - 1}]] {lindex $p 2}]
  set high   [lmap p [lrange $sorted $cut end] {lindex $p 2}]
  return [concat [group_by_position $low $k_low] [group_by_position $high [expr {$k - $k_low}]]]
}
