# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

set odb_file $::env(CHECK_ODB)
read_db $odb_file

# After global placement cells still overlap fixed objects a little and sit
# off the rows, so keep-outs and rail connections are judged once legalised.
set legalised [expr {!([info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global")}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc judge {name passed seen} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "ok" : "FAIL"}] $name $seen]
  if {!$passed} {
    lappend ::failures $name
  }
}

# Layer limits from the specification's limits file
set limits [read [set channel [open signoff/sharda_rhe.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

puts "checking $odb_file"

# ============================================================================
# Port pins clear of the M5 supply straps
# ============================================================================

# Every M5 port pin shape against every M5 shape of VDD and VSS, edge to
# edge in x. A pin's wire leaves it along its own M5 column, so a strap
# anywhere in that column is in its way, even one that stops short of the
# die edge. 0.1 um is the 0.072 um that the kit's M5 spacing table asks
# beside a wire wider than 0.025 um, with room for the 0.024 um wire that
# leaves the pin, rounded up.
set strap_clearance 0.1
set m5 [$tech findLayer M5]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      lappend straps [list [$box xMin] [$box xMax] $net_name]
    }
  }
}
set port_count  0
set pins_on_m5  0
set nearest_gap 1e9
set crowded     {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr port_count
  set name [string map {\\ {}} [$bterm getName]]
  set pin_gap 1e9
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m5} continue
      foreach strap $straps {
        lassign $strap x0 x1 net_name
        set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
        if {$gap < $pin_gap} {
          set pin_gap $gap
          set pin_strap [format "%s strap at x %.3f to %.3f um" $net_name [um $x0] [um $x1]]
        }
      }
    }
  }
  if {$pin_gap == 1e9} continue
  incr pins_on_m5
  set nearest_gap [expr {min($nearest_gap, $pin_gap)}]
  if {[um $pin_gap] < $strap_clearance} {
    lappend crowded [format "%s %.3f um from the %s" $name [um $pin_gap] $pin_strap]
  }
}
foreach line $crowded {
  puts "     pin near a strap: $line"
}
# No pin or no strap on M5 means the check saw nothing, which is no pass.
judge pin-straps [expr {$pins_on_m5 > 0 && [llength $straps] > 0 && ![llength $crowded]}] \
  [format "%d of %d port pins on M5 checked against %d M5 shapes of VDD and VSS; nearest %.3f um (%.1f um allowed, negative is an overlap); %d closer" \
    $pins_on_m5 $port_count [llength $straps] [expr {$pins_on_m5 && [llength $straps] ? [um $nearest_gap] : 0}] \
    $strap_clearance [llength $crowded]]

# A test database of a few pins and straps (tests/cases, make
# own-checks-selftest) is judged on this check alone, which is why it
# comes first.
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) eq "pin-straps"} {
  if {[llength $failures]} {
    error "floorplan check failed: [join $failures {, }]"
  }
  puts "floorplan check passed (pin-straps only)"
  exit
}

# ============================================================================
# Outline and utilisation
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($ratio - 1.6) <= 0.016}] \
  [format "die %.3f x %.3f um, ratio %.4f (1.6, long edge south)" [um [$die dx]] [um [$die dy]] $ratio]

# The synthesised cells at 50%; the flow's buffers and taps come on top.
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist    0.0
set placed     0.0
set flops      0
set scan_flops 0
set slvt       0
set instances  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed [expr {$placed + $area}]
  if {[$master isBlock]} {
    set netlist [expr {$netlist + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr instances
  if {[string match *_SL $name]} { incr slvt }
  if {[$master isSequential] && ![string match ICG* $name]} {
    incr flops
    if {[string match SDF* $name]} { incr scan_flops }
  }
  if {![string match TAPCELL* $name] && ![regexp {^(BUF|HB)} $name]} {
    set netlist [expr {$netlist + $area}]
  }
}
set netlist_share [expr {$netlist / $core_area}]
judge utilisation [expr {abs($netlist_share - 0.50) <= 0.025}] \
  [format "synthesised cells and macros %.1f%% of the core (50%%); with taps and buffers %.1f%%" \
    [expr {100 * $netlist_share}] [expr {100 * $placed / $core_area}]]

# ============================================================================
# Macros: inside the core, apart, never turned, halos kept free
# ============================================================================

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set apart 1
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set apart 0
    }
  }
  set upright [expr {[$inst getOrient] in {R0 MY MX R180}}]
  set fixed   [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!($inside && $apart && $upright && $fixed)} {
    lappend bad_macros "[$inst getName] (inside $inside, apart $apart, upright $upright, fixed $fixed)"
  }
}
judge macros [expr {![llength $bad_macros]}] \
  "[llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]][expr {[llength $bad_macros] ? "; bad: [join $bad_macros {, }]" : ""}]"

