# ============================================================================
# supply_eco.tcl : supply grid amendments made on the routed database
# ============================================================================

# Two amendments that the pass-3 routing and sign-off asked for, made in the
# ECO round so that the signal nets in their way are routed again with the
# round's own edits. Both find what they change by query, and both are
# idempotent: a second round finds nothing left to do.
#
# 1. Own M7 pairs over a macro whose own M6 pairs reach M7 through less
#    strap width than three pairs of 0.544 um. Sign-off run 3 read 20.1 mV
#    at the bitmap macro's supply pin (limit 2.4% of 0.7 V, 16.8 mV): its
#    current there is 9.5 mW (the workload's 5.5 mW from the macro's
#    Liberty, plus the 4.0 mW that the limits add for it), while pdn.tcl
#    then sized its grid from the specification's 4 mW alone, and its ten
#    own M6 pairs rose to M7 through one core strap of 0.16 um. pdn.tcl now
#    sizes the macro grids from both figures and gives every macro with own
#    M6 pairs its own M7 pairs (at least three of 0.544 um), so on a grid
#    that pdn.tcl built this finds every macro covered and adds nothing; it
#    stays in the round as the check of that.
#
# 2. Supply via stacks (M2 up to M5) at a router marker that names a supply
#    net are taken out. Four M3 shorts of the pass-3 routing lay on the M3
#    pads of one strap pair's stacks, 3.8 um in front of the pin edge of
#    u_copy.g_bank[1].u_high, in the bottom rows; 30 routing rounds and two
#    ECO rounds did not clear them. Without those stacks the rails of the
#    rows there are fed by the next strap to the west, 9.6 um away. This
#    one answers a router marker, so it cannot be made before routing.

# Every supply wire of a net as {layer box}, vias left out
proc supply_wires {net_name layer_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found $box
    }
  }
  return $found
}

