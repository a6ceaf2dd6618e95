# ============================================================================
# eco_nets.tcl : what an ECO round changed, and the nets to route again
# ============================================================================

# Used by the repair round (eco.tcl).

# Each instance's master and place, to find what the repair touches
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc signal_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The nets of a dict that are not clock nets (the tree's nets are marked
# CLOCK in the database)
proc without_clock_nets {nets} {
  return [dict filter $nets script {name net} {expr {[$net getSigType] ne "CLOCK"}}]
}

# Cells whose outline lies within one row height of a changed cell's
proc neighbours_of {changed} {
  set block  [ord::get_db_block]
  set row_dy [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows   [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set found [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_dy}] [$box yMin] [expr {[$box yMin] + $row_dy}]] {
      if {![dict exists $rows $y]} continue
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $row_dy || [$other_box xMin] > [$box xMax] + $row_dy} continue
        dict set found [$other getName] $other
      }
    }
  }
  return [dict values $found]
}

# Signal nets that a router marker report names, and those of the cells
# within one row height of each marker; a missing report is an error.
proc marked_nets {report} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set row_dy [[[lindex [$block getRows] 0] getSite] getHeight]
  set channel [open $report]
  set text    [read $channel]
  close $channel
  set nets    [dict create]
  set markers 0
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr markers
    foreach src [regexp -all -inline {net:\S+} $srcs] {
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL"} {
        error "$report names $src, which the database does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
    set x_low  [expr {round($x0 * $dbu) - $row_dy}]
    set y_low  [expr {round($y0 * $dbu) - $row_dy}]
    set x_high [expr {round($x1 * $dbu) + $row_dy}]
    set y_high [expr {round($y1 * $dbu) + $row_dy}]
    set near {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
      lappend near $inst
    }
    set nets [dict merge $nets [signal_nets_of $near]]
  }
  if {$markers != [regexp -all -line {^\s*violation type} $text]} {
    error "$report: [regexp -all -line {^\s*violation type} $text] violations, but $markers parsed"
  }
  return [dict create nets $nets markers $markers]
}
