# ============================================================================
# scan_shift.tcl : gate-level netlist for the scan shift simulation
# ============================================================================

set odb_file    $::env(ODB)
set netlist_dir build/scan

read_db $odb_file
set block [ord::get_db_block]

# ============================================================================
# Physical-only cells
# ============================================================================

# Taps, fill and decaps have no function and no simulation model.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set physical [dict create]
set kept     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in $physical_types} {
    dict incr physical [$master getName]
  } else {
    incr kept
  }
}

puts "odb:             $odb_file"
puts "kept instances:  $kept"
dict for {name count} $physical {
  puts [format "left out:        %-28s %6d" $name $count]
}

# ============================================================================
# Write
# ============================================================================

file mkdir $netlist_dir
write_verilog -remove_cells [dict keys $physical] $netlist_dir/netlist.v
puts "netlist:         $netlist_dir/netlist.v"
