# Functional ECO of release 1.1 on release 1.0's routed database
# eco/cone_patch.py has compared the two syntheses and listed the cones to copy: the new
# gates, the new registers and the register inputs that move to new logic. Here they are
# built into the start database, the logic that no longer drives anything is taken out,
# and only new cells are placed, repaired and routed. Start cells keep their places.
source flow/common.tcl
source eco/common.tcl

read_corner_libraries
read_db $::env(ECO_START)
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Start state
set before [cell_places]
set start_pins [net_pins]

source flow/routing_layers.tcl
remove_fillers
global_route -start_incremental

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "eco: no instance $name in the start database"
    exit 1
  }
  return $inst
}

# Net of a reference from the patch: a new net, a pin of a start cell, a port or a constant
set ties [dict create]
proc reference_net {kind args} {
  global block db ties
  switch $kind {
    net {
      return [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_instance $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _ \\ {}} $name]_$pin"]
      }
      return [$iterm getNet]
    }
    port {
      # An input's port buffer is passed, so that new loads hang on the buffered net
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        puts "eco: no port [lindex $args 0]"
        exit 1
      }
      set net [$bterm getNet]
      set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    const {
      set value [lindex $args 0]
      if {![dict exists $ties $value]} {
        set master [dict get {0 sg13g2_tielo 1 sg13g2_tiehi} $value]
        set pin [dict get {0 L_LO 1 L_HI} $value]
        set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$value]
        set net [odb::dbNet_create $block eco_constant_$value]
        [$tie findITerm $pin] connect $net
        dict set ties $value $net
      }
      return [dict get $ties $value]
    }
  }
}

# New nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections anchors
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set anchors_of($name) $anchors
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [reference_net {*}[lrange $connection 1 end]]
  }
  lappend new_cells $inst
}

# New registers
# Each is the scan twin of its synthesized cell. Its clock, reset, scan enable and place
# in a chain come after placement, from a start register nearby.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master sibling_name connections
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
  if {$scan_master eq "NULL"} {
    puts "eco: no scan twin of $master"
    exit 1
  }
  # Brackets in the name are escaped, as read_verilog stores the start registers' names,
  # or the extracted parasitics name an instance that timing can't find
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [reference_net {*}[lrange $connection 1 end]]
  }
  set sibling_of([$inst getName]) [find_instance $sibling_name]
  lappend new_registers $inst
}

# Register inputs moved to the new logic
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry name pin kind
  set iterm [[find_instance $name] findITerm $pin]
  set net [reference_net $kind {*}[lrange $entry 3 end]]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
puts "eco: [llength $new_cells] gates and [llength $new_registers] registers added, [llength $eco_endpoints] register inputs moved"

# Dead logic
# A start cell whose outputs reach no load any more is removed, and so in turn are the
# cells that only fed it. Antenna diodes count as no load and go with their net.
proc is_diode {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr count
    }
  }
  return $count
}
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loads_of $net]} continue
  set victims {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $iterm]} {
      lappend victims $inst
      continue
    }
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    set busy 0
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal] && [$other getNet] ne "NULL" &&
          [$other getNet] ne $net && [loads_of [$other getNet]]} {
        set busy 1
      }
    }
    if {!$busy} {
      lappend victims $inst
    }
  }
  foreach inst [lsort -unique $victims] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] start cells removed, their outputs no longer used"
