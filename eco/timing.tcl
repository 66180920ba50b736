# Setup repair of the routed functional ECO on its extracted parasitics
# Start cells keep their places and masters, so a failing path is mended by buffers. Each
# slow driver on it gets a buffer beside it, which takes over all of the driver's loads.
source flow/common.tcl
source eco/common.tcl

read_corner_libraries
read_db $out/eco_routed.odb
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef -corner slow $out/eco_routed_slow.spef
read_spef -corner fast $out/eco_routed_fast.spef
report_timing_line "routed"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before [cell_places]
set start_pins [net_pins]

# Slow drivers on failing paths
# The functional ECO times its new nets on placement estimates, which read about 0.4 ns
# better than the routed wires on the status word's cones, and the router lengthens
# some start nets beside new cells. Every path within 0.1 ns of failing is walked back
# from its endpoint to its launching register, and each output on it whose edge at the
# slow corner is slower than 0.5 ns is taken. A new net has no wire here, so the margin
# covers the buffers' own wires.
set margin 0.1
set slow_edge 0.5
set drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} break
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[get_property $pin slew_max] > $slow_edge && [llength [$net getBTerms]] == 0} {
      dict set drivers $name $iterm
    }
    if {[$iterm getInst] ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} break
  }
}
puts "eco: [dict size $drivers] slow drivers on paths within $margin ns of failing"

if {[dict size $drivers]} {
  source flow/routing_layers.tcl
  remove_fillers
  global_route -start_incremental

  # A buffer beside each driver
  set count 0
  dict for {name iterm} $drivers {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_timing_buffer_$count]
    set branch [odb::dbNet_create $block eco_timing_net_$count]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: $name drives [$branch getName] through [$buffer getName]"
    incr count
  }

  # Only the new buffers move in legalization
  set locked [lock_start_cells $before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set route_name timing
  source eco/route.tcl
}

write_db $out/eco.odb
write_def $out/eco.def
