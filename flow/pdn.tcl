# ============================================================================
# pdn.tcl : supply grid sized from the peak current
# ============================================================================

source flow/libraries.tcl
load_design $flow_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Declared supply nets
# ============================================================================

set supply_nets {VDD VSS}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Peak current
# ============================================================================

# Macro power is the specification's estimate: 3 mW for each single-port
# macro, 4 mW for the two-clock bitmap macro, at 1 GHz.
set macro_power_mw [dict create \
  fakeram_256x128   3.0 \
  fakeram7_256x32   3.0 \
  fakeram7_64x28    3.0 \
  fakeram7_64x256   3.0 \
  fakeregfile_64x64 4.0]

# Logic estimate: 0.6 uW per standard cell at 1 GHz, that is 1.2 fF switched
# per cell and cycle at 0.7 V, a first figure until the throughput run gives
# the workload's power.
set cell_power_uw 0.6
set peak_scale    1.25
set supply_volts  0.70
set drop_limit    0.03

# Repair, hold buffers and the clock tree add cells after this stage: the
# 51,936 cells of the floorplan became 73,647 after the clock tree.
set cell_growth   1.42

set macro_mw    0.0
set macro_area  0.0
set densest_macro_density 0.0
set cell_count  0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power_mw [$master getName]]
    set area  [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set macro_mw   [expr {$macro_mw + $power}]
    set macro_area [expr {$macro_area + $area}]
    set density [expr {$peak_scale * $power * 1e-3 / $supply_volts / $area}]
    set densest_macro_density [expr {max($densest_macro_density, $density)}]
  } elseif {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set logic_mw [expr {$cell_growth * $cell_count * $cell_power_uw * 1e-3}]

set core         [$block getCoreArea]
set core_width   [um [$core dx]]
set core_height  [um [$core dy]]
set core_area    [expr {$core_width * $core_height}]
set core_x0      [um [$core xMin]]
set core_y0      [um [$core yMin]]
set logic_area   [expr {$core_area - $macro_area}]

set total_amps   [expr {$peak_scale * ($macro_mw + $logic_mw) * 1e-3 / $supply_volts}]
set logic_amps   [expr {$peak_scale * $logic_mw * 1e-3 / $supply_volts}]
set block_density [expr {$total_amps / $core_area}]
set logic_density [expr {$logic_amps / $logic_area}]
set macro_density [expr {$peak_scale * $macro_mw * 1e-3 / $supply_volts / $macro_area}]

# Cells draw their current where they stand, not spread over the channels
# and halos. The placer fills the rows to its target density (place.tcl: the
# cells' share of the rows plus 0.25, at most 0.85), and one stretch of a row
# can be full.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set place_density  [expr {min(0.85, $cell_area / $row_area + 0.25)}]
set packed_density [expr {$logic_amps / ($cell_growth * $cell_area)}]
set placed_density [expr {$packed_density * $place_density}]

# The lower straps serve logic and macros alike, so they are sized for the
# denser of the two; each macro's own straps are sized below.
set lower_density [expr {max($placed_density, $macro_density)}]
set drop_volts    [expr {$drop_limit * $supply_volts}]

puts "peak current (estimate)"
puts [format "  macros            %6.1f mW  (specification's estimate)" $macro_mw]
puts [format "  logic             %6.1f mW  (%d cells, %.2f times for later cells, at %.1f uW)" $logic_mw $cell_count $cell_growth $cell_power_uw]
puts [format "  at %.2f x peak    %6.1f mA  at %.2f V" $peak_scale [expr {1e3 * $total_amps}] $supply_volts]
puts [format "  density           %.3g A/um2 over the core, %.3g over the logic, %.3g over the macros, %.3g in the densest" \
  $block_density $logic_density $macro_density $densest_macro_density]
puts [format "  in the rows       %.3g A/um2 at the placer's %.2f, %.3g in a full row (%.0f um2 of cells in %.0f um2 of rows)" \
  $placed_density $place_density $packed_density $cell_area $row_area]
puts [format "  drop allowed      %.1f mV (%.0f%% at %.2f x peak, the same as 2.4%% at peak)" \
  [expr {1e3 * $drop_volts}] [expr {100 * $drop_limit}] $peak_scale]

# ============================================================================
# Strap sizes
# ============================================================================

# Sheet resistance, ohm per square: the platform's per-micron figures at
# minimum width; M8 and M9 at 10 ohm/um, the figure that the sign-off drop
# analysis applies to both
set sheet [dict create M1 [expr {70.4175 * 0.018}] M2 [expr {46.2311 * 0.018}] M5 [expr {19.3005 * 0.024}] \
  M6 [expr {11.8619 * 0.032}] M7 [expr {12.5311 * 0.032}] M8 [expr {10.0 * 0.04}] M9 [expr {10.0 * 0.04}]]

# Share of the drop for each level of the grid. The rails take the largest
# share because their strap pitch costs M5 tracks, which the buses need.
set share [dict create rails 0.25 M5 0.20 M6 0.15 M7 0.10 upper 0.30]
proc budget {level} {
  return [expr {[dict get $::share $level] * $::drop_volts}]
}

# A strap fed at both ends, L apart, loaded evenly over a width W:
#   drop = J W L^2 R_sheet / (8 w), so w = J W L^2 R_sheet / (8 drop).
proc strap_width {density served length layer level} {
  return [expr {$density * $served * $length * $length * [dict get $::sheet $layer] / (8.0 * [budget $level])}]
}

proc table_width {layer needed table} {
  foreach width $table {
    if {$width >= $needed} {
      return $width
    }
  }
  error "$layer needs a strap of $needed um, wider than its width table allows"
}

# Rails: M1 and M2 in parallel. A VDD rail feeds the two rows beside it,
# and a row that ends at a macro's halo or at the core edge is fed from one
# end only, so the M5 pitch is the longest rail that one strap can feed:
#   drop = i r L^2 / 2, with i the current of two full rows per micron.
set row_height 0.27
set rail_ohm_per_um  [expr {1.0 / (1.0 / 70.4175 + 1.0 / 46.2311)}]
set rail_amps_per_um [expr {$packed_density * 2.0 * $row_height}]
set m5_reach [expr {sqrt(2.0 * [budget rails] / ($rail_amps_per_um * $rail_ohm_per_um))}]

# Whole pitches across the core leave half a pitch at each edge; a pitch of
# whole site pairs keeps half of it on the site grid.
set site_pair 0.108
set m5_pitch  [expr {floor($core_width / ceil($core_width / $m5_reach) / $site_pair) * $site_pair}]

# An M5 strap also ends at macro halos, so M6 is pitched by the same
# one-ended rule. M5 takes the narrowest width for which M6 is no closer
# than M5, so that neither bus layer carries the denser straps.
set m5_table {0.024 0.12 0.216 0.312 0.408 0.504 0.6}
foreach m5_width $m5_table {
  set m6_reach [expr {sqrt(2.0 * [budget M5] * $m5_width / ($lower_density * $m5_pitch * [dict get $sheet M5]))}]
  if {$m6_reach >= $m5_pitch} break
}
set m6_pitch [expr {floor($core_height / ceil($core_height / $m6_reach) / $site_pair) * $site_pair}]

# M7 straps stand two pairs to a reservation pitch, between the strips.
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend strips [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set strips [lsort -real -index 0 $strips]
set strip_pitch [expr {[lindex $strips 1 0] - [lindex $strips 0 0]}]
set strip_width [expr {[lindex $strips 0 1] - [lindex $strips 0 0]}]
set m7_spacing  [expr {$strip_pitch / 2.0}]

# Upper mesh from the bumps: a rail's bumps sit on a checkerboard of 50 um,
# one for every 5000 um2, under pads of 16 um. The pad must cover three
# straps of its rail in each direction, or its current leaves through one
# strap and the sheet formula below does not hold. A sheet fed over a pad
# drops I R_sheet (ln(r_e / r_0) - 1/2) / (2 pi), with r_0 half the pad and
# r_e one bump pitch, the distance from a rail's bumps to the farthest point
# (a bump of the other rail). I is the most current that any bump of the
# rail serves within the radius of its own area: the macros whose centres
# lie inside it at their estimate, and the rest of it at the logic density.
set bump_pitch   50.0
set pad_size     16.0
set bump_area    [expr {2.0 * $bump_pitch * $bump_pitch}]
set reach        [expr {sqrt($bump_area / acos(-1))}]
set die          [$block getDieArea]
set bump_amps    0.0
for {set column 0} {$column * $bump_pitch <= [um [$die xMax]]} {incr column} {
  for {set row 0} {$row * $bump_pitch <= [um [$die yMax]]} {incr row} {
    if {($column + $row) % 2} continue
    set bump_x [expr {$column * $bump_pitch}]
    set bump_y [expr {$row * $bump_pitch}]
    set amps 0.0

    # core area within the radius, in squares of 1 um
    set free 0.0
    for {set x [expr {$bump_x - $reach + 0.5}]} {$x < $bump_x + $reach} {set x [expr {$x + 1.0}]} {
      for {set y [expr {$bump_y - $reach + 0.5}]} {$y < $bump_y + $reach} {set y [expr {$y + 1.0}]} {
        if {hypot($x - $bump_x, $y - $bump_y) <= $reach && $x > $core_x0 && $x < $core_x0 + $core_width && $y > $core_y0 && $y < $core_y0 + $core_height} {
          set free [expr {$free + 1.0}]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      if {hypot($x - $bump_x, $y - $bump_y) > $reach} continue
      set amps [expr {$amps + $peak_scale * [dict get $macro_power_mw [[$inst getMaster] getName]] * 1e-3 / $supply_volts}]
      set free [expr {$free - [um [$box getDX]] * [um [$box getDY]]}]
    }
    set bump_amps [expr {max($bump_amps, $amps + $logic_density * $free)}]
  }
}
set spread       [expr {(log($bump_pitch / ($pad_size / 2.0)) - 0.5) / (2.0 * acos(-1))}]
set upper_sheet  [expr {[budget upper] / ($bump_amps * $spread)}]
set upper_pitch  [expr {$bump_pitch / ceil(3.0 * $bump_pitch / $pad_size)}]

# Straps of 1 um and wider need 1 um between them; a pair and its gap to
# the next pair must fit in one pitch.
set upper_gap    1.0
set upper_max    [expr {($upper_pitch - 2.0 * $upper_gap) / 2.0}]
set m8_width [expr {ceil($upper_pitch * [dict get $sheet M8] / $upper_sheet / 0.04) * 0.04}]
set m9_width [expr {ceil($upper_pitch * [dict get $sheet M9] / $upper_sheet / 0.04) * 0.04}]
if {max($m8_width, $m9_width) > $upper_max} {
  error "M8 and M9 would need [format %.2f [expr {max($m8_width, $m9_width)}]] um straps, above the [format %.2f $upper_max] um that their pitch allows"
}

set m6_table {0.032 0.16 0.288 0.416 0.544}
set m7_table {0.032 0.16 0.288 0.416 0.544}
set m6_width [table_width M6 [strap_width $lower_density $m6_pitch $m7_spacing M6 M6] $m6_table]
set m7_width [table_width M7 [strap_width $lower_density $m7_spacing $upper_pitch M7 M7] $m7_table]

puts "strap sizes"
puts [format "  rails M1 M2  0.018 um, every row; %.1f ohm/um in parallel" $rail_ohm_per_um]
puts [format "  M5  %5.3f um every %6.2f um (rails fed from one end up to %.2f um, %.3g A/um)" $m5_width $m5_pitch $m5_reach $rail_amps_per_um]
puts [format "  M6  %5.3f um every %6.2f um (M5 fed from one end up to %.2f um)" $m6_width $m6_pitch $m6_reach]
puts [format "  M7  %5.3f um, two pairs every %.3f um between the reservation strips" $m7_width $strip_pitch]
puts [format "  M8  %5.3f um every %6.2f um  (upper sheet %.2f ohm/sq, %.1f mA at the busiest bump)" $m8_width $upper_pitch $upper_sheet [expr {1e3 * $bump_amps}]]
puts [format "  M9  %5.3f um every %6.2f um" $m9_width $upper_pitch]

# ============================================================================
# Grid
# ============================================================================

# Offsets count from the core's lower left corner; a pair is VDD, then VSS
# one spacing to its right or above.
proc pair_offset {centre width spacing origin} {
  return [expr {$centre - $width - $spacing / 2.0 - $origin}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set m5_spacing 0.096
set m6_spacing 0.128
set m7_gap     0.128
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 2.0}]

# Two M7 pairs in the free part of each pitch, set in from its ends so that
# every pair stands half a pitch from the next, across a strip or not
set free_width [expr {$strip_pitch - $strip_width}]
set strip_x0   [lindex $strips 0 0]
set inset      [expr {($free_width - $strip_width) / 4.0}]
foreach centre [list [expr {$strip_x0 - $inset}] [expr {$strip_x0 - $free_width + $inset}]] {
  while {[pair_offset $centre $m7_width $m7_gap $core_x0] < 0} {
    set centre [expr {$centre + $strip_pitch}]
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $strip_pitch \
    -offset [pair_offset $centre $m7_width $m7_gap $core_x0]
}

# Upper pairs centred under the bump rows and columns, 50 um apart from the
# block's origin, and between them
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $upper_gap -pitch $upper_pitch \
  -offset [pair_offset $upper_pitch $m8_width $upper_gap $core_y0]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $upper_gap -pitch $upper_pitch \
  -offset [pair_offset $upper_pitch $m9_width $upper_gap $core_x0]

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps over each one reach its M4 supply pins, as close as its
# own current density needs and at least three pairs across it, an odd
# number so that one pair stands over the middle of its pins, where the drop
# analysis draws the macro's current. The core's M6 pairs carry a macro's
# current to M7 only while its density allows their pitch; a denser macro,
# or one lower than two M6 pitches that may miss them, gets M6 pairs of its
# own, joined to the M7 pairs above it.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
puts "macro grids"
foreach master_name $macro_masters {
  set master  [[ord::get_db] findMaster $master_name]
  set width   [um [$master getWidth]]
  set height  [um [$master getHeight]]
  set density [expr {$peak_scale * [dict get $macro_power_mw $master_name] * 1e-3 / $supply_volts / ($width * $height)}]
  set needed  [expr {8.0 * [budget M6] * $m6_width / ($density * $m7_spacing * $m7_spacing * [dict get $sheet M6])}]
  set short   [expr {$height < 2.0 * $m6_pitch}]
  set dense   [expr {$needed < $m6_pitch}]
  if {$short} {
    set feed [expr {floor($height / 2.0 / 0.064) * 0.064}]
  } elseif {$dense} {
    set feed [expr {max(floor($needed / 0.064) * 0.064, 2.0 * ($m6_width + $m6_spacing) + 0.064)}]
  } else {
    set feed $m6_pitch
  }
  set pitch   [expr {8.0 * [budget M5] * $m5_width / ($density * $feed * $feed * [dict get $sheet M5])}]
  set pitch   [expr {min($pitch, $width / 3.0, $m5_pitch)}]
  set pairs   [expr {2 * int(ceil(($width / $pitch - 1.0) / 2.0)) + 1}]
  set pitch   [expr {max(floor($width / $pairs / 0.048) * 0.048, 2 * ($m5_width + $m5_spacing) + 0.048)}]

  # A low macro's own M6 pairs reach few M7 pairs, so each instance of it
  # gets M7 pairs of its own over its widest stretch outside the strips, as
  # many (n) as carry its current I to the M8 pairs, P apart, within the M7
  # share: drop = (I / n) (R_sheet / w) P / 4.
  set grids [list grid_$master_name [list -cells $master_name] {}]
  if {$short} {
    set grids {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      lappend grids grid_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] [list -instances [$inst getName]] $inst
    }
  }
  foreach {name selector inst} $grids {
    define_pdn_grid -macro {*}$selector -name $name -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
    add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset [expr {$pitch / 2.0}]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    if {$short || $dense} {
      add_pdn_stripe -grid $name -layer M6 -width $m6_width -spacing $m6_spacing -pitch $feed -offset [expr {$feed / 4.0}]
      add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    }
    if {$inst eq ""} continue

    set left [um [[$inst getBBox] xMin]]
    set runs [list [list $left [um [[$inst getBBox] xMax]]]]
    foreach strip $strips {
      set pieces {}
      foreach run $runs {
        lassign $run low high
        lappend pieces [list $low [expr {min($high, [lindex $strip 0])}]] [list [expr {max($low, [lindex $strip 1])}] $high]
      }
      set runs [lmap run $pieces {expr {[lindex $run 1] > [lindex $run 0] ? $run : [continue]}}]
    }
    set run [lindex [lsort -real -decreasing -index 2 [lmap run $runs {list {*}$run [expr {[lindex $run 1] - [lindex $run 0]}]}]] 0]
    set own_width [lindex $m7_table end]
    set amps  [expr {$peak_scale * [dict get $macro_power_mw $master_name] * 1e-3 / $supply_volts}]
    set count [expr {int(ceil($amps * [dict get $sheet M7] * $upper_pitch / (4.0 * [budget M7] * $own_width)))}]
    set step  [expr {[lindex $run 2] / $count}]
    add_pdn_stripe -grid $name -layer M7 -width $own_width -spacing $m7_gap -pitch $step -number_of_straps $count \
      -offset [expr {[lindex $run 0] - $left + $step / 2.0 - $own_width - $m7_gap / 2.0}]
    add_pdn_connect -grid $name -layers {M7 M8}
    puts [format "  %-18s %s: own M7 %d pairs of %.3f um every %.3f um over x %.2f to %.2f" \
      $master_name [$inst getName] $count $own_width $step [lindex $run 0] [lindex $run 1]]
  }
  puts [format "  %-18s %.2g A/um2: M5 every %.3f um%s" $master_name $density $pitch \
    [expr {$short || $dense ? [format ", own M6 every %.3f um" $feed] : ""}]]
}

pdngen

# Own M7 pairs over each macro that has own M6 pairs and less VDD M7 over it
# than a low macro gets (flow/supply_eco.tcl, amendment 1). The specification's
# macro power above sizes the macro grids; sign-off draws more at the bitmap
# macro (its Liberty's workload power and the limits' figure together, 9.5 mW
# against 4 mW), and run 3 read 20.1 mV there without these pairs. Made here,
# the pairs are in place before the signal routing, and the ECO round finds
# none left to add.
source flow/supply_eco.tcl
set own_m7_straps [add_macro_m7_pairs]
puts "macro grids: [llength $own_m7_straps] own M7 straps added by add_macro_m7_pairs"

# ============================================================================
# What was built
# ============================================================================

# Every supply wire of the grid, as {net layer direction width}
set straps {}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      lappend straps [list $net_name $layer $direction [um [expr {min([$box getDX], [$box getDY])}]] $box]
    }
  }
}

# Directions found on each layer
proc strap_directions {layer} {
  set tally [dict create]
  foreach strap $::straps {
    if {[lindex $strap 1] eq $layer} {
      dict incr tally [lindex $strap 2]
    }
  }
  return $tally
}

# Two adjacent strap layers form a mesh only if their straps cross.
proc check_mesh {lower upper} {
  set found {}
  foreach layer [list $lower $upper] {
    set tally [strap_directions $layer]
    if {[dict size $tally] != 1} {
      error "$layer has straps in [dict size $tally] directions" {} [list PDN NOMESH $layer]
    }
    lappend found [lindex [dict keys $tally] 0] [lindex [dict values $tally] 0]
  }
  lassign $found lower_direction lower_count upper_direction upper_count
  if {$lower_direction eq $upper_direction} {
    error "$lower and $upper both run $lower_direction: not a mesh" {} [list PDN NOMESH $lower $upper]
  }
  return "$lower $lower_direction $lower_count, $upper $upper_direction $upper_count"
}

# Every declared net present, with wires, and on every supply pin
proc check_power {} {
  set missing {}
  set unconnected 0
  foreach net_name $::supply_nets {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      lappend missing $net_name
    }
  }
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $::supply_nets} {
        incr unconnected
      }
    }
  }
  if {[llength $missing] || $unconnected} {
    error "supply nets missing: [join $missing {, }]; supply pins unconnected: $unconnected" {} [list PDN NOPOWER $missing]
  }
  return [llength $::supply_nets]
}

