# ============================================================================
# final.tcl : filler cells, supply connections, final database and netlist
# ============================================================================

source flow/backend.tcl
source flow/rvt.tcl
# the threshold-voltage swaps on the last ECO round (flow/vt.tcl), which
# hold RVT cells too
load_design $flow_dir/vt.odb
read_rvt_liberty slow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers of every flavour in the design (LVT, SLVT and RVT), since
# the placer fills each gap with cells of its neighbours' implant; decap cells
# would add M1 shapes beside finished wires. The taps stay where they are.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
puts "fill: filler masters [lsort $fillers]"
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row covered by a cell or a macro
proc empty_sites {} {
  set block  [ord::get_db_block]
  set empty  0
  set total  0
  set filled 0
  foreach row [$block getRows] {
    set total [expr {$total + [$row getSiteCount]}]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set filled [expr {$filled + [[$inst getMaster] getWidth] / $site_width}]
  }
  return [list $total $filled]
}
lassign [empty_sites] sites covered
set fill_cells 0
set tap_cells  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name]} { incr fill_cells }
  if {[string match TAPCELL* $name]} { incr tap_cells }
}
puts "fill: $fill_cells filler cells, $tap_cells taps; $covered of $sites row sites covered by cells"
if {$covered != $sites} {
  error "[expr {$sites - $covered}] row sites are empty"
}

# ============================================================================
# Supply connections
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply pins without a net: $unconnected"
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# ============================================================================
# Scan chains as built
# ============================================================================

# Each chain is traced from scan_in to scan_out through buffers and
# inverters that repair added, and held to the order stitched; the
# inversions are the flops plus any inverters on the way.
proc next_scan_pins {net} {
  set found   {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [string map {\\ ""} [$bterm getName]] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverters]
      } elseif {[string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

set stitched [dict create]
set channel [open $flow_dir/scan_order.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  regexp {^(\d+) (.*)$} $line -> chain name
  dict lappend stitched $chain [string map {\\ ""} $name]
}
close $channel
set report [open $flow_dir/scan_chains_final.txt w]
puts $report [format "%-6s %-7s %-10s %-10s %s" chain length inverters inversions parity]
dict for {chain names} $stitched {
  set net       [[port "scan_in\[$chain\]"] getNet]
  set order     {}
  set inverters 0
  while 1 {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] scan pins follow [llength $order] flops"
    }
    lassign [lindex $next 0] kind item count
    incr inverters $count
    if {$kind eq "port"} break
    lappend order [string map {\\ ""} [$item getName]]
    set net [[$item findITerm QN] getNet]
  }
  if {$order ne $names || $item ne "scan_out\[$chain\]"} {
    error "chain $chain as built differs from the stitched order"
  }
  set inversions [expr {[llength $order] + $inverters}]
  puts $report [format "%-6s %-7d %-10d %-10d %s" $chain [llength $order] $inverters $inversions \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}
close $report
puts [exec cat $flow_dir/scan_chains_final.txt]

# ============================================================================
# Outputs
# ============================================================================

set area [area_figures]
puts [format "final    cells %d, cell area %.1f um2, macro area %.1f um2, die %.1f um2, utilisation %.1f%% without fill" \
  [dict get $area cells] [dict get $area cell_area] [dict get $area macro_area] [dict get $area die_area] [dict get $area utilisation]]

write_db  $flow_dir/final.odb
write_def $flow_dir/final.def

# Fillers and taps carry no logic, so the netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v
