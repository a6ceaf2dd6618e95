# ============================================================================
# vt_selftest.tcl : the twin check of flow/rvt.tcl on one pair of masters
# ============================================================================

# Reads the kit's technology and LVT LEFs and an RVT LEF (VT_RVT_LEF: the
# kit's, or a copy with one pin moved), and checks BUFx2_ASAP7_75t_L
# against its RVT twin with check_twins; the session fails if the check
# does.
source flow/rvt.tcl
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $::env(VT_RVT_LEF)
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set other  [twin $master R]
if {$other eq "NULL"} {
  error "no RVT twin of BUFx2_ASAP7_75t_L in $::env(VT_RVT_LEF)"
}
puts "vt-selftest: [llength [footprint $master]] shapes of [$master getName], [llength [footprint $other]] of [$other getName]"
check_twins $master $other