set removed_file [open $out/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# Placement of the new cells
# Each new gate starts at the mean position of the registers whose new cones hold it.
# A new register then goes to the mean of the gates that it feeds, so that a setting
# that fans out into far logic starts there and not at its source, or else beside its
# sibling. The gates that feed only new registers go to the mean of their placed
# neighbours last. The legalizer then finds them free sites nearby while every start
# cell is locked in place.
proc place_at_mean {inst others} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other $others {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  return $count
}
proc neighbours {inst {direction any}} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "loads" && ![$iterm isOutputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {$direction ne "loads" || [$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set unanchored {}
foreach inst $new_cells {
  if {![place_at_mean $inst [lmap anchor $anchors_of([$inst getName]) {find_instance $anchor}]]} {
    lappend unanchored $inst
  }
}
foreach inst $new_registers {
  set loads [lsearch -all -inline -not -exact [lmap other [neighbours $inst loads] {
    expr {[lsearch -exact $unanchored $other] < 0 && [lsearch -exact $new_cells $other] >= 0 ? $other : ""}}] ""]
  if {![place_at_mean $inst $loads]} {
    place_at_mean $inst [list $sibling_of([$inst getName])]
  }
}
foreach inst $unanchored {
  if {![place_at_mean $inst [neighbours $inst]]} {
    puts "eco: [$inst getName] has no placed neighbour"
    exit 1
  }
}

# The gates of one stage's adders all start at nearly the same mean, and the legalizer
# then scattered them in no order, so that each link of a carry chain crossed tens of
# microns. A few rounds of moving each new gate to the mean of the cells that share its
# nets, each net weighted by its size, lay every chain out between its registers first.
proc refine_positions {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set others [lsearch -all -inline -not -exact [lmap other [[$iterm getNet] getITerms] {
          expr {[[$other getInst] getPlacementStatus] eq "NONE" ? "" : [$other getInst]}}] ""]
        set others [lsearch -all -inline -not -exact $others $inst]
        if {![llength $others]} continue
        set share [expr {1.0 / [llength $others]}]
        foreach other $others {
          lassign [$other getLocation] x y
          set sum_x [expr {$sum_x + $share * $x}]
          set sum_y [expr {$sum_y + $share * $y}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        $inst setLocation [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
      }
    }
  }
}
refine_positions $new_cells 12

# Start nets with new loads
# Repair holds every start net, so a start net that the new cones load past the fanout
# limit of 8, or far from its driver, gets a buffer of its own for the new loads, placed
# among them. Repair can then buffer that net further. Where the start loads alone
# already fill the limit, the buffer also takes the start loads farthest from the
# driver, so that the start net keeps 8 loads with the buffer.
set reach [expr {100 * $dbu}]
set split 0
foreach net [$block getNets] {
  if {![dict exists $start_pins [$net getName]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set old_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![is_diode $iterm]} {
      if {[dict exists $before [[$iterm getInst] getName]]} {
        lappend old_loads $iterm
      } else {
        lappend new_loads $iterm
      }
    }
  }
  if {$driver eq "" || ![llength $new_loads]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set far 1
    }
  }
  if {[llength $old_loads] + [llength $new_loads] + [llength [$net getBTerms]] <= 8 && !$far} continue
  set moved $new_loads
  set excess [expr {[llength $old_loads] + [llength [$net getBTerms]] - 7}]
  if {$excess > 0} {
    set by_distance [lsort -integer -decreasing -index 0 [lmap iterm $old_loads {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm}]]
    foreach entry [lrange $by_distance 0 [expr {$excess - 1}]] {
      lappend moved [lindex $entry 1]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_split_$split]
  set output [odb::dbNet_create $block eco_split_net_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  place_at_mean $buffer [lmap iterm $moved {$iterm getInst}]
  lappend new_cells $buffer
  incr split
}
puts "eco: $split start nets give their new loads a buffer"
# Clock, reset, scan enable and chain of each new register
# Each of the three nets is taken from the nearest pin of the same name whose net comes
# from the same source as the sibling's through buffers only, a clock gate's clock input
# counting for the clock, and has fewer than 8 loads. So the new register hangs on a
# nearby leaf of each tree without breaking the fanout limit. In its chain it follows
# the nearest start register of the same clock.
proc source_of {net {through_gates 0}} {
  global sources
  set key "[$net getName] $through_gates"
  if {[info exists sources($key)]} {
    return $sources($key)
  }
  set found [$net getName]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set found "[$driver getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [source_of [[$driver findITerm A] getNet] $through_gates]
    } elseif {$through_gates && [regexp {^sg13g2_s?lgcp_} $master]} {
      set found [source_of [[$driver findITerm CLK] getNet] $through_gates]
    }
  }
  set sources($key) $found
  return $found
}
proc nearest_pin {inst pin source {through_gates 0}} {
  global start_pins_of
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach iterm $start_pins_of($pin) {
    lassign [[$iterm getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance && [loads_of [$iterm getNet]] < 8 &&
        [source_of [$iterm getNet] $through_gates] eq $source} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "eco: no $pin pin from $source near [$inst getName]"
    exit 1
  }
  return [list $best [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
foreach pin {CLK RESET_B SCE SCD} {
  set start_pins_of($pin) {}
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  foreach pin {CLK RESET_B SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend start_pins_of($pin) $iterm
    }
  }
}
foreach inst $new_registers {
  set sibling $sibling_of([$inst getName])
  foreach pin {CLK RESET_B SCE} {
    lassign [nearest_pin $inst $pin [source_of [[$sibling findITerm $pin] getNet]]] iterm distance
    [$inst findITerm $pin] connect [$iterm getNet]
    puts [format "eco: %s %s from %s, %.0f um away" [$inst getName] $pin [[$iterm getInst] getName] $distance]
  }
  set clock [source_of [[$sibling findITerm CLK] getNet] 1]
  lassign [$inst getLocation] x y
  set host ""
  set distance Inf
  foreach iterm $start_pins_of(SCD) {
    set other [$iterm getInst]
    lassign [$other getLocation] other_x other_y
    set here [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$here < $distance && [source_of [[$other findITerm CLK] getNet] 1] eq $clock} {
      set host $other
      set distance $here
    }
  }
  set distance [expr {double($distance) / $dbu}]
  set host_output [[$host findITerm Q] getNet]
  foreach iterm [$host_output getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
      $iterm disconnect
      $iterm connect [[$inst findITerm Q] getNet]
    }
  }
  [$inst findITerm SCD] connect $host_output
  puts [format "eco: %s follows %s in its chain, %.0f um away" [$inst getName] [$host getName] $distance]
}

set locked [lock_start_cells $before]
detailed_placement

# Repair
# Start nets and every start cell but the registers are held, so repair can only size
# new cells and buffer new nets. The registers stay free because a held cell's input
# can't take a buffer in front of it, and a register drives no new net. Slew,
# capacitance and fanout come first, then setup with a margin for the routed wires, then
# hold at both corners.
# Every net is timed on placement estimates. An earlier run read the start database's
# extracted parasitics over them, which left every new net without a wire, so repair saw
# nothing to mend and new gates drove 1,500 um of routed wire unbuffered.
estimate_parasitics -placement
report_timing_line "placed, before repair"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst findITerm D] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# The new cones of the status word span 1,500 um from the link reset register, and
# repair without a wire-length bound left their gates driving up to 150 fF each. New
# nets longer than 250 um get buffers along them.
repair_design -max_wire_length 250
report_timing_line "design repaired"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

# Setup repair only sizes new cells. On placement estimates some start paths fall within
# the margin, and its buffer move then disconnected a load of a held start net
# (ODB-0372), as a pin swap would, so buffering is left to repair_design. The start
# registers are held for this step too, so that none is resized.
set start_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend start_registers $inst
  }
}
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -sequence "sizeup"
foreach inst $start_registers {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.03
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_timing_line "placed"

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $removed] removed"
set route_name functional
source eco/route.tcl

write_db $out/eco_routed.odb
