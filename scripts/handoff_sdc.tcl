# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out for the top level
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), so the parasitics are read before the SDC and the
# written file names that register as each delay's reference pin.

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff_sdc: $::env(HANDOFF_SDC) written as $::env(HANDOFF_OUT), [llength [all_clocks]] clocks"
