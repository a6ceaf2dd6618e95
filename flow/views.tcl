# ============================================================================
# views.tcl : abstract, timing views, netlist, parasitics and SDC
# ============================================================================

source flow/backend.tcl

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)

# ============================================================================
# Constraints without the driving cell
# ============================================================================

# The views are written from a copy of the SDC with three edits:
# - write_timing_model counts the clock port's driving cell into every arc,
#   so set_driving_cell goes; the top gives its own drivers;
# - set_load goes, since the clock-to-output tables are measured at the
#   loads of their own index (characterise_outputs below), and the top
#   gives its own loads;
# - -ignore_clock_latency goes from the reset budgets (set_max_delay from
#   rst_n and presetn): a Liberty check arc is counted from the clock pin,
#   so the view's setup arc at those inputs includes the block's insertion
#   delay, as a top with a balanced tree sees it. handoff_liberty.py makes
#   the same edit in both of its sessions.
proc views_sdc {} {
  set source [open $::env(SDC_FUNC)]
  set lines  [split [read $source] "\n"]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
  if {[llength $kept] != [llength $lines] - 1} {
    error "expected one set_driving_cell line in $::env(SDC_FUNC)"
  }
  set loads [llength [lsearch -all -regexp $kept {^\s*set_load}]]
  if {$loads == 0} {
    error "expected set_load lines in $::env(SDC_FUNC)"
  }
  set kept [lsearch -all -inline -not -regexp $kept {^\s*set_load}]
  set ignored 0
  set kept [lmap line $kept {
    if {[regsub -all {\s-ignore_clock_latency\M} $line "" line]} {
      incr ignored
    }
    set line
  }]
  puts "views: SDC copy without set_driving_cell, $loads set_load lines and -ignore_clock_latency on $ignored lines"
  set copy [file join $::views_dir views_input.sdc]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $copy
}

proc read_views_constraints {} {
  set ::clock_tree_built 1
  read_sdc [views_sdc]
}

# ============================================================================
# Abstract, netlist and SDC
# ============================================================================

if {$corner eq "none"} {
  load_design $flow_dir/final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  read_views_constraints

  write_abstract_lef $views_dir/$top.raw.lef

  # The reserved M7 strips are the floorplan's M7 blockages; the block's
  # own M7 is the die's width between them, over the full height.
  set die    [$block getDieArea]
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend strips [list [$box xMin] [$box xMax]]
    }
  }
  set strips [lsort -integer -index 0 $strips]
  set owned  {}
  set left   [$die xMin]
  foreach strip $strips {
    if {[lindex $strip 0] > $left} {
      lappend owned [list $left [lindex $strip 0]]
    }
    set left [expr {max($left, [lindex $strip 1])}]
  }
  if {$left < [$die xMax]} {
    lappend owned [list $left [$die xMax]]
  }

  # The abstract's own M7 shapes are replaced by those rectangles, so the
  # strips stay open to the top level's buses.
  set channel [open $views_dir/$top.raw.lef]
  set lines   [split [read $channel] "\n"]
  close $channel
  set output {}
  set in_obs 0
  set layer  ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
      lappend output $line
      lappend output "    LAYER M7 ;"
      foreach span $owned {
        lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" \
          [expr {double([lindex $span 0]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
          [expr {double([lindex $span 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      continue
    }
    if {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    }
    if {$in_obs && $layer eq "M7"} continue
    lappend output $line
  }
  set channel [open $views_dir/$top.lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  file delete $views_dir/$top.raw.lef
  puts [format "abstract: %d reserved M7 strips left open, %d M7 obstructions over %.1f um of %.1f" \
    [llength $strips] [llength $owned] \
    [expr {[tcl::mathop::+ {*}[lmap span $owned {expr {[lindex $span 1] - [lindex $span 0]}}]] / double($dbu)}] \
    [expr {double([$die dx]) / $dbu}]]

  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$top.v
  write_sdc -no_timestamp $views_dir/$top.sdc
  exit
}

# ============================================================================
# One corner's parasitics and timing view
# ============================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set liberty [dict create \
  slow [concat $::env(LIB_LVT) $::env(LIB_SLVT) $::env(LIB_RVT) $::env(LIB_MACROS)] \
  fast [concat $::env(LIB_LVT_FF) $::env(LIB_SLVT_FF) $::env(LIB_RVT_FF) $::env(LIB_MACROS)]]
read_db $flow_dir/final.odb
suppress_message STA 1212
foreach lib [dict get $liberty $corner] {
  read_liberty $lib
}
set_wire_estimates
read_views_constraints

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef
puts [format "view %-4s worst setup slack %8.1f ps, hold %8.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.raw.lib
puts "view: $views_dir/${top}_$corner.raw.lib"

# ============================================================================
# Clock-to-output measured at each load of the model's tables
# ============================================================================

source flow/views_outputs.tcl
characterise_outputs $views_dir/${top}_$corner.raw.lib $views_dir/${top}_$corner.outputs.txt \
  "flow/views.tcl on [file tail $flow_dir]/final.odb" $views_dir/${top}_$corner.spef
set status [catch {exec python3 scripts/views_liberty.py --raw $views_dir/${top}_$corner.raw.lib \
  --outputs $views_dir/${top}_$corner.outputs.txt --late $views_dir/${top}_$corner.lib \
  --early $views_dir/${top}_${corner}_early.lib --library ${top}_$corner} message]
puts $message
if {$status} {
  error "scripts/views_liberty.py failed"
}
