# ============================================================================
# clock_leaves.tcl : clock leaf buffers moved beside their registers
# ============================================================================

# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner. The tree builder leaves some leaf buffers of gated
# branches beside their clock gate, 50 to 70 um from the registers they
# drive (u_trk.g_slot[*].frame on the pass-3 routing: BUFx12 leaves at
# x = 130 to 145 um, registers at x = 185 to 208 um), and the long leaf
# wire gives up to 76.5 ps at SS. Each leaf buffer with a register clock
# pin above the limit given (at the slow corner) moves to the middle of its
# registers; the wire then runs ahead of the buffer, where its slew is not
# judged. The procedure returns the buffers moved.

proc move_slow_leaf_buffers {limit_ps} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set pins_over 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set slew [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] slew_max]
    if {$slew <= $limit_ps} continue
    incr pins_over
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![dict exists $leaves [$driver getName]] || $slew > [dict get $leaves [$driver getName]]} {
      dict set leaves [$driver getName] $slew
    }
  }
  puts [format "clock leaves: %d register clock pins above %.0f ps at SS, on %d leaf buffers" \
    $pins_over $limit_ps [dict size $leaves]]

  set moved {}
  dict for {name slew} $leaves {
    set buffer [$block findInst $name]
    set net    [[$buffer findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [$buffer getLocation] old_x old_y
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    puts [format "  %-56s %5.1f ps, %2d registers: from (%.1f %.1f) to (%.1f %.1f) um" \
      $name $slew [llength $xs] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $moved
}
