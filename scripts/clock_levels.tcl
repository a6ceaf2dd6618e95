# ============================================================================
# clock_levels.tcl : clk tree by level, padding and clock power
# ============================================================================

source flow/backend.tcl
source flow/rvt.tcl

# Inputs: a routed database, its SPEF (one file serves both corners on
# ASAP7), the instance power of a sign-off run of it, and the run's name
foreach name {ODB SPEF POWER_TSV OUT RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_levels: $name is not set"
  }
}
set odb_file  $::env(ODB)
set spef_file $::env(SPEF)
set tsv_file  $::env(POWER_TSV)
set out_file  $::env(OUT)
set run_name  $::env(RUN)
foreach file [list $odb_file $spef_file $tsv_file] {
  if {![file isfile $file] || ![file readable $file]} {
    error "clock_levels: cannot read $file"
  }
}
if {![file isdirectory [file dirname $out_file]] || ![file writable [file dirname $out_file]]} {
  error "clock_levels: cannot write into [file dirname $out_file]"
}

set clock_name clk
load_corners $odb_file
read_rvt_liberty both
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ============================================================================
# Kinds of tree cells
# ============================================================================

# Names given by the tree builder and by the flow's own edits, first match
# wins. clktree_*, clkarm_*, clktap_* and clkleaf_* are the H-tree of release 1.2
# (flow/clock_tree.tcl); the other names are those of release 1.1, whose
# padding cells add delay only: the builder's level balancing (delaybuf_*),
# the tree stage ahead of clock gates (clkdelay_N), and ahead of port
# trunks and port leaves.
set name_kinds {
  clkdelay_trunk_*    {port delay buffer}
  clkdelay_port_*     {port delay buffer}
  clkdelay_*          {gate delay buffer}
  delaybuf_*          {builder delay buffer}
  clkbuf_trunk_tap_*  {port tap buffer}
  clkbuf_trunk_feed_* {port feed buffer}
  clkbuf_trunk_*      {port trunk buffer}
  clkbuf_port_split_* {port split buffer}
  clkbuf_port_*       {port leaf buffer}
  clkbuf_macro_*      {macro buffer}
  clkbuf_*            builder
  clkleaf_macro_*     {macro buffer}
  clkleaf_*           builder
  clktap_*            {tap buffer}
  clkarm_*            builder
  clkport_*           builder
  clktree_*           builder
}
set padding_kinds {{builder delay buffer} {gate delay buffer} {port delay buffer}}
set kind_order {
  {root buffer} {trunk buffer} {builder delay buffer} {gate delay buffer} {clock gate}
  {port tap buffer} {port feed buffer} {port trunk buffer} {port delay buffer}
  {port split buffer} {port leaf buffer} {tap buffer} {macro buffer} {leaf buffer}
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      return 1
    }
  }
  return 0
}

# The builder's buffers are told apart by what they drive: the root is on
# the port's net, a leaf drives clock pins.
proc cell_kind {inst input output} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {clock gate}
  }
  if {[string match BUF* $master]} {
    foreach {pattern kind} $::name_kinds {
      if {![string match $pattern [plain [$inst getName]]]} continue
      if {$kind ne "builder"} {
        return $kind
      }
      if {[drives_sinks $output]} {
        return {leaf buffer}
      }
      return [expr {$input eq $::port_net ? "root buffer" : "trunk buffer"}]
    }
  }
  error "clock_levels: [plain [$inst getName]] ($master) on the $::clock_name tree is of no known kind"
}

# ============================================================================
# Tree, level by level from the port
# ============================================================================

