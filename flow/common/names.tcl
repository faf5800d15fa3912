# ============================================================================
# names.tcl  Net names for SPEF, shared by extraction and every session that
# reads its SPEF on the database
# ============================================================================

# OpenSTA reads a SPEF node NAME:N as pin N of instance NAME whenever such an
# instance exists, so a net named like an instance (as the clock feed chains
# are) loses its inner nodes. Such nets get a suffix, in the session only;
# extraction and every session that reads its SPEF on the database rename
# alike. Returns {net old_name} for each net renamed, for
# asap7_restore_net_names.
proc asap7_rename_instance_nets {block} {
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
      append new_name _
    }
    $net rename $new_name
    lappend renamed [list $net $name]
  }
  return $renamed
}

# The names that asap7_rename_instance_nets changed, back before a database
# is written
proc asap7_restore_net_names {renamed} {
  foreach entry $renamed {
    lassign $entry net name
    $net rename $name
  }
}
