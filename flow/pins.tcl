# ============================================================================
# pins.tcl : port pin rows by edge and bus, clear of the M5 supply straps
# ============================================================================

# The floorplan stage places the rows (flow/floorplan.tcl); the grid stage
# places the same rows again once its straps exist (flow/pdn.tcl), so that
# no pin on M5 stands within 0.1 um of an M5 strap: a pin beside a strap
# leaves its wire no room to leave the edge on its own track (151 of 1,339
# pins stood within 0.1 um of a strap in the pass-3 probe). A position in
# a row that falls on a strap is skipped and the row goes on past it, so
# the bit order stays. The grid's M5 straps depend on the measured power
# density of each region (flow/pdn.tcl), so they are read from the
# database, not predicted here. scripts/check_floorplan.tcl checks the
# result.

proc bit_order {ports} {
  set keyed {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend keyed [list [regsub {\[\d+\]$} $name {}] $bit $name]
  }
  return [lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc ports_of {patterns} {
  return [bit_order [get_ports $patterns]]
}

# Spans {x_low x_high} in um of the supply nets' shapes on a layer, widened
# by the clearance on each side
proc strap_keepouts {layer_name clearance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend spans [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
      }
    }
  }
  return $spans
}

# A row of pins on one edge, centred on a point, one every few tracks. On
# the north and south edges a position whose pin (0.024 um wide) would
# meet a span of keepouts is passed over.
proc place_row {names edge layer centre spacing keepouts} {
  set count   [llength $names]
  set along   [expr {$centre - ($count - 1) * $spacing / 2.0}]
  set depth   0.24
  set skipped 0
  foreach name $names {
    if {$edge in {north south} && $layer eq "M5"} {
      while 1 {
        set clear 1
        foreach span $keepouts {
          if {$along + 0.012 > [lindex $span 0] && $along - 0.012 < [lindex $span 1]} {
            set clear 0
            break
          }
        }
        if {$clear} break
        set along [expr {$along + $spacing}]
        incr skipped
      }
    }
    switch $edge {
      south { set location [list $along 0]; set size [list 0.024 $depth] }
      north { set location [list $along $::die_height]; set size [list 0.024 $depth] }
      west  { set location [list 0 $along]; set size [list $depth 0.024] }
    }
    if {$layer eq "M3"} {
      set size [list 0.018 $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set along [expr {$along + $spacing}]
  }
  return $skipped
}

# Every row, in the order of the floorplan (doc/plan.rst, section 6.2).
# keepouts: spans of M5 to keep clear, empty before the grid is built.
proc place_port_pins {keepouts} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set ::die_height [expr {double([$die yMax]) / $dbu}]
  set core_x0      [expr {double([$core xMin]) / $dbu}]
  set core_y0      [expr {double([$core yMin]) / $dbu}]
  set core_width   [expr {double([$core dx]) / $dbu}]
  set core_height  [expr {double([$core dy]) / $dbu}]
  set centre    [expr {$core_x0 + $core_width / 2.0}]
  set channel_a [expr {$core_x0 + $core_width / 4.0}]
  set channel_b [expr {$core_x0 + 3.0 * $core_width / 4.0}]

  set m5_pitch 0.048
  set m3_pitch 0.036
  set m4_pitch 0.048
  set skipped  0

  # South: each half's data in bit order under its channel, read data on M5
  # and write data on M3 at two tracks each; control between the halves
  foreach half {0 1} center [list $channel_a $channel_b] {
    set low  [expr {256 * $half}]
    set high [expr {256 * $half + 255}]
    incr skipped [place_row [bits_of dram_rd_data_data $low $high] south M5 $center [expr {2 * $m5_pitch}] $keepouts]
    incr skipped [place_row [bits_of dram_wr_data $low $high]      south M3 $center [expr {2 * $m3_pitch}] $keepouts]
  }
  set dram_control [ports_of {dram_rd_req_* dram_rd_data_valid dram_rd_data_tag* dram_rd_credit dram_wr_valid dram_wr_ready dram_wr_addr*}]
  incr skipped [place_row $dram_control south M5 $centre [expr {2 * $m5_pitch}] $keepouts]

  # North: command queue, redirect pipeline with clk and rst_n at the middle,
  # lock table
  set redirect [ports_of redir_*]
  set half_redirect [expr {[llength $redirect] / 2}]
  set north_middle [concat [lrange $redirect 0 [expr {$half_redirect - 1}]] clk rst_n [lrange $redirect $half_redirect end]]
  incr skipped [place_row [ports_of cmd_*]  north M5 [expr {$core_x0 + $core_width / 4.0}] [expr {4 * $m5_pitch}] $keepouts]
  incr skipped [place_row $north_middle     north M5 $centre [expr {4 * $m5_pitch}] $keepouts]
  incr skipped [place_row [ports_of lock_*] north M5 [expr {$core_x0 + 3.0 * $core_width / 4.0}] [expr {4 * $m5_pitch}] $keepouts]

  # West: APB with its clock and reset, then the test ports below
  set apb  [concat pclk presetn [ports_of apb_*]]
  set test [concat test_mode scan_en [ports_of {scan_in* scan_out*}]]
  place_row $apb  west M4 [expr {$core_y0 + 0.70 * $core_height}] [expr {4 * $m4_pitch}] $keepouts
  place_row $test west M4 [expr {$core_y0 + 0.45 * $core_height}] [expr {4 * $m4_pitch}] $keepouts
  puts [format "pins: placed, %d M5 positions passed over beside %d strap spans" $skipped [llength $keepouts]]
}

proc bits_of {bus low high} {
  return [lmap bit [lsort -integer -unique [lmap port [get_ports $bus*] {regexp -inline {\d+} [get_full_name $port]}]] {
    expr {$bit >= $low && $bit <= $high ? "$bus\[$bit\]" : [continue]}
  }]
}
