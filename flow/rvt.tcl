# ============================================================================
# rvt.tcl : RVT views, for the stages from the threshold-voltage swaps on
# ============================================================================

# The flow places LVT and SLVT cells only (doc/plan.rst section 9). The
# swap stage (flow/vt.tcl) turns cells on hold paths into their RVT
# twins, which have the same layout apart from the implant layers; so the
# stages from that one on read the RVT views as well. Stages before it do
# not read them, and so cannot pick RVT cells.

# The RVT LEF, once: the swap stage adds its library to the database, and
# later stages find it there.
proc read_rvt_lef {} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ne "NULL"} {
    return
  }
  read_lef -library $::env(LEF_RVT)
}

# The RVT Liberty of the buffers and inverters and of the AO and OA
# families, the only RVT cells that the swaps use (LIB_RVT and LIB_RVT_FF
# in flow/backend.mk), of one corner (slow or fast), or of both into their
# corners (corner "both", after read_corner_views).
proc read_rvt_liberty {corner} {
  suppress_message STA 1212
  switch -- $corner {
    slow { foreach lib $::env(LIB_RVT)    { read_liberty $lib } }
    fast { foreach lib $::env(LIB_RVT_FF) { read_liberty $lib } }
    both {
      foreach lib $::env(LIB_RVT)    { read_liberty -corner slow $lib }
      foreach lib $::env(LIB_RVT_FF) { read_liberty -corner fast $lib }
    }
    default { error "read_rvt_liberty: corner $corner is not slow, fast or both" }
  }
}

# ============================================================================
# Twins
# ============================================================================

# The twin of a master in another flavour (L, SL or R), or NULL
proc twin {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem own]} {
    return NULL
  }
  if {$own eq $flavour} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$flavour]
}

# Size, every pin shape and every obstruction on a routing or cut layer,
# as text; the implant layers (LVTN, RVTN and the like), which are what
# differs between twins, are obstructions on other layers.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Each pair of twins used is checked once; a pair whose pins or size
# differ stops the stage, since the wires would no longer fit
# (make vt-selftest shows it on a pair that differs).
set ::checked_twins [dict create]
proc check_twins {master other} {
  set key "[$master getName] [$other getName]"
  if {[dict exists $::checked_twins $key]} return
  if {[footprint $master] ne [footprint $other]} {
    error "vt: $key differ in size or pin shapes"
  }
  puts "vt: twins $key: same size and pin shapes"
  dict set ::checked_twins $key 1
}
