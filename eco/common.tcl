# Procedures shared by the ECO stages
proc report_timing_line {label} {
  puts [format "eco: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# Names of every cell with its master and place, and the pins of every net
proc cell_places {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $found
}
proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $found
}

# Start cells locked in place, so that legalization moves only new cells
proc lock_start_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