# Level n holds the cells with n cells on their path from the port, this
# one included; a sink's level is that of its driver. Every net has one
# driver, so each cell is met once.
set cells     [dict create]
set registers [dict create]
set register_masters [dict create]
set macros    [dict create]
set port_net  [[port $clock_name] getNet]
set frontier  [list [list $port_net {}]]
set level     0
while {[llength $frontier]} {
  incr level
  set next {}
  foreach item $frontier {
    lassign $item net parent
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [plain [$inst getName]]
      set pin    [[$iterm getMTerm] getName]
      # pins by their database names, which get_pins takes
      set pin_name "[$inst getName]/$pin"
      if {[$master isBlock]} {
        dict set macros $pin_name [dict create parent $parent level [expr {$level - 1}]]
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} {
          error "clock_levels: the $clock_name tree reaches pin $pin of register $name"
        }
        dict set registers $pin_name [dict create parent $parent level [expr {$level - 1}]]
        dict set register_masters $name [$master getName]
        continue
      }
      set outputs [lmap other [$inst getITerms] {
        expr {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" ? $other : [continue]}
      }]
      if {[llength $outputs] != 1} {
        error "clock_levels: $name ([$master getName]) on the $clock_name tree has [llength $outputs] driven outputs"
      }
      set output [lindex $outputs 0]
      set kind   [cell_kind $inst $net [$output getNet]]
      set gated  [expr {$kind eq "clock gate" || ($parent ne "" && [dict get $cells $parent gated])}]
      dict set cells $name [dict create level $level kind $kind master [$master getName] parent $parent \
        in $pin_name out "[$inst getName]/[[$output getMTerm] getName]" net [$output getNet] gated $gated]
      lappend next [list [$output getNet] $name]
    }
  }
  set frontier $next
}
set depth [expr {$level - 1}]
if {![dict size $registers]} {
  error "clock_levels: port $clock_name reaches no register"
}
puts [format "clock_levels: %s tree of %d cells in %d levels, %d register and %d macro clock pins" \
  $clock_name [dict size $cells] $depth [dict size $registers] [dict size $macros]]

# ============================================================================
# Timing at SS and FF
# ============================================================================

# As the flow's swap stage loads the routed database: the SPEF ahead of
# the SDC, so that the port budgets count from extracted arrivals.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
read_flow_constraints
sta::worst_slack_cmd max

# Rising arrival in ps at both corners, midway between early and late as
# the port budgets take it
proc arrival {pin_name} {
  set pin     [get_pins $pin_name]
  set rising  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $::clock_name]} {
    error "clock_levels: $::clock_name does not reach $pin_name upright"
  }
  set corners [dict get $rising $::clock_name]
  return [dict create slow [expr {1e12 * [dict get $corners slow]}] fast [expr {1e12 * [dict get $corners fast]}]]
}

# Delay, load at SS and padding on the path of each cell, in tree order
set slow_scene [sta::find_scene slow]
dict for {name cell} $cells {
  set in_time  [arrival [dict get $cell in]]
  set out_time [arrival [dict get $cell out]]
  set net      [dict get $cell net]
  set loads    [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  set parent   [dict get $cell parent]
  set padded   [expr {[dict get $cell kind] in $padding_kinds}]
  dict set cell padded $padded
  foreach corner {slow fast} {
    set delay [expr {[dict get $out_time $corner] - [dict get $in_time $corner]}]
    dict set cell delay $corner $delay
    set above [expr {$parent eq "" ? 0.0 : [dict get $cells $parent padding $corner]}]
    dict set cell padding $corner [expr {$above + ($padded ? $delay : 0.0)}]
  }
  dict set cell in_arrival $in_time
  dict set cell fanout $loads
  dict set cell load [expr {1e15 * [[get_nets [[dict get $cell net] getName]] capacitance $slow_scene max]}]
  dict set cell run [expr {$padded ? 1 + ($parent eq "" ? 0 : [dict get $cells $parent run]) : 0}]
  dict set cells $name $cell
}

# ============================================================================
# Instance power of the run
# ============================================================================

# The database escapes brackets in names, the report does not. Cells of
# the pclk tree are summed too, since the run's clock power covers both.
set pclk_cells {}
set masters [dict merge $register_masters [dict map {name cell} $cells {dict get $cell master}]]
set pending [list [[port pclk] getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    lappend pclk_cells [plain [$inst getName]]
    dict set masters [plain [$inst getName]] [[$inst getMaster] getName]
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
    }
  }
}
set wanted [dict create]
foreach name [concat [dict keys $cells] $pclk_cells [dict keys $register_masters]] { dict set wanted $name 1 }

