# ============================================================================
# clock_tree.tcl : H-tree of clk from the core's halves
# ============================================================================

# Input pin of a leaf driver: a clock gate's CLK or a buffer's A
proc leaf_input {leaf} {
  if {[string match ICG* [[$leaf getMaster] getName]]} {
    return [$leaf findITerm CLK]
  }
  return [$leaf findITerm A]
}

proc leaf_centre {leaf} {
  set box [$leaf getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at a point, driving a new clock net
proc tree_buffer {master name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A box is split into quarters, or into halves across its longer side once
# its shorter side is within span um, until both sides are within span; every
# box of one level then has the same size, so a node's wires to its parts
# have the same length at every node of a level. The leaf drivers of a last
# box are shared among taps of at most tap_size drivers, each at the middle
# of its drivers. A box with no leaf drivers gets no buffer. Returns the
# buffers that the parent drives.
proc htree_node {box leaves span tap_size level index} {
  if {![llength $leaves]} { return {} }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set master [[ord::get_db] findMaster $::htree_buffer]
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {max($width, $height) <= $span * $dbu} {
    set points [lmap leaf $leaves {concat [list $leaf] [leaf_centre $leaf]}]
    set taps {}
    set part 0
    foreach group [leaf_clusters $points $tap_size 1e9] {
      set tap_x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set tap_y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      set tap [tree_buffer [[ord::get_db] findMaster $::htree_tap_buffer] clktap_${level}_${index}_$part $tap_x $tap_y]
      set net [[$tap findITerm Y] getNet]
      foreach point $group {
        set input [leaf_input [lindex $point 0]]
        $input disconnect
        $input connect $net
      }
      dict incr ::htree_counts tap
      lappend ::htree_taps [llength $group]
      lappend taps $tap
      incr part
    }
    return $taps
  }
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  if {$width > $span * $dbu && ($height > $span * $dbu || $width >= $height)} {
    set xs [list $x0 $x $x1]
  }
  if {$height > $span * $dbu && ($width > $span * $dbu || $height > $width)} {
    set ys [list $y0 $y $y1]
  }
  set nodes {}
  set child 0
  for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
      set part_box [list [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1]]
      set part {}
      foreach leaf $leaves {
        lassign [leaf_centre $leaf] leaf_x leaf_y
        if {$leaf_x >= [lindex $part_box 0] && $leaf_x < [lindex $part_box 2] && $leaf_y >= [lindex $part_box 1] && $leaf_y < [lindex $part_box 3]} {
          lappend part $leaf
        }
      }
      lappend nodes {*}[htree_node $part_box $part $span $tap_size [expr {$level + 1}] [expr {4 * $index + $child}]]
      incr child
    }
  }

  # A node drives at most node_size cells of the level below; a box whose
  # parts hold more gets one node for each group of them, all at the box's
  # centre and fed from the node above, so that the depth stays the same.
  set points  [lmap node $nodes {concat [list $node] [leaf_centre $node]}]
  set buffers {}
  set part    0
  foreach group [leaf_clusters $points $::htree_node_size 1e9] {
    set buffer [tree_buffer $master clktree_${level}_${index}_$part $x $y]
    set net    [[$buffer findITerm Y] getNet]
    foreach point $group {
      [[lindex $point 0] findITerm A] connect $net
    }
    dict incr ::htree_counts $level
    lappend buffers $buffer
    incr part
  }
  return $buffers
}

proc build_htree {clock_net leaves span tap_size node_size buffer_master tap_master} {
  set ::htree_node_size  $node_size
  set ::htree_buffer     $buffer_master
  set ::htree_tap_buffer $tap_master
  set ::htree_counts     [dict create]
  set ::htree_taps       {}
  set core [[ord::get_db_block] getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [expr {[$core xMax] + 1}]
  set y1 [expr {[$core yMax] + 1}]
  set root [htree_node [list $x0 $y0 $x1 $y1] $leaves $span $tap_size 0 0]
  [[lindex $root 0] findITerm A] connect $clock_net
  dict for {level count} $::htree_counts {
    puts [format "clock H-tree: %s, %3d buffers" $level $count]
  }
  puts [format "clock H-tree: %d taps, %d to %d leaf drivers each, %.1f on the mean" \
    [llength $::htree_taps] [tcl::mathfunc::min {*}$::htree_taps] [tcl::mathfunc::max {*}$::htree_taps] \
    [expr {double([tcl::mathop::+ {*}$::htree_taps]) / [llength $::htree_taps]}]]
  return $root
}

# ============================================================================
# Repeaters on long arms
# ============================================================================

# A wire of the tree from a node to a cell of the level below that runs
# over max_length um (Manhattan, centre to centre) gets a repeater of the
# given master at its midpoint; detailed placement then moves it to the
# nearest free site. On release 1.1's placement the routed arms of about
# 53 um (level 1 to level 2) reached their nodes with 53 to 63 ps of slew
# and 11 ps of wire delay at SS, and the root's four arms of about 106 um
# with 198 to 223 ps and 62 to 70 ps (probe t9r; 124 to 133 ps and 35 to
# 38 ps in rebuild 11's route), so that the arms alone moved the mean by
# 32 ps between two routes. Returns the repeaters.
proc repeat_long_arms {node max_length master_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set net    [[$node findITerm Y] getNet]
  lassign [leaf_centre $node] node_x node_y
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    lassign [leaf_centre $sink] sink_x sink_y
    if {abs($sink_x - $node_x) + abs($sink_y - $node_y) <= $max_length * $dbu} continue
    set repeater [tree_buffer $master clkarm_[$sink getName] \
      [expr {($node_x + $sink_x) / 2}] [expr {($node_y + $sink_y) / 2}]]
    $iterm disconnect
    $iterm connect [[$repeater findITerm Y] getNet]
    [$repeater findITerm A] connect $net
    lappend repeaters $repeater
  }
  return $repeaters
}

# ============================================================================
# Repeater at the clock pin
# ============================================================================

# A buffer just inside the core at the point nearest the port's pin takes
# the port's whole load, so that the port's driver sees only the buffer's
# input. Returns the buffer.
proc pin_repeater {bterm master_name name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set net      [$bterm getNet]
  set repeater [tree_buffer [[ord::get_db] findMaster $master_name] $name $x $y]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $repeater} continue
    $iterm disconnect
    $iterm connect [[$repeater findITerm Y] getNet]
  }
  [$repeater findITerm A] connect $net
  return $repeater
}

