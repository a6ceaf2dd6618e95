# ============================================================================
# func.sdc : functional mode constraints of sharda_rhe (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: test control held inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Ports on clk, counted from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set dram_inputs  [get_ports {dram_rd_req_ready dram_rd_data_* dram_wr_ready}]
set dram_outputs [get_ports {dram_rd_req_valid dram_rd_req_addr* dram_rd_req_tag* dram_rd_credit dram_wr_valid dram_wr_addr* dram_wr_data*}]

set_input_delay  {*}$core_clock -max 350 $dram_inputs
set_input_delay  {*}$core_clock -min 0   $dram_inputs
set_output_delay {*}$core_clock -max 350 $dram_outputs
set_output_delay {*}$core_clock -min 0   $dram_outputs

set front_inputs  [get_ports {cmd_valid cmd_data* lock_claim_valid lock_claim_bucket* lock_release_* redir_req_valid redir_req_addr*}]
set front_outputs [get_ports {cmd_ready lock_claim_ready lock_grant_* redir_req_ready redir_rsp_*}]

set_input_delay  {*}$core_clock -max 500 $front_inputs
set_input_delay  {*}$core_clock -min 0   $front_inputs
set_output_delay {*}$core_clock -max 500 $front_outputs
set_output_delay {*}$core_clock -min 0   $front_outputs

# Scan ports carry no function in this mode; they get the front end's budget
# so that the stitched chains' ends stay timed endpoints. Chains 0 to 6 hold
# clk registers; chain 7 holds the pclk registers and is timed with the APB
# ports below.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max 500 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# ============================================================================
# Ports on pclk
# ============================================================================

set apb_clock [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]

set_input_delay  {*}$apb_clock -max 4500 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ============================================================================
# Asynchronous resets and clock-domain crossings
# ============================================================================

# The resets get an input delay of 0 only so that their paths start
# somewhere; the bounds below replace the clock's setup check.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asserted asynchronously and meets only the first stage of its
# synchroniser: its path is bounded by one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise enters the APB synchroniser, bounded by one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The APB handshake holds request and answer stable until the other side's
# synchronised strobe has been seen, at least two core cycles, so each
# crossing is bounded by one core period and has no hold check. The
# completion queue's pointers cross in Gray code, one bit changing per step,
# and its clear request and acknowledge are levels held until seen; the
# bound keeps the bits of a pointer within one core period of each other.
# Its entries are written at least one pclk cycle before the APB side sees
# the pointer that names them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound holds in the direction from the core to the APB side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