# The block via joining two layers with the given landing widths (um), as
# pdngen named it: viaL_U_<upper x nm>_<lower y nm>_...
proc supply_via {lower upper width_x_um width_y_um} {
  set pattern [format "via%d_%d_%d_%d_*" $lower $upper [expr {round($width_x_um * 1000)}] [expr {round($width_y_um * 1000)}]]
  foreach via [[ord::get_db_block] getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  error "supply_eco: no block via matches $pattern"
}

# ----------------------------------------------------------------------------
# 1. Own M7 pairs over macros
# ----------------------------------------------------------------------------

# Three pairs of the widest M7 strap in pdn.tcl's table (0.544 um) at
# 0.128 um between the straps of a pair, the fewest that pdn.tcl gives a
# macro with own M6 pairs, go over each such macro that has less VDD M7
# width over it.
# The procedure returns the rectangles added, as {x0 y0 x1 y1} in dbu.
proc add_macro_m7_pairs {} {
  set block   [ord::get_db_block]
  set tech    [ord::get_db_tech]
  set dbu     [$block getDbUnitsPerMicron]
  set width   [expr {round(0.544 * $dbu)}]
  set gap     [expr {round(0.128 * $dbu)}]
  set pairs   3
  set m7      [$tech findLayer M7]
  set added   {}

  # The M7 reservation strips, which carry no wire of any kind
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend strips [list [$box xMin] [$box xMax]]
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set mb [$inst getBBox]

    # own M6 straps: supply wires on M6 that end within the macro's halo
    set own_m6 [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
      foreach box [supply_wires $net_name M6] {
        if {[$box xMin] >= [$mb xMin] - 3 * $dbu && [$box xMax] <= [$mb xMax] + 3 * $dbu &&
            [$box yMin] >= [$mb yMin] && [$box yMax] <= [$mb yMax]} {
          dict lappend own_m6 $net_name $box
        }
      }
    }
    if {![llength [dict get $own_m6 VDD]] || ![llength [dict get $own_m6 VSS]]} continue

    # VDD M7 width over the macro, and every M7 supply wire beside it
    set m7_width 0
    set taken    {}
    foreach net_name {VDD VSS} {
      foreach box [supply_wires $net_name M7] {
        if {[$box xMax] < [$mb xMin] || [$box xMin] > [$mb xMax] || [$box yMax] < [$mb yMin] || [$box yMin] > [$mb yMax]} continue
        if {$net_name eq "VDD"} { incr m7_width [$box getDX] }
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set name [$inst getName]
    if {$m7_width >= $pairs * $width} {
      puts [format "supply_eco: %s has %.3f um of VDD M7 over it; no own pairs added" $name [expr {double($m7_width) / $dbu}]]
      continue
    }

    # The stretch that both nets' own M6 straps span, less the strips and
    # the M7 supply wires there (with one pair gap beside each)
    set low  [expr {max([$mb xMin], [tcl::mathfunc::max {*}[lmap box [dict get $own_m6 VDD] {$box xMin}]], [tcl::mathfunc::max {*}[lmap box [dict get $own_m6 VSS] {$box xMin}]])}]
    set high [expr {min([$mb xMax], [tcl::mathfunc::min {*}[lmap box [dict get $own_m6 VDD] {$box xMax}]], [tcl::mathfunc::min {*}[lmap box [dict get $own_m6 VSS] {$box xMax}]])}]
    set runs [list [list $low $high]]
    foreach cut [concat $strips [lmap t $taken {list [expr {[lindex $t 0] - $gap}] [expr {[lindex $t 1] + $gap}]}]] {
      set pieces {}
      foreach run $runs {
        lassign $run a b
        lappend pieces [list $a [expr {min($b, [lindex $cut 0])}]] [list [expr {max($a, [lindex $cut 1])}] $b]
      }
      set runs [lmap run $pieces {expr {[lindex $run 1] > [lindex $run 0] ? $run : [continue]}}]
    }
    set run  [lindex [lsort -integer -decreasing -index 2 [lmap run $runs {list {*}$run [expr {[lindex $run 1] - [lindex $run 0]}]}]] 0]
    set step [expr {[lindex $run 2] / $pairs}]
    if {$step < 2 * $width + 2 * $gap} {
      error [format "supply_eco: %s leaves %.3f um for %d own M7 pairs" $name [expr {double([lindex $run 2]) / $dbu}] $pairs]
    }

    set v67 [supply_via 6 7 0.544 [expr {double([[lindex [dict get $own_m6 VDD] 0] getDY]) / $dbu}]]
    set m8_dy [[lindex [supply_wires VDD M8] 0] getDY]
    set v78 [supply_via 7 8 0.544 [expr {double($m8_dy) / $dbu}]]
    for {set index 0} {$index < $pairs} {incr index} {
      set centre [expr {[lindex $run 0] + $step * $index + $step / 2}]
      foreach net_name {VDD VSS} x0 [list [expr {$centre - $gap / 2 - $width}] [expr {$centre + $gap / 2}]] {
        set net   [[ord::get_db_block] findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set x0    [expr {($x0 / 2) * 2}]
        set x1    [expr {$x0 + $width}]
        odb::dbSBox_create $swire $m7 $x0 [$mb yMin] $x1 [$mb yMax] STRIPE
        lappend added [list $x0 [$mb yMin] $x1 [$mb yMax]]
        set xc    [expr {($x0 + $x1) / 2}]
        set down 0
        foreach box [dict get $own_m6 $net_name] {
          if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            odb::dbSBox_create $swire $v67 $xc [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            incr down
          }
        }
        set up 0
        foreach box [supply_wires $net_name M8] {
          set yc [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$yc - $m8_dy / 2 < [$mb yMin] || $yc + $m8_dy / 2 > [$mb yMax]} continue
          if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            odb::dbSBox_create $swire $v78 $xc $yc STRIPE
            incr up
          }
        }
        if {!$down || !$up} {
          error "supply_eco: own $net_name M7 strap over $name at x [expr {double($x0) / $dbu}] joins $down M6 and $up M8 straps"
        }
        puts [format "supply_eco: %s own %s M7 strap x %.3f to %.3f um, %d vias to M6, %d to M8" \
          $name $net_name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $down $up]
      }
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Signal nets with wires on a layer within rectangles
# ----------------------------------------------------------------------------

# Points and segments of each signal net's wire on the layer, against the
# rectangles grown by the margin (dbu). Returns a dict of name -> net.
proc nets_on_layer_within {layer_name rects margin} {
  set found [dict create]
  if {![llength $rects]} { return $found }
  set grown [lmap r $rects {list [expr {[lindex $r 0] - $margin}] [expr {[lindex $r 1] - $margin}] [expr {[lindex $r 2] + $margin}] [expr {[lindex $r 3] + $margin}]}]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      set layer [$decoder getLayer]
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
        set last {}
        continue
      }
      if {![llength $last]} { set last $point }
      lassign $last xa ya
      lassign $point xb yb
      foreach r $grown {
        lassign $r x0 y0 x1 y1
        if {max($xa, $xb) >= $x0 && min($xa, $xb) <= $x1 && max($ya, $yb) >= $y0 && min($ya, $yb) <= $y1} {
          set hit 1
          break
        }
      }
      set last $point
    }
    if {$hit} { dict set found [$net getName] $net }
  }
  return $found
}

# ----------------------------------------------------------------------------
# 2. Supply via stacks at router markers
# ----------------------------------------------------------------------------

# For each marker of the report that names a supply net, that net's vias
# between M2 and M5 within two rail pitches (1.08 um) of the marker, along
# the same strap, are destroyed: the two or three stacks on each side that
# border the marker's track. Returns the rectangles cleared (dbu).
proc clear_supply_vias_at_markers {report} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set reach   [expr {round(2 * 0.54 * $dbu)}]
  set channel [open $report]
  set text    [read $channel]
  close $channel
  set cleared {}
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set xl [expr {round($x0 * $dbu)}]
    set xh [expr {round($x1 * $dbu)}]
    set yl [expr {round($y0 * $dbu) - $reach}]
    set yh [expr {round($y1 * $dbu) + $reach}]
    foreach src [regexp -all -inline {net:\S+} $srcs] {
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName]]} continue
          if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} continue
          puts [format "supply_eco: %s via %s at %.3f %.3f um taken out (marker at %s %s)" [$net getName] [$via getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $x0 $y0]
          lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  return $cleared
}
