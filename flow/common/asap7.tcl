# ============================================================================
# asap7.tcl  Kit views, unused cells and wire parasitics
# ============================================================================

set asap7_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty of one corner (SS, TT or FF) for one flavour (LVT, RVT or SLVT)
proc asap7_liberty {corner vt} {
  global asap7_dir
  set folder $asap7_dir/lib/NLDM
  return [list \
    $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Technology, the cells of each flavour, kit macros and hardened blocks (LEF)
proc asap7_read_lefs {flavours macros {block_lefs {}}} {
  global asap7_dir
  read_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $flavours {
    set tag [string map {VT ""} $vt]
    read_lef $asap7_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $asap7_dir/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Liberty of each corner. Kit macros have a typical view only, which is read
# at every corner. block_libs holds {corner file ...} for hardened blocks.
# With more than one corner each becomes a scene of its own.
proc asap7_read_liberty {corners flavours macros {block_libs {}}} {
  global asap7_dir
  source $asap7_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $flavours {
      foreach file [asap7_liberty $corner $vt] {
        read_liberty {*}$scene $file
      }
    }
    foreach macro $macros {
      read_liberty {*}$scene $asap7_dir/lib/NLDM/$macro.lib
    }
    foreach {block_corner file} $block_libs {
      if {$block_corner eq $corner} {
        read_liberty {*}$scene $file
      }
    }
  }
}

# Cells that synthesis leaves out too: the thin x1p and xp cells crowd
# routing, scan flops and clock gates are placed on purpose only, and DFFHQx4
# has no scan twin.
proc asap7_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Estimated wire parasitics of the kit
proc asap7_wire_rc {} {
  global asap7_dir
  source $asap7_dir/setRC.tcl
}
