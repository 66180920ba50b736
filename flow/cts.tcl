# Clock trees: clk_core trunk and taps, leaf trees, macro clock offset, repair at both corners
source flow/common.tcl

# Corners
# Repair sees setup and hold at the slow corner and hold at the fast one. The macros'
# fast views are characterized at -55 C, the cells' at -40 C.
read_corner_libraries
read_db $out/place.odb
read_constraints constraints/func.sdc
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set axis_y [expr {double([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Clock gates beside their registers
# The placer pulls a clock gate toward its enable logic, which can lie far from the
# registers that it clocks. One write-packer gate sat 1.5 mm from them and delayed their
# clock by 1.4 ns. Each gate moves to the mean position of its registers before the
# tree is built, and the enable wire takes the distance instead.
# A gate whose registers lie in groups more than 200 um apart is first cloned, one gate
# for each group. The write packer's chain gate clocks registers beside the store hub
# and at the east end, 800 um apart, and from a gate between them its tree arrived
# 0.55 ns after the mean of clk_core.
proc register_groups {points} {
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $points]
    set widest 0.0
    set cut 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    if {$widest > 200.0} {
      return [concat [register_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
        [register_groups [lrange $sorted $cut end]]]
    }
  }
  return [list $points]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set cloned 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  if {![llength $points]} continue
  set index 0
  foreach group [register_groups $points] {
    set gate $inst
    if {$index} {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_clone_$index]
      set net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr cloned
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    place_inst -name [$gate getName] -status PLACED \
      -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    incr index
  }
}
puts "cts: $cloned clock gates cloned for distant register groups"

# Clock cells
# A clock cell at a point, driven by one net and driving a new net of the given name.
# The cell takes the name with _buffer added, since a netlist cannot give a net and a
# cell the same name.
set clock_buffers {}

proc clock_cell {cell name input_net x y} {
  global block clock_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input_net]
  [$inst findITerm X] connect $net
  place_inst -name ${name}_buffer -location [list $x $y] -status PLACED
  lappend clock_buffers $name
  return $name
}

# Evenly spaced buffers from x0 to x1 on the strip's axis, each driving the next
proc buffer_chain {name input_net x0 x1} {
  global axis_y
  set pitch 500.0
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $pitch)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [clock_cell sg13g2_buf_8 ${name}_$index $net $x $axis_y]
  }
  return $net
}

# Sinks of clk_core
# Registers, clock gates and macro clock pins, taken before the trunk joins the net
set clock_sinks {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend clock_sinks $iterm
  }
}

# Trunk
# From the west pin along the strip's axis to its centre
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set entry [clock_cell sg13g2_buf_8 clk_core_entry clk_core [expr {$core_lx + 2.0}] $pin_y]
set centre_x [expr {$core_lx + $core_width / 2.0}]
set centre_net [buffer_chain clk_core_trunk $entry [expr {$core_lx + 2.0}] $centre_x]

# Tree
# Three levels of equal halves end at the centres of the strip's eighths. Both branches
# of a split have the same length and buffers, so the eight ends arrive together.
set nodes [list [list $centre_x $centre_net]]
set span [expr {$core_width / 4.0}]
foreach level {1 2 3} {
  set next {}
  foreach node $nodes {
    lassign $node x net
    foreach sign {-1 1} {
      set end_x [expr {$x + $sign * $span}]
      lappend next [list $end_x [buffer_chain clk_core_l${level}_[llength $next] $net $x $end_x]]
    }
  }
  set nodes $next
  set span [expr {$span / 2.0}]
}
set trunk_nets $clock_buffers

# Taps
# Each eighth gets a tap, which drives the leaf trees of its registers. An eighth with
# macros or clock gates also gets an early root beside the tap for them, so that they
# see the clock about a leaf tree ahead of the registers.
set eighth [expr {$core_width / 8.0}]
set nodes [lsort -real -index 0 $nodes]
set tap_nets {}
foreach node $nodes {
  lassign $node x net
  lappend tap_nets [clock_cell sg13g2_buf_8 clk_core_tap_[llength $tap_nets] $net $x $axis_y]
}

set early_nets {}
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {min(7, max(0, int(($x - $core_lx) / $eighth)))}]
  set root [lindex $tap_nets $index]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set root clk_core_early_$index
    if {[$block findNet $root] eq "NULL"} {
      lassign [lindex $nodes $index] node_x node_net
      lappend early_nets [clock_cell sg13g2_buf_8 $root $node_net $node_x [expr {$axis_y + 15.0}]]
    }
  }
  $iterm disconnect
  $iterm connect [$block findNet $root]
}

# The trunk's buffers are legalized once and then held, so that the leaf trees and
# repair build around them
detailed_placement
foreach name $clock_buffers {
  [$block findInst ${name}_buffer] setPlacementStatus FIRM
}

