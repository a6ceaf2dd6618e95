# ============================================================================
# shift.sdc : scan shift mode constraints of sharda_rhe (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz from one source, so they are
# timed against each other as one clock would be.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: test mode on and scan enable asserted
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Transition limits
# ============================================================================

# Derived in doc/plan.rst, section on transition limits. Data: a quarter
# of the 1,000 ps core period, 250 ps, inside the range in which the
# kit's tables are characterised (5 to 320 ps of input transition; the
# Liberty limit is their top, 320 ps). Clock: the 60 ps that the block
# allows at a register clock pin at the typical corner, times 1.45, the
# ratio of the slow to the typical output transition of the clock
# buffers (BUFx12 in LVT, 1.43 to 1.46 over the loads the tree drives),
# rounded down to 85 ps; it binds at the slow corner, where the flow
# repairs. The same nets are timed in both modes, so both SDCs set the
# functional figures.
set_max_transition 250 [current_design]
set_max_transition 250 -data_path  [all_clocks]
set_max_transition 85  -clock_path [all_clocks]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [get_ports dram_*]
set_load 5 [get_ports {cmd_* lock_* redir_* apb_* scan_out*}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have only a typical view, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ============================================================================
# Ports, the tester's strobes
# ============================================================================

# The tester takes a fifth of the shift period on each side of the block.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Chains 0 to 6 hold clk registers and chain 7 the pclk registers, so the
# scan ports of chain 7 are timed on pclk.
set core_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            cmd_valid cmd_data* lock_claim_valid lock_claim_bucket* lock_release_*
                            redir_req_valid redir_req_addr* dram_rd_req_ready dram_rd_data_* dram_wr_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             cmd_ready lock_claim_ready lock_grant_* redir_req_ready redir_rsp_*
                             dram_rd_req_valid dram_rd_req_addr* dram_rd_req_tag* dram_rd_credit
                             dram_wr_valid dram_wr_addr* dram_wr_data*}]
set apb_inputs  [get_ports {presetn scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {scan_out[7] apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$core_clock -max 2000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set_input_delay  {*}$apb_clock  -max 2000 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0    $apb_inputs
set_output_delay {*}$apb_clock  -max 2000 $apb_outputs
set_output_delay {*}$apb_clock  -min 0    $apb_outputs

# ============================================================================
# Asynchronous resets and clock-domain crossings
# ============================================================================

# The tester holds both resets inactive while the chains shift. Each still
# meets only the first stage of its synchroniser, as in the functional
# mode: its path is bounded by one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# No chain crosses between the clocks, so every path from one clock to the
# other ends on a functional data input, which the scan enable deselects
# in this mode; as in the functional mode, each crossing is bounded by one
# period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
