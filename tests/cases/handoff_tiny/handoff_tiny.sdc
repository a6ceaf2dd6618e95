# ============================================================================
# handoff_tiny.sdc : constraints of the two-register test block (ps, fF)
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_input_delay  -clock clk -max 350 [get_ports din*]
set_input_delay  -clock clk -min 0   [get_ports din*]
set_output_delay -clock clk -max 350 [get_ports dout*]
set_output_delay -clock clk -min 0   [get_ports dout*]
set_load 3 [get_ports dout*]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
