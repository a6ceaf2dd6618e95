# ============================================================================
# scan.tcl : every flop replaced by its scan twin
# ============================================================================

source flow/libraries.tcl
load_design $flow_dir/pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQNx1 and SDFHx1 share CLK, D and QN; the scan twin adds SE and SI.
set scan_twin [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]

# The enable is the scan_en port. Until the chains are stitched after
# placement, each flop's scan input takes its own output, so no tie cell
# drives thousands of pins and scan_in and scan_out stay as in the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]

# odb swaps only masters of equal pin count, so each flop is rebuilt under
# its own name with its connections carried over.
set flops_to_swap [lmap inst [$block getInsts] {expr {[dict exists $scan_twin [[$inst getMaster] getName]] ? $inst : [continue]}}]
set swapped 0
foreach inst $flops_to_swap {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets   [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Every sequential cell now a scan flop
set flops 0
set scan_flops 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[string match ICG* $name]} continue
  incr flops
  if {[string match SDF* $name]} {
    incr scan_flops
  } else {
    lappend others [$inst getName]
  }
}
puts [format "scan replacement: %d flops swapped; %d of %d flops are scan flops (%.1f%%)" \
  $swapped $scan_flops $flops [expr {100.0 * $scan_flops / max(1, $flops)}]]
if {[llength $others]} {
  error "[llength $others] flops have no scan twin, e.g. [lrange $others 0 4]"
}

write_db $flow_dir/scan.odb