set channel [open $tsv_file]
gets $channel header
set columns [split $header "\t"]
foreach column {instance cell total_w} {
  if {[lsearch -exact $columns $column] < 0} {
    close $channel
    error "clock_levels: $tsv_file has no $column column: $header"
  }
}
set parts [lmap column {internal_w switching_w leakage_w} {expr {$column in $columns ? $column : [continue]}}]
set index [dict create]
foreach column $columns {
  dict set index $column [lsearch -exact $columns $column]
}
set power [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  set name   [lindex $fields [dict get $index instance]]
  if {![dict exists $wanted $name]} continue
  set row [dict create cell [lindex $fields [dict get $index cell]]]
  foreach column [concat total_w $parts] {
    set watts [lindex $fields [dict get $index $column]]
    if {![string is double -strict $watts]} {
      close $channel
      error "clock_levels: $tsv_file: $column of $name is '$watts', not a number"
    }
    dict set row $column [expr {1e3 * $watts}]
  }
  dict set power $name $row
}
close $channel
foreach name [dict keys $wanted] {
  if {![dict exists $power $name]} {
    error "clock_levels: $name is not in $tsv_file"
  }
  if {[dict get $power $name cell] ne [dict get $masters $name]} {
    error "clock_levels: $name is [dict get $masters $name] in $odb_file, [dict get $power $name cell] in $tsv_file"
  }
}

# Sum of a power column over instances, or "" if the report lacks it
proc power_sum {names column} {
  if {$column ne "total_w" && $column ni $::parts} {
    return ""
  }
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $::power $name $column]}]
  }
  return $sum
}

