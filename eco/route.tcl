# Incremental route of an ECO stage
# The stage has listed every cell it started from in before and the pins of every net in
# start_pins. Files of this route are named after route_name.

# Nets to route again
# Every net that gained or lost a pin loses its wires, and the incremental global route
# and the detailed router route it afresh.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# Clock nets beside new cells
# The detailed router moves the wires of neighbouring nets, the clock trunk's too, and a
# first run left a trunk net open at a buffer's input beside new cells (DRT-0206, a pin
# not visited). So every clock net with a pin within 10 um of a new cell is routed again
# as well.
set bin [expr {20 * $dbu}]
set reach [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      set near_new($x,$y) 1
    }
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet_|clk_core|clk_acq)} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[info exists near_new([expr {$x / $bin}],[expr {$y / $bin}])]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      incr clock_nets
      break
    }
  }
}
puts "eco: $clock_nets clock nets beside new cells routed again"

puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out/${route_name}_congestion.rpt
# Timing on the global route's estimates, for the record only
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "eco: no timing at global route: $message"
} else {
  report_timing_line "globally routed"
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
}

# Detailed route, antennas and fill
set route_arguments [list -output_drc $out/${route_name}_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 20]} break
  detailed_route {*}$route_arguments
}
check_antennas -report_file $out/${route_name}_antennas.rpt
set markers 0
if {[file exists $out/${route_name}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/${route_name}_drc.rpt]]
}
puts "eco: $markers detailed-router markers"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