# ============================================================================
# Balance by size
# ============================================================================

# Latest arrival of a rising clk at a cell's output, at SS
proc output_arrival {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc output_slew {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [get_pins "[$inst getName]/$pin"] slew_max]
}

# The cells of one level are given the size, among those listed, whose
# output arrival at SS comes nearest a common target. Sizes whose output slew at SS would pass the
# limit are not taken. Each trial is measured by the timer, so the load and
# the input slew of each cell are those of the tree as built. Returns the
# arrivals' spread before and after.
proc arrival_percentile {insts percentile} {
  set sorted [lsort -real [lmap inst $insts {output_arrival $inst}]]
  return [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
}

proc balance_by_size {insts masters slew_limit target} {
  set arrivals [lmap inst $insts {output_arrival $inst}]
  set sorted   [lsort -real $arrivals]
  set before   [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set swapped  0
  foreach inst $insts arrival $arrivals {
    if {abs($arrival - $target) < 3.0} continue
    set best       [[$inst getMaster] getName]
    set best_error [expr {abs($arrival - $target)}]
    foreach master $masters {
      if {$master eq [[$inst getMaster] getName]} continue
      replace_cell [$inst getName] $master
      set now [output_arrival $inst]
      if {[output_slew $inst] <= $slew_limit && abs($now - $target) < $best_error} {
        set best       $master
        set best_error [expr {abs($now - $target)}]
      }
    }
    if {$best ne [[$inst getMaster] getName]} {
      replace_cell [$inst getName] $best
      incr swapped
    }
  }
  set after [lsort -real [lmap inst $insts {output_arrival $inst}]]
  return [list $before [expr {[lindex $after end] - [lindex $after 0]}] $target $swapped]
}
