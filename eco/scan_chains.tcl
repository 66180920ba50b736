# Scan chains of the ECO database, traced from each scan input into scan_chains.txt
# Buffers and delay cells between two registers of a chain, or at a port, are passed.
# Chains 0 to 6 are on clk_core and chain 7 on clk_acq, as the place stage built them.
source flow/common.tcl
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

proc next_register {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] &&
          ![string match scan_out_buffer_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set chains [open $out/scan_chains.txt w]
set total 0
for {set port 0} {$port < 8} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set members {}
  while {[set next [next_register $net]] ne ""} {
    lappend members [string map {\\ {}} [$next getName]]
    set net [[$next findITerm Q] getNet]
  }
  set clock [expr {$port == 7 ? "clk_acq" : "clk_core"}]
  puts $chains "chain $port $clock [llength $members] scan_in\[$port\] scan_out\[$port\]"
  puts $chains [join $members "\n"]
  puts "scan chains: chain $port on $clock, [llength $members] registers"
  incr total [llength $members]
}
close $chains

set registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr registers
  }
}
if {$total != $registers} {
  puts "scan chains: the chains hold $total registers of $registers"
  exit 1
}
puts "scan chains: $total registers in 8 chains"
