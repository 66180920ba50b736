# Routing: global route, hold repair, antennas, detailed route and fill
source flow/common.tcl

read_corner_libraries
read_db $out/cts.odb
source $kit/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc

proc report_timing_line {label} {
  puts [format "route: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# Layers
source flow/routing_layers.tcl

# Metal4 over the macros
# A macro's Metal4 holds its upright supply pins and obstructions, and the gaps between
# them are narrower than the router can use cleanly. Left open, the wires that cross the
# upper delay lines ended in about 1,300 shorts and spacing markers there that no pass
# cleared. Blocked, those wires cross on TopMetal1 or go round.
set block [ord::get_db_block]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Global route
# The router stops with an error on any overflow.
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_line "global route"

# Repair on global-route parasitics
# Single-strength gates (o21ai_1, xor2_1) drive wires across the delay-line macros. On
# global-route parasitics their edges stayed under the slew limit, so they were left
# alone, yet extraction put them at up to 3.3 ns against 2.507 ns, with setup misses of
# up to 0.74 ns through them, and an ECO on the routed database could not buffer them
# without leaving the router with markers over the macros. Slew and capacitance are
# therefore repaired here with margins of 50% and 20% (187 buffers in 168 nets took
# setup from -3.386 to -0.909 ns at slow), then setup with 0.3 ns of margin, then hold
# at both corners, and the new and moved cells are routed again.
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 20
report_timing_line "global route, slew repaired"
repair_timing -setup -setup_margin 0.3 -repair_tns 100
report_timing_line "global route, setup repaired"
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_line "global route repaired"

write_guides $out/route.guide
write_db $out/global_route.odb

# Antennas
# Each round reroutes the repaired nets. A fifth round stopped the global router with
# GRT-0183 here, so three rounds are run. Diodes go in with a 30% ratio margin, because
# each net that the detailed wires still break costs a second pass of the detailed router
# (30 nets took it from 25 markers back to 868 and another 64 iterations).
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement -verbose
global_connect

# Detailed route
# The layers come from set_routing_layers above. A marker report every fourth pass
# shows which rules the router keeps missing while it works.
set route_arguments [list -output_drc $out/route_drc.rpt -drc_report_iter_step 4 \
  -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments

# Antennas that the detailed wires break get diodes and a second pass of the router.
if {[repair_antennas sg13g2_antennanp]} {
  detailed_route {*}$route_arguments
}
check_antennas -report_file $out/antennas.rpt

# Router markers
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/route_drc.rpt]]
}
puts "route: $markers detailed-router markers"
write_db $out/route.odb

# Fill
# Plain fill only. The kit's decap cells break Metal1 spacing beside the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $out/final.odb
write_def $out/final.def

# Timing on extracted parasitics
# Extraction drops the router's patches from the database, so it comes after the writes.
# The kit's rules are nominal and serve both corners here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_timing_line "routed"