# ============================================================================
# Figures
# ============================================================================

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}
proc maximum {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
}
proc mean_max {values} {
  return [format "%.1f / %.1f" [mean $values] [maximum $values]]
}
proc short_master {master} {
  regsub {_ASAP7_75t_L$} $master {} master
  regsub {_ASAP7_75t_(\w+)$} $master { (\1)} master
  return $master
}
proc grouped {number} {
  set text [format %d $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
proc milliwatts {value} {
  if {$value eq ""} {
    return n/a
  }
  return [format %.3f $value]
}
proc cell_values {names key {corner ""}} {
  return [lmap name $names {
    expr {$corner eq "" ? [dict get $::cells $name $key] : [dict get $::cells $name $key $corner]}
  }]
}

# Register and macro clock pins driven by each cell
set driven [dict create]
foreach sinks [list $registers $macros] {
  dict for {pin sink} $sinks {
    dict incr driven [dict get $sink parent]
  }
}
proc pins_driven {name} {
  return [expr {[dict exists $::driven $name] ? [dict get $::driven $name] : 0}]
}

# Level rows
set level_rows {}
for {set level 1} {$level <= $depth} {incr level} {
  foreach kind $kind_order {
    set names [dict keys [dict filter $cells script {name cell} {
      expr {[dict get $cell level] == $level && [dict get $cell kind] eq $kind}
    }]]
    if {![llength $names]} continue
    set by_master [dict create]
    foreach name $names { dict incr by_master [short_master [dict get $cells $name master]] }
    set loads [cell_values $names load]
    lappend level_rows [list $level $kind \
      [join [lmap {master count} [lsort -stride 2 -index 0 $by_master] {expr {"$master $count"}}] ", "] \
      [format %.1f [tcl::mathop::+ 0.0 {*}$loads]] [format %.1f [mean $loads]] \
      [format "%.1f / %d" [mean [cell_values $names fanout]] [maximum [cell_values $names fanout]]] \
      [grouped [tcl::mathop::+ 0 {*}[lmap name $names {pins_driven $name}]]] \
      [mean_max [cell_values $names delay slow]] [mean_max [cell_values $names delay fast]] \
      [milliwatts [power_sum $names total_w]] [milliwatts [power_sum $names switching_w]]]
  }
}

# Clock pins by class: free and gated registers, macros
set class_rows {}
set class_arrivals [dict create]
foreach class {free gated macro} {
  set times  [dict create slow {} fast {}]
  set pads   [dict create slow {} fast {}]
  set counts {}
  if {$class eq "macro"} {
    set sinks $macros
  } else {
    set sinks $registers
  }
  dict for {pin sink} $sinks {
    set parent [dict get $sink parent]
    set gated  [expr {$parent ne "" && [dict get $cells $parent gated]}]
    if {$class ne "macro" && $gated != ($class eq "gated")} continue
    set time [arrival $pin]
    lappend counts [dict get $sink level]
    foreach corner {slow fast} {
      dict lappend times $corner [dict get $time $corner]
      dict lappend pads  $corner [expr {$parent eq "" ? 0.0 : [dict get $cells $parent padding $corner]}]
    }
  }
  if {![llength $counts]} continue
  dict set class_arrivals $class $times
  set label [dict get {free "free registers" gated "gated registers" macro "macro clock pins"} $class]
  lappend class_rows [list $label [grouped [llength $counts]] [format %.2f [mean $counts]] \
    [mean_max [dict get $times slow]] [mean_max [dict get $times fast]] \
    [mean_max [dict get $pads slow]] [mean_max [dict get $pads fast]] \
    [format "%.1f / %.1f" [expr {100.0 * [mean [dict get $pads slow]] / [mean [dict get $times slow]]}] \
      [expr {100.0 * [mean [dict get $pads fast]] / [mean [dict get $times fast]]}]]]
}

# Clock gates: where the branches part
set gates [dict keys [dict filter $cells script {name cell} {expr {[dict get $cell kind] eq "clock gate"}}]]
set gate_levels [cell_values $gates level]
set gate_times  [dict create slow {} fast {}]
foreach name $gates {
  foreach corner {slow fast} {
    dict lappend gate_times $corner [dict get $cells $name in_arrival $corner]
  }
}

# Cells by master
set master_rows {}
set by_master [dict create]
dict for {name cell} $cells { dict lappend by_master [dict get $cell master] $name }
foreach master [lsort [dict keys $by_master]] {
  set names [dict get $by_master $master]
  lappend master_rows [list [short_master $master] [grouped [llength $names]] \
    [format %.1f [mean [cell_values $names load]]] [milliwatts [power_sum $names total_w]]]
}
lappend master_rows [list "all" [grouped [dict size $cells]] [format %.1f [mean [cell_values [dict keys $cells] load]]] \
  [milliwatts [power_sum [dict keys $cells] total_w]]]

# Power by class of cell
set power_classes {
  {root and trunk buffers}     {{root buffer} {trunk buffer}}
  {leaf buffers}               {{leaf buffer}}
  {delay buffers}              {{builder delay buffer} {gate delay buffer} {port delay buffer}}
  {port buffers}               {{port tap buffer} {port feed buffer} {port trunk buffer} {port split buffer} {port leaf buffer}}
  {macro buffers}              {{macro buffer}}
  {clock gates}                {{clock gate}}
}
proc power_row {label names} {
  return [list $label [grouped [llength $names]] [milliwatts [power_sum $names internal_w]] \
    [milliwatts [power_sum $names switching_w]] [milliwatts [power_sum $names leakage_w]] \
    [milliwatts [power_sum $names total_w]]]
}
set power_rows {}
foreach {label kinds} $power_classes {
  set names [dict keys [dict filter $cells script {name cell} {expr {[dict get $cell kind] in $kinds}}]]
  lappend power_rows [power_row $label $names]
}
lappend power_rows [power_row "$clock_name tree, all cells" [dict keys $cells]]
set behind [dict keys [dict filter $cells script {name cell} {
  expr {[dict get $cell parent] ne "" && [dict get $cells [dict get $cell parent] gated]}
}]]
lappend power_rows [power_row "of them behind a clock gate" $behind]
lappend power_rows [power_row "of them ahead of the gates" [dict keys [dict filter $cells script {name cell} {
  expr {$name ni $behind && [dict get $cell kind] ne "clock gate"}
}]]]
lappend power_rows [power_row "pclk tree, all cells" $pclk_cells]
lappend power_rows [power_row "both trees" [concat [dict keys $cells] $pclk_cells]]
lappend power_rows [power_row "$clock_name registers (whole cells)" [dict keys $register_masters]]

# Leaf buffers lightest for their drive: load per unit of drive strength
set leaf_items {}
dict for {name cell} $cells {
  if {![pins_driven $name] || ![regexp {^BUFx(\d+)} [dict get $cell master] -> strength]} continue
  lappend leaf_items [list [expr {[dict get $cell load] / $strength}] $name]
}
set leaf_items [lsort -real -index 0 $leaf_items]
set leaf_rows {}
foreach item [lrange $leaf_items 0 9] {
  lassign $item per_drive name
  set cell [dict get $cells $name]
  lappend leaf_rows [list "``$name``" [dict get $cell kind] [short_master [dict get $cell master]] \
    [pins_driven $name] [format %.1f [dict get $cell load]] [format %.2f $per_drive] \
    [format %.1f [dict get $cell delay slow]] [format %.1f [dict get $cell delay fast]]]
}
set leaf_loads [lsort -real [lmap item $leaf_items {dict get $cells [lindex $item 1] load}]]

# Runs of padding cells in series, each ending at a padding cell that
# drives no other
set continued [dict create]
dict for {name cell} $cells {
  set parent [dict get $cell parent]
  if {[dict get $cell padded] && $parent ne ""} { dict set continued $parent 1 }
}
set runs [dict create]
set longest ""
dict for {name cell} $cells {
  if {![dict get $cell padded] || [dict exists $continued $name]} continue
  dict incr runs [dict get $cell run]
  if {$longest eq "" || [dict get $cell run] > [dict get $cells $longest run]} { set longest $name }
}
set chain {}
for {set name $longest} {$name ne "" && [dict get $cells $name run] > 0} {set name [dict get $cells $name parent]} {
  set chain [linsert $chain 0 $name]
}

# ============================================================================
# Tables
# ============================================================================

# A simple table with its caption; the widths follow the longest entry
proc rst_table {caption headers rows} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths entry $row {expr {max($width, [string length $entry])}}]
  }
  set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
  set lines [list ".. table:: $caption" "" $rule]
  foreach row [concat [list $headers] {RULE} $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright "   [join [lmap width $widths entry $row {format %-*s $width $entry}] {  }]"]
  }
  lappend lines $rule ""
  return $lines
}

