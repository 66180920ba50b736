# Kit views and parasitic estimates shared by the OpenROAD stages
set kit build/kit
set out $::env(OUT)
set_thread_count $::env(THREADS)

proc read_kit_libraries {} {
  global kit
  read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [lsort [glob $kit/lib/RM_*_slow_*.lib]] {
    read_liberty $lib
  }
}

proc read_kit_abstracts {} {
  global kit
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $kit/lef/RM_*.lef]] {
    read_lef $lef
  }
}

# Slow and fast corners, each with the cells' and the macros' timing views
proc read_corner_libraries {} {
  global kit
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [glob $kit/lib/sg13g2_stdcell_${corner}_*.lib]
    foreach lib [lsort [glob $kit/lib/RM_*_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Instances of a macro master, in dictionary order of their names
proc macros_of {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![string match $name_pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Read an SDC and stop on any warning, so that a constraint that names nothing fails
proc read_constraints {file} {
  tee -quiet -variable messages [list read_sdc $file]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    puts "constraints: $file: $line"
    exit 1
  }
}

# The flow's own view of the functional constraints. Sign-off holds scan_en at 0 by case
# analysis, but the flow leaves it free, so that repair buffers its tree and repairs the
# hold of the shift paths too. test_mode stays held, because freeing it would time the
# raw reset pins into every flip-flop through the synchronizer bypass.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]

  # scan_en only switches in shift mode, whose 40 ns period and 10 ns budget sign-off
  # times from constraints/shift.sdc. Here its setup at the functional rate would only
  # mislead placement and repair.
  set_false_path -setup -from [get_ports scan_en]
}

# Every supply pin of every instance is on a supply net, and each supply net's shapes
# reach the block pins
proc check_supplies {{floorplanning 0}} {
  global out
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr open
      }
    }
  }
  if {$open} {
    puts "supplies: $open supply pins are on no net"
    exit 1
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $out/grid_$net.rpt} message]} {
      puts "supplies: $net: $message"
      exit 1
    }
  }
}
