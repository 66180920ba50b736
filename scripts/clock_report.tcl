# Clock report: insertion delay and skew of each clock, and each macro's clock against its registers
source flow/common.tcl
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$out/eco.odb"}]

read_corner_libraries
read_db $database
source $kit/setRC.tcl

# Parasitics
# Extracted once the block is routed, estimated from placement before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $out/clock_report.spef
  read_spef $out/clock_report.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_worst_slack -max

# Latest arrival of the rising clock edge at a pin, in ns, for each clock and corner
proc arrivals {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set key [list [lindex [$path tag] 3] [lindex [$path tag] 1]]
    set time [expr {[$path arrival] * 1e9}]
    if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
      dict set latest $key $time
    }
  }
  $paths finish
  return $latest
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Register clock pins
# Macros and clock gates are kept apart, since sign-off counts registers only
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $pin
  } elseif {[$master getName] ne "sg13g2_slgcp_1"} {
    lappend registers $pin
  }
}

# Clocks
set times {}
foreach pin $registers {
  dict for {key time} [arrivals $pin] {
    dict lappend times $key $time
  }
}
puts [format "%-10s %-6s %9s %9s %9s %9s %8s" clock corner registers min_ns mean_ns max_ns skew_ns]
foreach key [lsort [dict keys $times]] {
  set values [dict get $times $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %8.3f" {*}$key [llength $values] \
    $low [mean $values] $high [expr {$high - $low}]]
}

# Register groups
# Each register belongs to the root that its clock passes last: a tap's leaf tree, a clock
# gate, or clk_acq. Buffers, inverters and padding cells between are traced through.
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[dict exists $root_of $name]} {
    return [dict get $root_of $name]
  }
  set root ""
  if {[regexp {^clk_core_tap_\d+$} $name] || $name in {clk_acq clk_core}} {
    set root $name
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        set root [$driver getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
          set root [clock_root $input]
        }
      }
    }
  }
  if {$root eq ""} {
    puts "clock report: no clock root found above net $name"
    exit 1
  }
  dict set root_of $name $root
  return $root
}

set root_of {}
set group_times {}
foreach pin $registers {
  set iterm [sta::sta_to_db_pin $pin]
  set root [clock_root [$iterm getNet]]
  set name [get_full_name [$pin instance]]
  set groups [list $root]
  if {[string match *.g_sram.u_delay.* $name]} {
    lappend groups "delay-line registers"
  }
  foreach group $groups {
    dict for {key time} [arrivals $pin] {
      dict lappend group_times [list {*}$key $group] $time
    }
  }
}

# Slow corner, latest group first, with each group's place against the clock's mean
puts ""
puts [format "%-10s %-6s %-56s %9s %9s %9s %9s %9s" clock corner group registers min_ns mean_ns max_ns mean_offset]
set rows {}
dict for {key values} $group_times {
  lassign $key clock corner group
  set clock_mean [mean [dict get $times [list $clock $corner]]]
  lappend rows [list $clock $corner $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [mean $values] [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $clock_mean}]]
}
foreach row [lsort -real -decreasing -index 6 $rows] {
  puts [format "%-10s %-6s %-56s %9d %9.3f %9.3f %9.3f %9.3f" {*}$row]
}

# Port registers
# The registers where a path from an input port ends or a path to an output port
# starts, as their largest distance from their clock's mean
set clock_pin_of {}
foreach pin $registers {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
set inputs [get_ports -filter "direction == input" {pix* cap* sts* scan_in*}]
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_times {}
foreach pin $ends {
  set name [get_full_name [$pin instance]]
  if {![dict exists $clock_pin_of $name]} continue
  dict for {key time} [arrivals [dict get $clock_pin_of $name]] {
    dict set port_times $key $name $time
  }
}
puts ""
puts [format "%-10s %-6s %14s %9s %9s %9s %12s" clock corner port_registers min_ns mean_ns max_ns farthest_ns]
foreach key [lsort [dict keys $port_times]] {
  set clock_mean [mean [dict get $times $key]]
  set farthest 0.0
  set values [dict values [dict get $port_times $key]]
  foreach time $values {
    set farthest [expr {max($farthest, abs($time - $clock_mean))}]
  }
  puts [format "%-10s %-6s %14d %9.3f %9.3f %9.3f %12.3f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $farthest]
}

# Macros against their registers
# The registers around a macro are those whose clock pin lies within 60 um of its outline.
# A positive offset means the macro's clock arrives ahead of theirs.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(60.0 * $dbu)}]
set locations {}
foreach pin $registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lappend locations [list $pin {*}[$inst getLocation]]
}
puts ""
puts [format "%-44s %-6s %9s %9s %12s %9s" macro corner macro_ns registers registers_ns offset_ns]
set by_name [lmap pin $macros {list [get_full_name $pin] $pin}]
foreach entry [lsort -dictionary -index 0 $by_name] {
  set pin [lindex $entry 1]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set near {}
  foreach entry $locations {
    lassign $entry register x y
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
        $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      lappend near $register
    }
  }
  set macro_times [arrivals $pin]
  foreach corner {slow fast} {
    set macro_time [dict get $macro_times [list clk_core $corner]]
    set near_times {}
    foreach register $near {
      set register_times [arrivals $register]
      if {[dict exists $register_times [list clk_core $corner]]} {
        lappend near_times [dict get $register_times [list clk_core $corner]]
      }
    }
    set register_time [mean $near_times]
    puts [format "%-44s %-6s %9.3f %9d %12.3f %9.3f" [$inst getName] $corner $macro_time \
      [llength $near_times] $register_time [expr {$register_time - $macro_time}]]
  }
}

# Read registers
# Each macro output is followed through buffers, and the read selects of the delay lines,
# to the first registers that take it, and the pin's read register is the nearest of
# those. Distances run from the pin to the register's centre along x plus y. The table
# gives each macro's worst pin and the number of pins whose register lies over 50 um away.
# Outputs that nothing reads, such as the delay lines' unused bits, are left out.
proc read_registers {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set found {}
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $next
  }
  return {}
}
puts ""
puts [format "%-44s %5s %12s %-16s %6s" macro pins worst_um worst_pin over_50]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $inst 1]
  if {![[$inst getMaster] isBlock]} continue
  set worst -1
  set worst_pin ""
  set far 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    if {![llength [lsearch -all -inline [lmap load [[$iterm getNet] getITerms] {$load isInputSignal}] 1]]} continue
    incr pins
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach register [read_registers [$iterm getNet]] {
      set register_box [$register getBBox]
      set distance [expr {(abs(([$register_box xMin] + [$register_box xMax]) / 2.0 - $pin_x)
        + abs(([$register_box yMin] + [$register_box yMax]) / 2.0 - $pin_y)) / $dbu}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest == Inf} {
      puts "clock report: [$inst getName]/[[$iterm getMTerm] getName] reaches no register"
      exit 1
    }
    if {$nearest > 50} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_pin [[$iterm getMTerm] getName]
    }
  }
  puts [format "%-44s %5d %12.1f %-16s %6d" [$inst getName] $pins $worst $worst_pin $far]
}