# Plain text wrapped at 76 columns
proc paragraph {text} {
  set lines {}
  set line  ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

set lines {}
lappend lines ".. =========================================================================="
lappend lines ".. [file tail $out_file] : $clock_name tree of $run_name by level"
lappend lines ".. =========================================================================="
lappend lines ""
lappend lines ".. Generated by scripts/clock_levels.tcl from $run_name; do not edit."
lappend lines ".. ODB=$odb_file"
lappend lines ".. SPEF=$spef_file"
lappend lines ".. POWER_TSV=$tsv_file"
lappend lines ".. RUN='$run_name' OUT=$out_file openroad -exit scripts/clock_levels.tcl"
lappend lines ""
set title "Clock tree of $clock_name by level ($run_name)"
lappend lines [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""

lappend lines {*}[paragraph "The $clock_name tree of ``[file tail $odb_file]`` holds [grouped [dict size $cells]]
  cells in $depth levels from the port and clocks [grouped [dict size $registers]] registers and
  [dict size $macros] macro clock pins. A cell's level is the number of cells on its path from the
  port, itself included, and clock pins count with the level of their driver. Delays are the rise
  arrival at the cell's output less that at its input, midway between early and late, on the
  extracted parasitics at SS and FF. Loads are the pin and wire capacitance of the output net at SS.
  Power is the instance power of $run_name, whose switching part is the power of the net that the
  cell drives, register clock pins included."]
lappend lines {*}[rst_table "Cells of the $clock_name tree by level and kind" \
  {Level Kind "Cells by master" "Load (fF)" "Mean load (fF)" "Fanout mean / max" "Clock pins" \
   "SS delay mean / max (ps)" "FF delay mean / max (ps)" "Power (mW)" "Switching (mW)"} $level_rows]

if {[llength $gates]} {
  lappend lines {*}[paragraph [format "The gated branches part from the free ones at the %d clock gates, which
    stand at levels %d to %d (mean %.1f). Their clock pins see the clock at %.1f ps at SS (%.1f to
    %.1f) and %.1f ps at FF (%.1f to %.1f)." \
    [llength $gates] [tcl::mathfunc::min {*}$gate_levels] [tcl::mathfunc::max {*}$gate_levels] [mean $gate_levels] \
    [mean [dict get $gate_times slow]] [tcl::mathfunc::min {*}[dict get $gate_times slow]] [maximum [dict get $gate_times slow]] \
    [mean [dict get $gate_times fast]] [tcl::mathfunc::min {*}[dict get $gate_times fast]] [maximum [dict get $gate_times fast]]]]
}
lappend lines {*}[paragraph "The registers behind a clock gate and those ahead of every gate are compared in the
  following table. Padding is the cell delay of the delay buffers (``delaybuf_*`` and ``clkdelay_*``)
  on a clock pin's path; its share is that of the class's mean arrival."]
lappend lines {*}[rst_table "Free and gated registers of $clock_name" \
  {Class Pins "Cells on path (mean)" "SS arrival mean / max (ps)" "FF arrival mean / max (ps)" \
   "SS padding mean / max (ps)" "FF padding mean / max (ps)" "Padding share SS / FF (%)"} $class_rows]

if {[llength $chain] > 1} {
  set counted [lmap length [lsort -integer -decreasing [dict keys $runs]] {
    expr {$length > 1 ? "[dict get $runs $length] of $length" : [continue]}
  }]
  lappend lines {*}[paragraph [format "Delay buffers stand in series in runs of more than one cell (%s cells).
    The longest is %s, at levels %d to %d." [join $counted ", "] \
    [join [lmap name $chain {expr {"``$name``"}}] ", "] \
    [dict get $cells [lindex $chain 0] level] [dict get $cells [lindex $chain end] level]]]
}

lappend lines {*}[paragraph "The cells of the tree are counted by master in the following table."]
lappend lines {*}[rst_table "Cells of the $clock_name tree by master" {Master Cells "Mean load (fF)" "Power (mW)"} $master_rows]

lappend lines {*}[paragraph "The clock power of $run_name is split by class of cell in the following
  table. The instance report does not split a register's power between its clock pin and the rest
  of the cell, so the registers of $clock_name are given whole, and the switching power of the leaf
  buffers holds the charge of the register clock pins."]
lappend lines {*}[rst_table "Clock power by class ($run_name)" \
  {Class Cells "Internal (mW)" "Switching (mW)" "Leakage (mW)" "Total (mW)"} $power_rows]

set median [lindex $leaf_loads [expr {[llength $leaf_loads] / 2}]]
set single [llength [lmap item $leaf_items {expr {[pins_driven [lindex $item 1]] == 1 ? 1 : [continue]}}]]
lappend lines {*}[paragraph [format "The %s buffers that drive clock pins load %.1f to %.1f fF (median %.1f
  fF), and %d of them drive a single clock pin. The ten with the least load per unit of drive
  strength are listed below." \
  [grouped [llength $leaf_loads]] [lindex $leaf_loads 0] [lindex $leaf_loads end] $median $single]]
lappend lines {*}[rst_table "Leaf buffers with the least load per unit of drive" \
  {Instance Kind Master "Clock pins" "Load (fF)" "fF per drive unit" "SS delay (ps)" "FF delay (ps)"} $leaf_rows]

set channel [open $out_file w]
puts $channel [join [lrange $lines 0 end-1] "\n"]
close $channel
puts [format "clock_levels: %d cells, %d levels, %d free and %d gated registers; %s mW in the %s tree, %s mW with pclk; wrote %s" \
  [dict size $cells] $depth [llength [dict get $class_arrivals free slow]] [llength [dict get $class_arrivals gated slow]] \
  [milliwatts [power_sum [dict keys $cells] total_w]] $clock_name \
  [milliwatts [power_sum [concat [dict keys $cells] $pclk_cells] total_w]] $out_file]
