# ============================================================================
# port_logic.tcl : the elaborated RTL as JSON, for scripts/port_logic.py
# ============================================================================

# Usage: yosys -c scripts/port_logic.tcl, with PORT_LOGIC_TOP, PORT_LOGIC_FILES
# (SystemVerilog files), PORT_LOGIC_LIBS (Liberty files read as black boxes:
# the kit's cells and macros that the RTL instantiates; may be empty) and
# PORT_LOGIC_JSON (output) in the environment.
#
# The design is elaborated and flattened, and registers with a load enable
# or a synchronous reset are merged into one cell (opt_dff), so that an
# input that meets a register's D or enable pin is seen as reaching that
# register and not a multiplexer before it. No technology mapping is done:
# the cells are Yosys's word-level cells, named as in the RTL.

yosys -import

foreach lib $::env(PORT_LOGIC_LIBS) {
  read_liberty -lib $lib
}
read_slang --top $::env(PORT_LOGIC_TOP) {*}$::env(PORT_LOGIC_FILES)
hierarchy -check -top $::env(PORT_LOGIC_TOP)
chformal -remove
yosys proc
flatten
opt -full
opt_dff
opt_clean -purge
write_json $::env(PORT_LOGIC_JSON)