# Standard cells whose outline enters a macro's halo
set least_halo 1e9
set intruders  0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set least_halo 0
    continue
  }
  set least_halo [expr {min($least_halo, [um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]])}]
}
set zones [lmap inst $macros {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
judge keep-outs [expr {$least_halo >= 2.0 && ($intruders == 0 || !$legalised)}] \
  [format "halo at least %.2f um on every macro side (2 um); %d cells inside a halo%s" $least_halo $intruders \
    [expr {$legalised ? "" : " (global placement, not judged)"}]]

# ============================================================================
# Pins by edge, DRAM data in bit order
# ============================================================================

proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  return [list $edge $x $y]
}

set edge_rules {
  south {dram_*}
  north {cmd_* lock_* redir_* clk rst_n}
  west  {apb_* pclk presetn test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set counts [dict create]
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_edge $bterm] edge x y
  dict set positions $name $x
  set wanted ""
  dict for {rule_edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $rule_edge }
    }
  }
  dict incr counts $edge
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge, not $wanted"
  }
}
judge pin-sides [expr {![llength $misplaced]}] \
  "[join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }][expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {, }]" : ""}]"

set out_of_order {}
foreach bus {dram_rd_data_data dram_wr_data} {
  set previous -1e18
  for {set bit 0} {$bit < 512} {incr bit} {
    set x [dict get $positions "$bus\[$bit\]"]
    if {$x <= $previous} {
      lappend out_of_order "$bus\[$bit\]"
    }
    set previous $x
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_offset [expr {abs([dict get $positions clk] - $middle) / double([$die dx])}]
judge pin-order [expr {![llength $out_of_order] && $clock_offset < 0.05}] \
  [format "DRAM data west to east in bit order, %d out of order; clk %.1f%% of the width from the middle" \
    [llength $out_of_order] [expr {100 * $clock_offset}]]

# ============================================================================
# Routing layers and the M7 reservation
# ============================================================================

set top_level   [[$tech findLayer $top_layer] getRoutingLevel]
set max_level   [$block getMaxRoutingLayer]
set high_pins   0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
set supply_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [$net getName] : [continue]}}]
set high_signal_wires 0
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_signal_wires }
    }
  }
}
judge layers [expr {$max_level > 0 && $max_level <= $top_level && $high_pins == 0 && $high_signal_wires == 0 && [lsort $supply_nets] eq {VDD VSS}}] \
  [format "signal layers up to %s (limit %s), %d pins and %d signal wires above it; special nets %s up to %s" \
    [[$tech findRoutingLayer $max_level] getName] $top_layer $high_pins $high_signal_wires [lsort $supply_nets] $top_supply_layer]

set m7 [$tech findLayer M7]
set reserved 0.0
set full_height 1
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set reserved [expr {$reserved + [$box getDX]}]
  lappend strips [list [$box xMin] [$box xMax]]
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { set full_height 0 }
}
set supply_in_strips 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      foreach strip $strips {
        if {[$box xMax] > [lindex $strip 0] && [$box xMin] < [lindex $strip 1]} { incr supply_in_strips }
      }
    }
  }
}
set reserved_share [expr {$reserved / [$die dx]}]
judge m7-reservation [expr {$reserved_share >= 1.0 / 3.0 - 0.005 && $full_height && $supply_in_strips == 0}] \
  [format "%d strips cover %.1f%% of the width (a third), full height %d, %d supply wires inside" \
    [llength $strips] [expr {100 * $reserved_share}] $full_height $supply_in_strips]

# ============================================================================
# Scan and Vt
# ============================================================================

judge scan [expr {$flops > 0 && $scan_flops == $flops}] \
  [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $flops [expr {100.0 * $scan_flops / max(1, $flops)}]]
judge vt [expr {$slvt <= 0.28 * $instances}] \
  [format "SLVT on %d of %d instances (%.1f%%, at most 28%%)" $slvt $instances [expr {100.0 * $slvt / $instances}]]

# ============================================================================
# Supply
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
set grid_ok 1
foreach net_name {VDD VSS} {
  set options [expr {$legalised ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net_name {*}$options} message]} {
    set grid_ok 0
    puts $message
  }
}
judge supply [expr {$unconnected == 0 && $grid_ok}] \
  "$unconnected supply pins without a net; grid connectivity of VDD and VSS [expr {$grid_ok ? "clean" : "broken"}]"

if {[llength $failures]} {
  error "floorplan check failed: [join $failures {, }]"
}
puts "floorplan check passed"
