# Placement: global placement, design repair, detailed placement and timing
source flow/common.tcl

read_kit_libraries
read_db $out/pdn.odb
read_flow_constraints
source $kit/setRC.tcl

# Delay-line registers
# Each delay line's registers go into the channel half on its macro's pin side, each
# beside the macro pin that it reaches within three cells. A register between a pin and
# the butterflies is pulled equally both ways, and the placer had put the upper macros'
# registers above them, with 300 wires over each macro. They are held there while the
# rest is placed around them, and legalized afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]
set band 40.0

proc macro_pin_x {start macro} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set level [list $start]
  set seen [dict create $start 1]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $macro} {
            set box [$other getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          }
          if {![dict exists $seen $cell]} {
            dict set seen $cell 1
            lappend next $cell
          }
        }
      }
    }
    set level $next
  }
  return ""
}

set channel_registers {}
set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach macro [macros_of RM_IHPSG13_1P_64x64_*] {
  set prefix [string map {.u_line.u_macro .} [$macro getName]]
  set box [$macro getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {double([$box yMin]) / $dbu - $halo - $band}]
  } else {
    set y [expr {double([$box yMax]) / $dbu + $halo}]
  }
  set y [expr {$core_ly + ceil(($y - $core_ly) / 3.78) * 3.78}]

  set targets {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set x [macro_pin_x $inst $macro]
    if {$x eq ""} {
      set x [expr {($lx + $ux) / 2.0}]
    }
    lappend targets [list $x $inst]
  }

  # Four rows, every second one, filled in order of pin position without overlap
  set ends [lrepeat 4 $lx]
  foreach target [lsort -real -index 0 $targets] {
    lassign $target x inst
    set row 0
    for {set index 1} {$index < 4} {incr index} {
      if {[lindex $ends $index] < [lindex $ends $row]} {
        set row $index
      }
    }
    set x [expr {ceil(max($x, [lindex $ends $row]) / 0.48) * 0.48}]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    lset ends $row [expr {$x + $width}]
    place_inst -name [$inst getName] -location [list $x [expr {$y + $row * 2 * 3.78}]] -status FIRM
    lappend channel_registers $inst
  }
}
puts "place: [llength $channel_registers] delay-line registers held in the channels"

# Global placement
# The free area outside the macros is filled to about 30%, so a target density of 0.6
# keeps clusters loose enough for the tree and hold cells that follow.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach inst $channel_registers {
  $inst setPlacementStatus PLACED
}

# Scan chains
source flow/scan.tcl

# Port buffers
# Every switching port gets a buffer of its own beside its pin. buffer_ports skips
# test_mode because case analysis holds it, so that one is buffered by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer \
  -net_name test_mode_buffered

# Design repair
estimate_parasitics -placement
repair_design

# Detailed placement
# Legalizing moves cells by a few microns, so setup is repaired once more on the legal
# placement and the new buffers are legalized in turn.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply check
# Repair adds buffers, which are joined to the supplies before the grid is checked cell by cell.
global_connect
check_supplies

write_db $out/place.odb
write_def $out/place.def

# Timing at the slow corner
estimate_parasitics -placement
set report $out/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report

# Store read paths
# From each bank's clock through A_DOUT to the read register, the path that sets the period.
set banks [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *]
report_checks -path_delay max -through [get_pins -of_objects $banks -filter "direction == output"] \
  -group_path_count 8 -format full_clock_expanded -digits 3 >> $report

# Macro input hold
set macros [get_cells -filter "is_memory == 1 || ref_name =~ RM_IHPSG13_*" *]
report_checks -path_delay min -to [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count 8 -format full_clock_expanded -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

# Constraint coverage
# Scan inputs stay open until the chains are stitched after placement, so unconstrained
# SCD and SCE pins with no net are expected here. Any other point that check_setup
# reports fails the stage.
set awaiting 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach name {SCD SCE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr awaiting
    }
  }
}
tee -quiet -variable setup_report {check_setup -verbose}
set faults {}
foreach line [split $setup_report "\n"] {
  if {![regexp {^Warning: (.*)} $line -> warning]} continue
  if {[regexp {There are (\d+) unconstrained endpoints} $warning -> count] && $count == $awaiting} continue
  lappend faults $warning
}
puts "place: $awaiting scan inputs await stitching"

# Figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $out/place_summary.rpt w]
puts $summary [format "cells_um2 %.0f" $cell_area]
puts $summary [format "macros_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [worst_slack -min]]
close $summary
puts [exec cat $out/place_summary.rpt]

if {[llength $faults]} {
  puts "place: check_setup: [lindex $faults 0]"
  puts "place: [llength $faults] unconstrained, unclocked or looped points"
  exit 1
}
