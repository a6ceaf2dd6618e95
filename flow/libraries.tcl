# ============================================================================
# libraries.tcl : kit views and settings shared by every stage
# ============================================================================

set top          $::env(TOP)
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# Cells the flow never places
# The x1p and xp cells are the platform's own exclusions; SDF and ICG cells
# enter only by scan replacement and through the RTL's clock gates.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# Signal layers: M1 is inside the cells, M8 and M9 carry supply only
set min_signal_layer M2
set max_signal_layer M7

# Slow corner, LVT and SLVT, and the macros' typical-only views
proc read_timing_views {} {
  suppress_message STA 1212
  foreach lib [concat $::env(LIB_LVT) $::env(LIB_SLVT) $::env(LIB_MACROS)] {
    read_liberty $lib
  }
}

# Wire estimates of the platform, per layer
# M8 and M9 get the extraction rules' resistance, which the platform leaves
# out, so that the grid analysis can run.
proc set_wire_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_physical_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

proc load_design {odb_file} {
  read_db $odb_file
  read_timing_views
  set_wire_estimates
}
