# Route again the nets that the ECO's detailed route left open
# ECO_DATABASE names the database, which is rewritten, and ECO_OPENS the list of open
# nets that scripts/spef_opens.py wrote from its extraction. Each listed net loses its
# wires and its non-default rule, and the incremental global route and the detailed
# router route it afresh.
source flow/common.tcl

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

set names [split [string trim [exec cat $::env(ECO_OPENS)]] "\n"]
if {[llength $names] == 0} {
  puts "eco reroute: no open net listed"
  exit 1
}

source flow/routing_layers.tcl
remove_fillers
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco reroute: no net $name"
    exit 1
  }
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco reroute: [llength $names] nets routed again"
global_route -end_incremental

set base [file rootname $::env(ECO_DATABASE)]
detailed_route -output_drc ${base}_reroute_drc.rpt -save_guide_updates -verbose 1
set markers 0
if {[file exists ${base}_reroute_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat ${base}_reroute_drc.rpt]]
}
puts "eco reroute: $markers detailed-router markers"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $::env(ECO_DATABASE)
write_def ${base}.def
