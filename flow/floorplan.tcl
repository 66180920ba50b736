# Floorplan: scan flip-flops, outline, rows, tracks, macros and pins
source flow/common.tcl

read_kit_abstracts
read_kit_libraries
read_verilog $out/synth.v
link_design pulse_compressor
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flip-flops
# The kit's scan_replace fails once a power grid exists, so every flip-flop becomes
# its scan twin here. The chains are stitched after global placement.
scan_replace

# Tie cells
# Synthesis leaves one tie cell of each kind, which is split into one for each pin, so
# that no constant net crosses the block.
repair_tie_fanout [get_lib_pins sg13g2_tiehi/L_HI]
repair_tie_fanout [get_lib_pins sg13g2_tielo/L_LO]

# Areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Outline
# The outline was fixed at RTL freeze, with a core four times as wide as it is tall in
# which the standard cells and macros of that netlist filled 52.0%. Later netlists keep
# the outline, and the utilization that they reach in it is reported below.
set utilization 0.52
set core_width 4274.88
set core_height 1065.96

# The margin holds only the pins, since the block has no ring. It is a whole number of
# sites across and of rows up.
set margin_x 10.08
set margin_y 11.34
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

puts [format "floorplan: standard cells %d, %.0f um2" $cell_count $cell_area]
puts [format "floorplan: macros %.0f um2" $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.0f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# Tracks
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 up) instead of the layer
# pitches. TopMetal2 gets no tracks, so nothing of the block is routed on it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 tracks keep the layer's own pitch of 3.28 um (1.64 width and spacing). At the
# platform's 2.28 um, neighbouring tracks can't both carry a wire, yet the global router
# counted each of them, and it sent 87 to 106 nets over each upper delay line on
# TopMetal1 where the detailed router then ended in shorts against the straps. At 3.28 um
# it sends 27 to 36 there and takes the rest round the macro ends on Metal4.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Macros
set store_banks [macros_of RM_IHPSG13_1P_1024x64_*]
set forward_lines [macros_of RM_IHPSG13_1P_64x64_* *forward*]
set inverse_lines [macros_of RM_IHPSG13_1P_64x64_* *inverse*]
set chirp [macros_of RM_IHPSG13_1P_256x32_*]
if {[llength $store_banks] != 4 || [llength $forward_lines] != 2 || [llength $inverse_lines] != 2 || [llength $chirp] != 1} {
  puts "floorplan: expected 4 store banks, 2 + 2 delay lines and 1 chirp memory, found\
    [llength $store_banks], [llength $forward_lines] + [llength $inverse_lines], [llength $chirp]"
  exit 1
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

# Macros go exactly where asked. The banks' widths are no whole number of sites, so the
# placer's own snapping to tracks would move them off their gaps.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc on_sites {x} {
  return [expr {round($x / 0.48) * 0.48}]
}

set centre_x [expr {($core_lx + $core_ux) / 2.0}]

# Store banks
# Banks 0 to 3 run west to east along the north edge, flush with the core's top and
# pins facing south. The hub sits in the gap between banks 1 and 2, under the lane pins.
set hub_gap 700.0

# Each macro draws Metal1 0.06 um inside its outline, so two abutting banks break the
# kit's Metal1 spacing along their common edge (802 errors in the first sign-off run).
# Neighbouring banks stand 4.8 um apart, a gap that takes no rows inside the halos.
set bank_gap 4.8
set bank_width [width_of [lindex $store_banks 0]]
set bank_height [height_of [lindex $store_banks 0]]
if {4 * $bank_width + $hub_gap + 2 * $bank_gap > $core_width} {
  puts [format "floorplan: core %.0f um is too narrow for four banks and the hub" $core_width]
  exit 1
}
set bank_y [expr {$core_uy - $bank_height}]
set hub_lx [on_sites [expr {$centre_x - $hub_gap / 2.0}]]
set hub_ux [on_sites [expr {$centre_x + $hub_gap / 2.0}]]

place_at [lindex $store_banks 0] [expr {$hub_lx - 2 * $bank_width - $bank_gap}] $bank_y R0
place_at [lindex $store_banks 1] [expr {$hub_lx - $bank_width}] $bank_y R0
place_at [lindex $store_banks 2] $hub_ux $bank_y R0
place_at [lindex $store_banks 3] [expr {$hub_ux + $bank_width + $bank_gap}] $bank_y R0

# Chirp memory
# South centre, mirrored so that its pins face the spectrum multiplier above it.
set chirp_width [width_of $chirp]
place_at $chirp [on_sites [expr {$centre_x - $chirp_width / 2.0}]] $core_ly MX

# Delay lines
# Each engine's pair faces across a 100 um channel that holds only their macro-side
# registers: the lower macro mirrored with pins up, the upper one upright with pins down.
set line_gap 60.0
set channel 100.0
set line_width [width_of [lindex $forward_lines 0]]
set line_height [height_of [lindex $forward_lines 0]]
set upper_y [expr {$core_ly + $line_height + $channel}]
set forward_x [on_sites [expr {$centre_x - $chirp_width / 2.0 - $line_gap - $line_width}]]
set inverse_x [on_sites [expr {$centre_x + $chirp_width / 2.0 + $line_gap}]]
place_at [lindex $forward_lines 0] $forward_x $core_ly MX
place_at [lindex $forward_lines 1] $forward_x $upper_y R0
place_at [lindex $inverse_lines 0] $inverse_x $core_ly MX
place_at [lindex $inverse_lines 1] $inverse_x $upper_y R0

# Halos and rows
# Rows are cut 10 um around every macro, which keeps cells clear of the macro edges
# and leaves the read registers within reach of the DOUT pins.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbDoubleProperty_create $block macro_halo $halo

# The channels between facing delay lines stay open. The global placer keeps every cell
# out of a placement blockage, even one with a density limit, and a half-blocked channel
# came out empty, with the upper macros' registers and tie cells above them and 300
# wires crossing each upper macro to its pins. Open, the channel takes the tie cells,
# and placement holds the delay lines' registers there.

# Pins
source constraints/pin_order.tcl

# Ports of one pin order entry: a port, a bus lowest bit first, or a range of bits
proc ports_of {entry} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> name high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[$block findBTerm $entry] ne "NULL"} {
    return [list $entry]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> name bit] && $name eq $entry} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    puts "floorplan: pin order names $entry, which is no port"
    exit 1
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread one edge's pins evenly from low to high, alternating between its two layers
proc place_edge {side low high} {
  global pin_order pin_layers
  set pins {}
  foreach entry $pin_order($side) {
    lappend pins {*}[ports_of $entry]
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {$side eq "west" ? 0.42 : 0.48}]
  set step [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set along [expr {round(($low + ($index + 0.5) * $step) / $grid) * $grid}]
    set layer [lindex $pin_layers($side) [expr {$index % 2}]]
    switch $side {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    set size [expr {$side eq "west" ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  return [llength $pins]
}

set placed 0
incr placed [place_edge north [expr {$hub_lx + 20.0}] [expr {$hub_ux - 20.0}]]
incr placed [place_edge south [expr {$core_lx + 20.0}] [expr {$core_lx + 320.0}]]
incr placed [place_edge west [expr {$core_ly + 20.0}] [expr {$core_uy - 20.0}]]
if {$placed != [llength [$block getBTerms]]} {
  puts "floorplan: pin order places $placed of [llength [$block getBTerms]] ports"
  exit 1
}

write_db $out/floorplan.odb
