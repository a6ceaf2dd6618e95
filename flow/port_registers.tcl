# ============================================================================
# port_registers.tcl : port buffers and late port-path register leaves
# ============================================================================

# Sign-off holds every register on a port path to within 50 ps of the mean
# clock arrival at each corner (5% of the 1 ns period). A tree buffer that
# drives leaf buffers spread over a wide area gives its farthest leaves a
# long, heavily loaded net, so their registers come late. For each such
# driver, a copy of it at the same place, fed from the same net, takes over
# the leaf buffers whose port-path registers are late: each of the two nets
# is then shorter and lighter. On the pass-3 clock-tree database this took
# the worst port-path register from +63.2 to +31.4 ps at SS (placement
# estimates). The procedure returns the nets whose pins changed.

proc split_late_leaf_drivers {clock outer_ps} {
  set block   [ord::get_db_block]
  set on_port [port_path_registers]

  lassign [::clock_arrival::measure $clock] name pins means
  set mean_slow [expr {1e12 * [dict get $means slow]}]
  set mean_fast [expr {1e12 * [dict get $means fast]}]

  # Leaf buffers with late port-path registers, by their driver
  set on_trunks   0
  set late_leaves [dict create]
  set worst       [dict create]
  dict for {pin corners} $pins {
    set inst      [sta::sta_to_db_inst [$pin instance]]
    set inst_name [string map {\\ ""} [$inst getName]]
    if {![dict exists $on_port $inst_name]} continue
    set off_slow [expr {1e12 * [dict get $corners slow] - $mean_slow}]
    set off_fast [expr {1e12 * [dict get $corners fast] - $mean_fast}]
    if {$off_slow <= $outer_ps && $off_fast <= $outer_ps} continue
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf     [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "  %-48s %+6.1f / %+6.1f ps: clocked by %s, no leaf buffer" $inst_name $off_slow $off_fast [$leaf getName]]
      continue
    }
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "  %-48s %+6.1f / %+6.1f ps: leaf %s has no tree buffer ahead" $inst_name $off_slow $off_fast [$leaf getName]]
      continue
    }
    set driver_name [[$driver getInst] getName]
    # leaves on a port trunk (flow/port_trunks.tcl) take their depth from
    # the trunk's tap, chosen by measured arrival; a copy or a higher feed
    # here would undo that choice
    if {[string match clkbuf_trunk_* $driver_name]} {
      incr on_trunks
      continue
    }
    dict set late_leaves $driver_name [$leaf getName] $leaf
    set offset [expr {max($off_slow, $off_fast)}]
    if {![dict exists $worst $driver_name] || $offset > [dict get $worst $driver_name]} {
      dict set worst $driver_name $offset
    }
  }
  puts [format "port registers: %s, %d tree buffers drive leaves with port-path registers more than %.0f ps late; %d such registers on port trunks left to their taps" \
    $clock [dict size $late_leaves] $outer_ps $on_trunks]

  set touched [dict create]
  set index   0
  dict for {driver_name leaves} $late_leaves {
    set driver [$block findInst $driver_name]
    set input  [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    set all    [llength [lsearch -all -exact [lmap iterm [$output getITerms] {$iterm getIoType}] INPUT]]
    # A driver whose leaves are all late gains nothing from a copy: it is
    # fed from the net one tree level up instead, which takes one buffer
    # and its net out of the path to all of its leaves (u_lock's
    # front_claim_bucket[20] read +48.9 ps after the pass-3 first round,
    # where the copy made in that round drove only late leaves).
    if {[dict size $leaves] >= $all} {
      set upper [$input getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        puts [format "  %s: all %d of its leaves are late (worst register %+.1f ps), and no tree buffer drives it" \
          $driver_name $all [dict get $worst $driver_name]]
        continue
      }
      set upper_net [[[$upper getInst] findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $upper_net
      foreach changed [list $input $upper_net] {
        dict set touched [$changed getName] $changed
      }
      puts [format "  %s: all %d of its leaves are late (worst register %+.1f ps); fed from %s, ahead of %s" \
        $driver_name $all [dict get $worst $driver_name] [$upper_net getName] [[$upper getInst] getName]]
      incr index
      continue
    }
    # a later round numbers its copies on from an earlier round's
    set number 0
    while {[$block findInst clkbuf_port_split_$number] ne "NULL" || [$block findNet clknet_port_split_$number] ne "NULL"} {
      incr number
    }
    set copy   [odb::dbInst_create $block [$driver getMaster] clkbuf_port_split_$number]
    set net    [odb::dbNet_create $block clknet_port_split_$number]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    dict for {leaf_name leaf} $leaves {
      set pin [$leaf findITerm A]
      $pin disconnect
      $pin connect $net
    }
    foreach changed [list $input $output $net] {
      dict set touched [$changed getName] $changed
    }
    puts [format "  %s: %d of its leaves (worst register %+.1f ps) onto %s, fed from %s" \
      $driver_name [dict size $leaves] [dict get $worst $driver_name] [$copy getName] [$input getName]]
    incr index
  }
  puts "port registers: $index tree buffers split or fed from higher up, [dict size $touched] clock nets changed"
  return [dict values $touched]
}

# Sign-off wants a buffer or a pad between each switching input port and the
# logic. Synthesis buffers only the inputs with a large fanout, so an input
# that reaches a gate, a register or more than one load directly gets a
# buffer, placed at the port and driving all of the port's loads; a single
# buffer or hold buffer (HB) as the only load is enough. The test controls,
# which case analysis holds in both modes, the clocks and the unread inputs
# are left out. The procedure returns the nets whose pins changed.
proc buffer_bare_inputs {buffer_cell skipped} {
  set block   [ord::get_db_block]
  set touched [dict create]
  set index   0
  foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[$bterm getIoType] ne "INPUT" || $name in $skipped || [$bterm getNet] eq "NULL"} continue
    set net   [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set pins [lmap iterm $loads {get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name port_buffer_$index -net_name port_buffer_net_$index
    # insert_buffer may append a number to the names given: the new buffer
    # is found as the driver of the first load's net
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    lassign [port_location $bterm] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
    }
    puts [format "  %-24s %d loads, buffer %s" $name [llength $loads] [$buffer getName]]
    incr index
  }
  puts "port buffers: $index inputs buffered"
  return [dict values $touched]
}

# The SDC holds every pin and port to 250 ps of transition. repair_design
# judges the pins of cells only: an output port that its driver reaches
# over a long wire keeps its slew (redir_rsp_addr[12] read 260.6 ps at SS
# on rebuild 6's extracted route, and scan_out[1] to [6] 344 to 405 ps).
# Each output port whose slew on the present parasitics exceeds limit_ps
# gets a buffer at the port, which drives the port alone; the driver's
# long wire then ends at the buffer's input, which repair_design judges.
# The procedure returns the nets whose pins changed.
proc buffer_slow_outputs {buffer_cell limit_ps} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set master  [[ord::get_db] findMaster $buffer_cell]
  set core    [$block getCoreArea]
  set touched [dict create]
  set index   0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set port [get_ports [$bterm getName]]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    if {$slew <= $limit_ps} continue
    while {[$block findInst port_out_buffer_$index] ne "NULL" || [$block findNet port_out_net_$index] ne "NULL"} { incr index }
    set net [$bterm getNet]
    lassign [port_location $bterm] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $port \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_out_buffer_$index -net_name port_out_net_$index
    # insert_buffer may append a number to the names given: the buffer is
    # found as the port's new driver
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
    puts [format "  %-24s %6.1f ps: buffer %s at the port" [string map {\\ ""} [$bterm getName]] $slew [$buffer getName]]
    incr index
  }
  puts "port buffers: $index outputs over $limit_ps ps buffered"
  return [dict values $touched]
}
