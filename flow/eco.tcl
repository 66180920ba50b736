# Timing ECO on the routed database: repair on extracted parasitics, then an incremental route
source flow/common.tcl

read_corner_libraries
read_db $::env(ECO_INPUT)
source $kit/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set block [ord::get_db_block]

proc report_timing_line {label} {
  puts [format "eco: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# A buffer of MASTER at X Y, fed from NET, takes over LOADS (iterms and bterms) on a new
# net NAME of signal type TYPE
proc insert_driver {net master name loads x y {type SIGNAL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType $type
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Extracted parasitics of the input database, one file for each corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $out/${parasitics}_slow.spef
read_spef -corner fast $out/${parasitics}_fast.spef
report_timing_line "input $parasitics"

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source flow/routing_layers.tcl

# Fill comes out so that new and resized cells find room beside their old places
remove_fillers
global_route -start_incremental

# Clock fanout
# The tree builder left two gated roots driving 16 buffers, against the kit's fanout
# limit of 8, which binds clock nets too. Their loads are split by position into groups
# of eight, each behind a buffer of its own at the group's centre.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_driver $net sg13g2_buf_8 [$net getName]_split_$group [lmap member $members {lindex $member 2}] \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] CLOCK
    incr splits
  }
}
puts "eco: $splits clock buffers added for fanout"

# Clock slew
# Sign-off holds clock pins to 150 ps at the typical corner, about 190 ps at the slow
# one. A leaf buffer that the tree left above a delay-line macro drives its registers in
# the channel across the macro at 200 ps. Every clock buffer whose sinks see more than
# 160 ps at the slow corner becomes the strongest buffer of the kit.
set upsized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.16} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr upsized
  }
}
puts "eco: $upsized clock buffers upsized for slew"

# Clock sinks far from their leaf buffer
# A register that the tree left far from its leaf buffer still sees too slow a clock
# edge when that buffer is the strongest one. A buffer halfway along the wire drives it
# alone.
set repeated 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.17} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  lassign [$driver_inst getLocation] x0 y0
  lassign [[$sink getInst] getLocation] x1 y1
  insert_driver $net sg13g2_buf_8 [$net getName]_repeat_$repeated [list $sink] \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] CLOCK
  incr repeated
}
puts "eco: $repeated clock buffers added halfway to far sinks"

# Macro outputs over their capacitance limit
# The placer can leave a read register far from its macro pin. The chirp memory's
# A_DOUT[11] drove 240 um of wire to its register, 70 fF at the slow corner against the
# pin's 64, and repair_design below left it, since it judges the wire on its own
# estimate. Each macro output over its limit on the extracted parasitics gets a buffer
# at its pin, which drives the old loads.
with_output_to_variable capacitance_report {report_check_types -max_capacitance -violators}
set buffered 0
foreach line [split $capacitance_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin_name [lindex $line 0]
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set source [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
  set net [$source getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $source]
  set box [$source getBBox]
  insert_driver $net sg13g2_buf_4 macro_output_$buffered $loads \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr buffered
}
puts "eco: $buffered macro outputs buffered for capacitance"

# Reset pin hold in the shift mode
# Sign-off's shift mode times rst_core_n as a clk_core input with no outside delay, and
# the reset synchronizer's first stage, on a late tap, missed hold from it by 17 ps at
# the fast corner. The functional constraints check no hold from the pin, so no repair
# here sees that path. A delay cell in front of the stage's D pin adds about 0.1 ns.
set stages {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.u_sync.stage1*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend stages $inst
  }
}
if {[llength $stages] != 1} {
  puts "eco: expected one first stage of the core reset synchronizer, found [llength $stages]"
  exit 1
}
set stage [lindex $stages 0]
set data [$stage findITerm D]
lassign [$stage getLocation] x y
insert_driver [$data getNet] sg13g2_dlygate4sd1_1 reset_pin_hold [list $data] $x $y
puts "eco: delay cell in front of [$stage getName]/D"

# Repair
# Slew, capacitance and fanout first, then setup, then hold at both corners. A new or
# rerouted net has no extracted parasitics here, and a first ECO lost 0.4 ns on the
# delay lines' crossing wires when they were routed again, so setup is repaired with
# 0.2 ns of margin.
repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Non-default rules
# The detailed router left six clock trunk nets open, with no marker, after rerouting
# parts of them under the trunk's rule of double width and spacing in a first ECO;
# nets under the default rule came out whole. The rule is taken off every net here, so
# the router mends any trunk net as a plain one. The trunk's wide wires stay as routed.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "eco: non-default rule taken off $cleared nets"

# Nets to route again
# Every net on a new, resized or moved cell loses its wires, and the incremental global
# route and the detailed router route it afresh.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $out/$::env(ECO_OUTPUT)_congestion.rpt

# Detailed route, antennas and fill
set route_arguments [list -output_drc $out/$::env(ECO_OUTPUT)_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# One round of diodes left two nets over the limit (ratios 203 and 241 against 200 in
# sign-off's check). Up to three rounds run, each with a 20% margin on the ratio, while
# the check still finds a net.
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 20]} break
  detailed_route {*}$route_arguments
}
check_antennas -report_file $out/$::env(ECO_OUTPUT)_antennas.rpt

set markers 0
if {[file exists $out/$::env(ECO_OUTPUT)_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/$::env(ECO_OUTPUT)_drc.rpt]]
}
puts "eco: $markers detailed-router markers"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $out/$::env(ECO_OUTPUT).odb
write_def $out/$::env(ECO_OUTPUT).def
