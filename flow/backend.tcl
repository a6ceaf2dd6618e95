# ============================================================================
# backend.tcl : corners, constraints and figures shared by the back end
# ============================================================================

source flow/libraries.tcl

# ============================================================================
# Corners
# ============================================================================

# Slow SS and fast FF views of the cells; the macros have only their one
# view, which serves both corners under the SDC's 10% derate.
proc read_corner_views {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach lib [concat $::env(LIB_LVT) $::env(LIB_SLVT)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_LVT_FF) $::env(LIB_SLVT_FF)] {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(LIB_MACROS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc load_corners {odb_file} {
  read_db $odb_file
  read_corner_views
  set_wire_estimates
}

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC holds scan_en at 0. The flow leaves it free, so that
# the chains' shift paths (QN to SI) are timed and get hold repair too.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# ============================================================================
# Figures
# ============================================================================

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Standard cells without fill and taps; utilisation counts cells, taps and
# macros over the core
proc area_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area  0.0
  set macro_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match FILL* [$master getName]]} {
      continue
    } elseif {[string match TAPCELL* [$master getName]]} {
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set die  [$block getDieArea]
  set core [core_area_um2]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
    utilisation [expr {100.0 * ($cell_area + $macro_area + $other_area) / $core}] \
    die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
}

# Worst setup and hold slack and setup TNS at each corner, in ps; the
# scene queries answer in seconds.
proc slack_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures $corner wns  [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $corner tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures $corner hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  return $figures
}

proc report_figures {stage} {
  set area [area_figures]
  puts [format "%-8s cells %d, cell area %.1f um2, macro area %.1f um2, utilisation %.1f%% of the core" \
    $stage [dict get $area cells] [dict get $area cell_area] [dict get $area macro_area] [dict get $area utilisation]]
  set slack [slack_figures]
  foreach corner {slow fast} {
    puts [format "%-8s %-4s WNS %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $stage $corner \
      [dict get $slack $corner wns] [dict get $slack $corner tns] [dict get $slack $corner hold]]
  }
}

# ============================================================================
# Ports
# ============================================================================

# Bus ports are stored with escaped brackets, so they are found by name
# without the escapes.
proc port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Clock report
# ============================================================================

# Registers on port paths: those that inputs reach and those that reach
# outputs, traced through the logic between. Clocks, resets (bounded
# without clock latency) and the test controls are left out.
proc port_path_registers {} {
  set skipped {clk pclk rst_n presetn scan_en test_mode}
  set names   [dict create]
  foreach direction {INPUT OUTPUT} {
    set pending {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne $direction || [string map {\\ ""} [$bterm getName]] in $skipped} continue
      if {[$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
    set seen [dict create]
    set from [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
    set onto [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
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
          dict set names [string map {\\ ""} [$inst getName]] 1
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
  return $names
}

# Insertion delay and spread of each clock's register arrivals (midway
# between early and late, as the port budgets take them), and the farthest
# port-path register from the mean; the limit on ASAP7 is the larger of 5%
# of the period and 30 ps.
proc clock_report {stage file} {
  set out     [open $file w]
  set on_port [port_path_registers]
  foreach clock {clk pclk} period {1000.0 10000.0} {
    lassign [::clock_arrival::measure $clock] name pins means
    set limit [expr {max(0.05 * $period, 30.0)}]
    foreach corner {slow fast} {
      set times {}
      set port_times {}
      dict for {pin corners} $pins {
        set time [expr {1e12 * [dict get $corners $corner]}]
        lappend times $time
        if {[dict exists $on_port [string map {\\ ""} [get_full_name [$pin instance]]]]} {
          lappend port_times [list $time [get_full_name $pin]]
        }
      }
      set mean [expr {1e12 * [dict get $means $corner]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst [list $mean none]
      foreach item $port_times {
        if {abs([lindex $item 0] - $mean) > abs([lindex $worst 0] - $mean)} {
          set worst $item
        }
      }
      set line [format "%-8s %-4s %-4s registers %5d  insertion mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f ps; port-path registers %4d, farthest from the mean %+6.1f ps (limit %.0f) at %s" \
        $stage $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] \
        [llength $port_times] [expr {[lindex $worst 0] - $mean}] $limit [lindex $worst 1]]
      puts $line
      puts $out $line
    }
  }
  close $out
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1
  }
}

# ============================================================================
# Hold repair
# ============================================================================

# Hold repair may use the kit's hold buffers, HB1xp67 to HB4xp67 (LVT),
# which the platform's *xp* pattern otherwise bars (flow/libraries.tcl):
# each gives more delay for its area than a BUFx2, so an input that needs
# 30 to 40 ps at FF takes one cell instead of two. Setup repair and the
# design-rule repair keep them barred, since a hold buffer on a late path
# only slows it.
proc repair_hold {args} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}
