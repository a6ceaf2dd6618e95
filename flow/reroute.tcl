# ============================================================================
# reroute.tcl : nets of the last ECO round's router markers routed again
# ============================================================================

# The nets that the last ECO round's detailed router left in violation lose
# their wires and are routed again, with the incremental global route and
# the detailed router, on that round's database; nothing else is edited.
# The nets come from the round's own marker report (${ECO_LAST}_drc.rpt),
# which the router wrote on the database read here, so that a layout built
# from other inputs is never given the nets of another. When the report
# lists no marker, the database and SPEF are copied through unchanged, and
# the stages after it read the same chain of files.
#
# The database is written before the extraction, as in the ECO round:
# extract_parasitics drops the router's patches (the short pieces of metal
# it adds at vias and line ends) from every wire it reads. The first try
# of pass 7 wrote it after, and sign-off run 6 then read thousands of
# corner-spacing and via-enclosure markers (runs/signoff-5.rst).

source flow/backend.tcl
source flow/eco_nets.tcl
set from   $::env(ECO_LAST)
set report $flow_dir/${from}_drc.rpt

# ============================================================================
# Router markers
# ============================================================================

# Each marker is a 'violation type' line, a sources line, an optional
# comment and a box (the format of odb's marker writer). Any other line,
# or a marker cut short, stops the stage: a line that is not read could
# hide a violation.
set channel [open $report]
set lines   [split [read $channel] "\n"]
close $channel
set markers {}
set expect  "violation type"
set number  0
foreach line $lines {
  incr number
  if {[string trim $line] eq ""} continue
  if {$expect eq "violation type" && [regexp {^\s*violation type: (.+)$} $line -> type]} {
    set marker [dict create type [string trim $type] line $number sources {}]
    set expect srcs
  } elseif {$expect eq "srcs" && [regexp {^\s+srcs:(.*)$} $line -> text]} {
    set sources {}
    foreach token [regexp -all -inline {\S+} $text] {
      if {[regexp {^(net|inst|iterm|bterm):(.+)$} $token -> kind name]} {
        lappend sources [list $kind $name]
      } elseif {$token eq "obstruction:"} {
        lappend sources [list obstruction {}]
      } else {
        error "reroute: $report line $number: source '$token' not understood: $line"
      }
    }
    dict set marker sources $sources
    set expect bbox
  } elseif {$expect eq "bbox" && [regexp {^\s+comment: } $line]} {
    continue
  } elseif {$expect eq "bbox" && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
    dict set marker box [list $x0 $y0 $x1 $y1]
    dict set marker layer $layer
    lappend markers $marker
    set expect "violation type"
  } else {
    error "reroute: $report line $number not parsed (a '$expect' line was expected): $line"
  }
}
if {$expect ne "violation type"} {
  error "reroute: $report ends inside a marker (a '$expect' line was expected)"
}
set violation_lines [regexp -all -line {^\s*violation type} [join $lines "\n"]]
if {[llength $markers] != $violation_lines} {
  error "reroute: $report holds $violation_lines violations, but [llength $markers] were parsed"
}

if {![llength $markers]} {
  puts "reroute: $report lists no violation: nothing is routed again, and $from.odb and $from.spef are copied unchanged to reroute.odb and reroute.spef"
  file copy -force $report $flow_dir/reroute_drc.rpt
  file copy -force $flow_dir/$from.spef $flow_dir/reroute.spef
  file copy -force $flow_dir/$from.odb $flow_dir/reroute.odb
  # file copy keeps the source's time, so the copies are stamped now, or
  # make would find them older than this script and run the stage again.
  foreach copy {reroute_drc.rpt reroute.spef reroute.odb} {
    file mtime $flow_dir/$copy [clock seconds]
  }
  exit
}
puts "reroute: [llength $markers] markers in $report"

# ============================================================================
# Nets of the markers
# ============================================================================

load_corners $flow_dir/$from.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# A marker's signal nets are those it names, and those of the pins and
# ports it names. The supply nets are not routed by the router, so a
# marker that names no signal net cannot be cleared here and stops the
# stage.
set touched [dict create]
foreach marker $markers {
  set where "[dict get $marker type] at line [dict get $marker line] of $report"
  set names {}
  foreach source [dict get $marker sources] {
    lassign $source kind name
    switch $kind {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "reroute: $where names net $name, which is not a net of $from.odb"
        }
      }
      iterm {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          error "reroute: $where names pin $name, which is not a pin of $from.odb"
        }
        set net [$iterm getNet]
      }
      bterm {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "reroute: $where names port $name, which is not a port of $from.odb"
        }
        set net [$bterm getNet]
      }
      default {
        continue
      }
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      error "reroute: $where names [$net getName], which has no wires in $from.odb"
    }
    dict set touched [$net getName] $net
    lappend names [$net getName]
  }
  if {![llength $names]} {
    error "reroute: $where names no signal net ([join [lmap source [dict get $marker sources] {join $source :}]])"
  }
  puts [format "reroute: %-24s %-4s (%s) nets %s" [dict get $marker type] [dict get $marker layer] \
    [join [dict get $marker box] " "] [join [lsort -unique $names] " "]]
}
set nets [dict values $touched]
puts "reroute: [llength $nets] nets named by the markers"

# Pins that stopped an earlier try of this stage with DRT-1231 (no access
# point), named by flow/eco_round.sh from that try's log, as in the ECO
# round: every net of those cells, and the nets but the clock nets of the
# cells beside them, are routed again.
if {[info exists ::env(ECO_STOPPED_PINS)] && [string trim $::env(ECO_STOPPED_PINS)] ne ""} {
  set stopped {}
  # split, not list parsing: the names hold backslashes before brackets
  foreach pin_name [split [string trim $::env(ECO_STOPPED_PINS)]] {
    if {$pin_name eq ""} continue
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO_STOPPED_PINS names $pin_name, but there is no instance $inst_name"
    }
    lappend stopped $inst
  }
  set touched [dict merge [signal_nets_of $stopped] [without_clock_nets [signal_nets_of [neighbours_of $stopped]]] $touched]
  puts "reroute: [llength $stopped] cells whose pins stopped an earlier try: their nets are routed again"
}

# ============================================================================
# Route again
# ============================================================================

# The incremental global route starts ahead of the wires' removal, so that
# the nets are routed globally again at its end (as in flow/eco.tcl).
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reroute: wires of [dict size $touched] nets destroyed"
global_route -end_incremental

detailed_route \
  -output_drc            $flow_dir/reroute_drc.rpt \
  -droute_end_iter       64 \
  -save_guide_updates \
  -verbose               1
set channel    [open $flow_dir/reroute_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "reroute detailed route: $violations violations"
if {$violations > 0} {
  error "reroute: detailed route left $violations violations: see $flow_dir/reroute_drc.rpt"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "reroute: [$net getName] was not routed again"
  }
}

write_db $flow_dir/reroute_unchecked.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/reroute.spef
file rename -force $flow_dir/reroute_unchecked.odb $flow_dir/reroute.odb