# Trunk wires
# Double width and spacing on the signal layers, against delay and coupling
create_ndr -name clock_trunk -width {Metal2:Metal5 0.4} -spacing {Metal2:Metal5 0.42}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Leaf trees
# The tree builder works below the taps, the early roots, every clock gate and clk_acq,
# and leaves the trunk as it is. The kit's fanout limit of 8 binds the clock too.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
# The net names go over as one string, since Tcl would brace those with brackets.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $early_nets $gated_nets clk_acq]] \
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -repair_clock_nets
detailed_placement

# Propagated clocks
# The constraints are read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Latest rising arrival at the slow corner, in ns
proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "slow"} {
      set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Register clock pins below a clock net, through the tree's buffers and inverters
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] getFirstOutput]
    if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      lappend found $iterm
    } elseif {[$output getNet] ne "NULL"} {
      lappend found {*}[registers_below [$output getNet]]
    }
  }
  return $found
}

# Clock padding
# Delay cells and buffers go in front of a clock pin to hold it back by a given time.
# The delays are those of each cell into one clock pin at the slow corner.
set padding_cells {sg13g2_dlygate4sd3_1 0.69 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.074}
set padding_count 0

proc pad_clock {iterm delay} {
  global block padding_cells padding_count
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {cell cell_delay} $padding_cells {
    while {$delay > 0.75 * $cell_delay} {
      set input [[$iterm getNet] getName]
      set name clk_core_pad_[incr padding_count]
      $iterm disconnect
      clock_cell $cell $name $input $x $y
      $iterm connect [$block findNet $name]
      set delay [expr {$delay - $cell_delay}]
    }
  }
}

proc report_timing_line {label} {
  puts [format "cts: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

report_timing_line "tree built"

# Register groups
# Every tap and every clock gate of clk_core roots a group of registers, and the groups
# differ in depth with their size and spread. Each group is held back to the mean
# arrival of the latest group, so that only the spread inside each group remains. With
# the groups held back only to near the mean of all registers, the late ones stayed up
# to 0.55 ns behind it, and clk_core spread 0.98 ns at the slow corner.
set groups {}
foreach net $tap_nets {
  lappend groups [list [[$block findInst ${net}_buffer] findITerm A] [registers_below [$block findNet $net]]]
}
foreach iterm $clock_sinks {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend groups [list $iterm [registers_below [[$gate findITerm GCLK] getNet]]]
  }
}
set groups [lmap group $groups {
  lassign $group pin members
  if {![llength $members]} continue
  list $pin $members [mean_arrival $members]
}]

set group_means [lmap group $groups {lindex $group 2}]
set register_arrival [tcl::mathfunc::max {*}$group_means]
puts [format "cts: group means from %.3f to %.3f ns (slow) before padding" \
  [tcl::mathfunc::min {*}$group_means] $register_arrival]
set registers {}
foreach group $groups {
  lassign $group pin members mean
  pad_clock $pin [expr {$register_arrival - $mean}]
  lappend registers {*}$members
}
puts [format "cts: %d register groups held back to %.3f ns (slow), %d padding cells" \
  [llength $groups] $register_arrival $padding_count]

# Macro clocks
# Every macro's clock is held back to 0.5 ns ahead of the mean arrival of the registers
# within 60 um of its outline, for its read path and the hold of its inputs. The
# padding goes in two rounds, the second on measured delays, because a padding cell's
# delay depends on its wire.
set reach [expr {round(60.0 * $dbu)}]
set macro_pins {}
foreach iterm $clock_sinks {
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set near {}
  foreach register $registers {
    lassign [[$register getInst] getLocation] x y
    if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach &&
        $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      lappend near $register
    }
  }
  lappend macro_pins [list $iterm $near]
}

foreach round {first second} share {0.8 1.0} {
  estimate_parasitics -placement
  report_timing_line "macro clocks, $round round"
  foreach entry $macro_pins {
    lassign $entry iterm near
    set target [expr {[llength $near] ? [mean_arrival $near] - 0.5 : $register_arrival - 0.5}]
    set early [expr {$target - [arrival $iterm]}]
    puts [format "cts: %s clock %.3f ns ahead of its %d registers" \
      [[$iterm getInst] getName] [expr {$early + 0.5}] [llength $near]]
    pad_clock $iterm [expr {$share * $early}]
  }
}
puts "cts: $padding_count padding cells"

detailed_placement
estimate_parasitics -placement
report_timing_line "before repair"

# Repair
# Setup at the slow corner first, then hold at both corners with a margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Supply check
global_connect
check_supplies

write_db $out/cts.odb
estimate_parasitics -placement
report_timing_line "after repair"
