# ============================================================================
# floorplan.tcl : outline, macros, pins, M7 reservation and taps
# ============================================================================

source flow/libraries.tcl
read_physical_views
read_timing_views
read_verilog $flow_dir/synth.v
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ============================================================================
# Outline from area
# ============================================================================

# Each flop is counted at the area of its scan twin, which replaces it after
# the grid is built, so the outline holds the scan netlist at the target.
set scan_twin_area [master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_twin_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set utilisation  0.50
set aspect       1.6
set core_margin  1.08
set row_height   0.270
set site_width   0.054

# The die, not only the core, is 1.6 wide to 1 high:
#   (width + 2m) = 1.6 (height + 2m)  and  width x height = area / 0.5,
#   so 1.6 h^2 + 1.2 m h - area / 0.5 = 0.
set core_target [expr {($cell_area + $macro_area) / $utilisation}]
set height_raw  [expr {(-($aspect - 1.0) * 2.0 * $core_margin + sqrt(pow(($aspect - 1.0) * 2.0 * $core_margin, 2) + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set derived_core_height [expr {round($height_raw / $row_height) * $row_height}]
set derived_die_width   [expr {round($aspect * ($derived_core_height + 2.0 * $core_margin) / $site_width) * $site_width}]

# The outline was fixed at RTL freeze (doc/plan.rst, section 11) by the
# derivation above on that commit's netlist: 602 rows of 0.270 um and a die
# 4,880 sites of 0.054 um wide. Later RTL changes keep it; the derivation on
# the present netlist is printed beside it.
set frozen_rows  602
set frozen_sites 4880
set core_height [expr {$frozen_rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]
set die_width   [expr {$frozen_sites * $site_width}]
set core_width  [expr {$die_width - 2.0 * $core_margin}]

puts "outline derivation"
puts [format "  standard cells   %10.1f um2  (%d flops at the SDFHx1 area)" $cell_area $flop_count]
puts [format "  macros           %10.1f um2" $macro_area]
puts [format "  core at %.0f%%      %10.1f um2" [expr {100 * $utilisation}] $core_target]
puts [format "  derived core     %10.3f x %.3f um" [expr {$derived_die_width - 2.0 * $core_margin}] $derived_core_height]
puts [format "  core (freeze)    %10.3f x %.3f um, %.1f%% of it for the present netlist" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  die (freeze)     %10.3f x %.3f um, margin %.2f um" $die_width $die_height $core_margin]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin

# ============================================================================
# Macros found by master and by data flow
# ============================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The DRAM data bits that reach a macro pin, followed back through up to
# three register stages; their median tells which part of the line it holds.
proc dram_bit_of {inst pin_name} {
  set frontier [get_pins "[$inst getName]/$pin_name"]
  for {set stage 0} {$stage < 3} {incr stage} {
    set starts [get_fanin -to $frontier -flat -startpoints_only]
    set bits {}
    foreach pin $starts {
      if {[regexp {^dram_rd_data_data\[(\d+)\]$} [get_full_name $pin] -> bit]} {
        lappend bits $bit
      }
    }
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      return [lindex $bits [expr {[llength $bits] / 2}]]
    }
    set frontier {}
    foreach pin $starts {
      if {[string first / [get_full_name $pin]] < 0} continue
      foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[string match */CLK [get_full_name $candidate]]} continue
        lappend frontier $candidate
      }
    }
    if {![llength $frontier]} break
  }
  return -1
}

proc sort_by_bit {insts pin_name} {
  set keyed {}
  foreach inst $insts {
    set bit [dram_bit_of $inst $pin_name]
    puts [format "  %-18s %-56s line bit %d" [[$inst getMaster] getName] [$inst getName] $bit]
    lappend keyed [list $bit [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

puts "macros by data flow"
set buffer_macros [sort_by_bit [macros_of fakeram7_64x256] wd_in\[0\]]
set bucket_macros [sort_by_bit [macros_of fakeram_256x128] wd_in\[0\]]
set tag_macro     [lindex [macros_of fakeram7_256x32] 0]
set frame_macro   [lindex [macros_of fakeram7_64x28] 0]
set bitmap_macro  [lindex [macros_of fakeregfile_64x64] 0]

# ============================================================================
# Macro placement
# ============================================================================

# Halo kept free of standard cells around every macro
set halo 2.16

# Channel: the 256 read-data pins of one half at two M5 tracks each, with a
# halo on each side
set channel_width [expr {ceil((256 * 0.096 + 2 * $halo + 1.0) / $site_width) * $site_width}]
set channel_a [expr {$core_x0 + $core_width / 4.0}]
set channel_b [expr {$core_x0 + 3.0 * $core_width / 4.0}]
set band_gap  [expr {2 * $halo + 2 * $row_height * 4}]

# A pin edge faces east when mirrored about the y axis (MY), west in R0.
proc place_facing {inst x y facing} {
  set orient [expr {$facing eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# South band: bits 255:0 of both banks around channel A, 511:256 around B
set south_y $core_y0
set buffer_low  [lrange $buffer_macros 0 1]
set buffer_high [lrange $buffer_macros 2 3]
foreach pair [list $buffer_low $buffer_high] center [list $channel_a $channel_b] {
  lassign $pair west east
  place_facing $west [expr {$center - $channel_width / 2.0 - [macro_width $west]}] $south_y east
  place_facing $east [expr {$center + $channel_width / 2.0}] $south_y west
}
set south_top [expr {$south_y + [macro_height [lindex $buffer_macros 0]]}]

# Middle band: bucket entries 0-3 over channel A, 4-7 over channel B
set middle_y [expr {$south_top + $band_gap}]
foreach pair [list [lrange $bucket_macros 0 1] [lrange $bucket_macros 2 3]] center [list $channel_a $channel_b] {
  lassign $pair west east
  place_facing $west [expr {$center - $channel_width / 2.0 - [macro_width $west]}] $middle_y east
  place_facing $east [expr {$center + $channel_width / 2.0}] $middle_y west
}
set middle_top [expr {$middle_y + [macro_height [lindex $bucket_macros 0]]}]

# Between the pairs: the tag macro faces the bucket logic in the centre; the
# tracker's macros sit at the band's top, next to the redirect pipeline
set centre [expr {$core_x0 + $core_width / 2.0}]
place_facing $tag_macro [expr {$centre - $channel_width / 2.0 - [macro_width $tag_macro]}] $middle_y east
place_facing $frame_macro [expr {$centre + $channel_width / 2.0}] [expr {$middle_top - [macro_height $frame_macro]}] west
place_facing $bitmap_macro [expr {$centre + $channel_width / 2.0}] \
  [expr {$middle_top - [macro_height $frame_macro] - 2 * $halo - [macro_height $bitmap_macro]}] west

set north_band [expr {$core_y0 + $core_height - $middle_top - $halo}]
puts [format "bands: south %.2f-%.2f, middle %.2f-%.2f, north band %.2f um high" \
  $south_y $south_top $middle_y $middle_top $north_band]
if {$north_band < 10.0} {
  error "the north band is $north_band um high; the outline is too low for the macro stack"
}

# ============================================================================
# Keep-outs and rows
# ============================================================================

# The halo is stored on each macro as its margin on every side; tapcell cuts
# the rows under macro and halo before it places taps and end caps.
# The global placer reads neither, so a hard blockage covers each halo too.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    $halo \
  -halo_width_y    $halo

# ============================================================================
# Pins
# ============================================================================

# Pin rows by edge and bus (flow/pins.tcl). The supply grid is not built
# yet, so no strap is known here: the grid stage places the same rows
# again with its M5 straps kept clear.
source flow/pins.tcl
place_port_pins {}

# ============================================================================
# M7 reservation for the top level
# ============================================================================

# Vertical blockages on M7, one per strip, evenly spread: each strip is the
# middle third of its pitch, so the block keeps the outer thirds and its
# supply straps on M7 stand between strips. A pitch near 30 um keeps each
# strip about 10 um wide, room for a crossing bus of 150 tracks. A strip
# whose edges fall on tracks loses the edge tracks to spacing, so each strip
# is one pitch wider than a third of the tracks of its pitch.
set m7          [[[ord::get_db] getTech] findLayer M7]
set m7_pitch    0.064
set strip_count [expr {max(1, round($die_width / 30.0))}]
set strip_pitch [expr {$die_width / $strip_count}]
set strip_width [expr {(ceil($strip_pitch / 3.0 / $m7_pitch) + 1) * $m7_pitch}]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set x0 [expr {$strip * $strip_pitch + ($strip_pitch - $strip_width) / 2.0}]
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] 0 \
    [expr {round(($x0 + $strip_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "M7 reservation: %d strips of %.3f um at a pitch of %.3f um, %.1f%% of the width" \
  $strip_count $strip_width $strip_pitch [expr {100.0 * $strip_count * $strip_width / $die_width}]]

# ============================================================================
# Checks
# ============================================================================

set core_area [expr {$core_width * $core_height}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "check: die ratio %.4f (target %.1f)" [expr {$die_width / $die_height}] $aspect]
puts [format "check: utilisation %.1f%% of the core with taps, flops at their scan area %.1f%%" \
  [expr {100.0 * $placed_area / $core_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set illegal 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= round($core_x0 * $dbu) && [$box yMin] >= round($core_y0 * $dbu) &&
                    [$box xMax] <= round(($core_x0 + $core_width) * $dbu) && [$box yMax] <= round(($core_y0 + $core_height) * $dbu)}]
  set overlap 0
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  set turned [expr {$orient ni {R0 MY MX R180}}]
  set legal  [expr {$inside && !$overlap && !$turned}]
  if {!$legal} { incr illegal }
  puts [format "check: %-60s %-4s at (%8.3f %8.3f) %s" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]] \
    [expr {$legal ? "legal" : "ILLEGAL (inside $inside, overlap $overlap, turned $turned)"}]]
}
if {$illegal} {
  error "$illegal macros are not legally placed"
}

write_db $flow_dir/floorplan.odb