puts "grid built"
puts "  supply nets  [join $supply_nets {, }]"
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  set widths {}
  set count 0
  foreach strap $straps {
    if {[lindex $strap 1] ne $layer || [lindex $strap 0] ne "VDD"} continue
    lappend widths [format %.3f [lindex $strap 3]]
    incr count
  }
  puts [format "  %-3s %-10s %5d VDD wires, widths %s" $layer [dict keys [strap_directions $layer]] $count [lsort -unique $widths]]
}
foreach pair {{M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}} {
  puts "  mesh         [check_mesh {*}$pair]"
}
puts "  connected    [check_power] of [llength $supply_nets]"

# The tool's own check: every instance reaches the grid.
foreach net_name $supply_nets {
  check_power_grid -net $net_name -floorplanning
}

# ============================================================================
# Track shares and the M7 reservation
# ============================================================================

puts "share of each layer's tracks taken by the grid"
foreach layer_name {M2 M5 M6 M7 M8 M9} {
  set layer  [$tech findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set span   [expr {$vertical ? [$die dy] : [$die dx]}]
  set reach  [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken  0.0
  foreach strap $straps {
    if {[lindex $strap 1] ne $layer_name} continue
    set box [lindex $strap 4]
    if {$vertical} {
      set low [expr {[$box xMin] - $reach}]; set high [expr {[$box xMax] + $reach}]; set length [$box getDY]
    } else {
      set low [expr {[$box yMin] - $reach}]; set high [expr {[$box yMax] + $reach}]; set length [$box getDX]
    }
    set covered 0
    foreach track $tracks {
      if {$track > $low && $track < $high} { incr covered }
    }
    set taken [expr {$taken + double($covered) * $length}]
  }
  puts [format "  %-3s %5.1f%% of %d tracks" $layer_name [expr {100.0 * $taken / ([llength $tracks] * double($span))}] [llength $tracks]]
}

set intrusions 0
foreach strap $straps {
  if {[lindex $strap 1] ne "M7"} continue
  set box [lindex $strap 4]
  foreach strip $strips {
    if {[um [$box xMax]] > [lindex $strip 0] && [um [$box xMin]] < [lindex $strip 1]} {
      incr intrusions
    }
  }
}
puts "M7 reservation: $intrusions supply wires inside [llength $strips] strips"
if {$intrusions} {
  error "supply straps on M7 enter the reservation"
}

write_db $flow_dir/pdn.odb
