# ============================================================================
# sharda_rhe.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/sharda_rhe.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# macro models: the kit ships none, or one with other pins, or one that ORs writes
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# port drivers and loads (constraints/func.sdc), shift-mode budgets
[[timing.port]]
name    = "dram_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports in the functional mode carry no function; the SDC gives chains
# 0 to 6 the front end's 0.5 ns and chain 7 (pclk) the APB's 4.5 ns, which
# also meets the 0.5 ns asked here (an entry binds a whole bus).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# clock-domain crossings and resets (doc/interface.rst, section on resets and
# the APB register file)
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
reason = "asynchronous assertion of the core reset into its two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb.u_preset_sync.stage1"]
reason = "asynchronous assertion of the APB reset into its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.held"]
reason = "the internal core reset, seen by the APB side through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack", "u_apb.request"]
reason = "APB handshake: the request (pclk) and its acknowledge (clk), each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_all", "u_apb.hold_error", "u_apb.hold_write"]
reason = "the access held on pclk, stable from two clk cycles before the synchronised request rises until it falls"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.answer_all", "u_apb.error_hold"]
reason = "the answer held on clk, read on pclk only under the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["cpl_write_gray", "cpl_read_gray"]
reason = "completion queue pointers in Gray code: the write pointer (clk) into the APB side, the read pointer (pclk) into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["cpl_clear_req", "cpl_clear_ack"]
reason = "completion queue clear after a core reset: the request (clk) and its acknowledge (pclk), each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from   = ["cpl_entries"]
reason = "completion queue entries written on clk, read on pclk only once the synchronised write pointer has passed them, and written again only once the synchronised read pointer has"

# power at the peak: the steady state of the throughput run, a sustained copy
# with a redirect lookup every cycle, between the FIGUREs that the run prints
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# outline fixed at RTL freeze (doc/plan.rst, section 11): 1.6:1 at 50%
[[goal]]
figure = "die_width_um"
min    = 263.519
max    = 263.521

[[goal]]
figure = "die_height_um"
min    = 164.699
max    = 164.701

# targets of release 1.2 that the run measures (doc/clock.rst, section 1.5;
# doc/power.rst, section 6): the clk tree at SS, setup and hold margins,
# the port-register window of the plan, the clock-pin slew at TT and the
# grid's aim at the peak
[[goal]]
figure = "clock_latency_ns"
max    = 0.300

[[goal]]
figure = "clock_skew_ns"
max    = 0.090

[[goal]]
figure = "clock_power_mw"
max    = 6.4

[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "port_skew_ns"
max    = 0.030

[[goal]]
figure = "clock_slew_ps"
max    = 54

[[goal]]
figure = "ir_drop_pct"
max    = 1.8

# inputs and outputs that the specification leaves without function
# (doc/interface.rst, command word and APB register map)
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers hold at most 10 bits; the upper write-data bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]"]
reason = "bits 31:28 of the command word are reserved between the frame (27:0) and the tag (59:32)"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[29]"]
reason = "bit 29 is 0 in every register of the map: the ID value 0x52484501 has it at 0, and no other register has a field there"
