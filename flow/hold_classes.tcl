# ============================================================================
# hold_classes.tcl : hold buffers counted by what they serve
# ============================================================================

# repair_timing -hold names its buffers hold<N>. A chain of them runs from
# a driver to the loads that needed the delay. Each buffer is counted once,
# in the class of its chain:
#   scan     the chain ends on a flop's SI pin (a QN-to-SI hop of a scan chain)
#   macro    it ends on an input pin of a macro
#   port     it starts at an input port
#   function every other chain, register to register through logic
# A chain that reaches loads of several classes takes the first that
# applies in the order above. The procedure returns a dictionary of class
# and count, and prints it.

proc hold_buffer_classes {stage} {
  set block [ord::get_db_block]
  set counts [dict create scan 0 macro 0 port 0 function 0]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    # back to the first cell or port ahead of the chain
    set from_port 0
    set driver_net [[$inst findITerm A] getNet]
    set guard 0
    while {$driver_net ne "NULL" && [incr guard] < 1000} {
      if {[llength [$driver_net getBTerms]] && [[lindex [$driver_net getBTerms] 0] getIoType] eq "INPUT"} {
        set from_port 1
        break
      }
      set output [$driver_net getFirstOutput]
      if {$output eq "NULL" || ![regexp {^hold[0-9]+$} [[$output getInst] getName]]} break
      set driver_net [[[$output getInst] findITerm A] getNet]
    }
    # forward to every load past the chain
    set loads {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set class function
    foreach iterm $loads {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set class scan
        break
      }
    }
    if {$class eq "function"} {
      foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set class macro
          break
        }
      }
    }
    if {$class eq "function" && $from_port} {
      set class port
    }
    dict incr counts $class
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%-8s hold buffers %d: scan hops %d, macro inputs %d, port inputs %d, register to register %d" \
    $stage $total [dict get $counts scan] [dict get $counts macro] [dict get $counts port] [dict get $counts function]]
  return $counts
}
