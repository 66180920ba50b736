# Hand-off views: abstract, netlist, pin order and memory list; with CORNER set, that
# corner's parasitics and timing model; with MODE set, that mode's constraints
source flow/common.tcl
set views $out/views
file mkdir $views

if {[info exists ::env(MODE)]} {

  # One mode
  # The constraints are written with the port budgets resolved, each against the register
  # nearest the mean clock arrival at all three corners, so every corner's parasitics are
  # read first. Each mode has a session of its own, since constraints with a reference
  # pin can't be read over.
  set mode $::env(MODE)
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [glob $kit/lib/sg13g2_stdcell_${corner}_*.lib]
    foreach lib [lsort [glob $kit/lib/RM_*_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $out/eco.odb
  foreach corner $corners {
    read_spef -corner $corner [glob $views/pulse_compressor_${corner}_*.spef]
  }
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -digits 4 $views/pulse_compressor_$mode.sdc

} elseif {[info exists ::env(CORNER)]} {

  # One corner
  # Each corner has a session of its own. With several loaded, a model takes the slow
  # corner's clock-to-output at the fast one too.
  set corner $::env(CORNER)
  set cell_library [glob $kit/lib/sg13g2_stdcell_${corner}_*.lib]
  regexp {sg13g2_stdcell_(\w+)\.lib} [file tail $cell_library] -> corner_name
  read_liberty $cell_library
  foreach lib [lsort [glob $kit/lib/RM_*_${corner}_*.lib]] {
    read_liberty $lib
  }
  read_db $out/eco.odb

  # Parasitics
  # The kit's extraction rules are nominal. Capacitance is taken 12% higher at the slow
  # corner and 12% lower at the fast one.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $views/pulse_compressor_$corner_name.spef
  read_spef $views/pulse_compressor_$corner_name.spef

  # Wires from the inputs
  # The delay of each input's wire to its first load is taken before the driving cells are
  # set, so that each driver's own delay can be told apart from the wire's later on.
  set wires {}
  foreach port [all_inputs] {
    set load [lindex [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] 0]
    if {$load eq ""} {
      puts "views: input [get_full_name $port] has no load"
      exit 1
    }
    set edge [get_timing_edges -from $port -to $load]
    dict set wires [get_full_name $port] [list $edge $load \
      [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
  }

  # Model constraints
  # The output loads are left out, since write_timing_model otherwise counts them into the
  # clock-to-output delay and again in its load table. The driving cells stay, so that the
  # inner delays see the slews that the port budgets assume.
  set model_constraints $out/model_$corner.sdc
  set source [open constraints/func.sdc]
  set target [open $model_constraints w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_load* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_constraints $model_constraints
  set nominal_model $out/model_$corner.lib
  write_timing_model -library_name pulse_compressor_$corner_name -cell_name pulse_compressor \
    $nominal_model

  # Driver delays
  # A driving cell's delay rides on its input's wire. Every arc of the model is moved to
  # start at the pin, without it, and the chip's own driver takes its place.
  set drivers {}
  dict for {port wire} $wires {
    lassign $wire edge load rise fall
    dict set drivers $port rise [expr {([get_property $edge delay_max_rise] - $rise) * 1e-9}]
    dict set drivers $port fall [expr {([get_property $edge delay_max_fall] - $fall) * 1e-9}]
  }
  set clock_ports {}
  set clock_drivers {}
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    dict set clock_ports $port $name
    lassign [dict get $wires $port] edge load rise
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise $side]
      dict set clock_drivers $name $side [expr {[$path arrival] - $rise * 1e-9}]
    }
    dict set clock_drivers $name nominal [dict get $drivers $port rise]
  }

  # Setup and hold margins
  # write_timing_model sets the derates aside, so its setup and hold values are nominal.
  # They are replaced by each input's worst margin as sign-off times it, the data late and
  # the clock early for setup and the reverse for hold. A bounded path (the resets'
  # set_max_delay -ignore_clock_latency) keeps no clock latency in its margin.
  set margins {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    foreach side {max min} {
      foreach edge {rise fall} {
        set driver [dict get $drivers $name $edge]
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end is_unconstrained]} continue
          if {[$end target_clk] eq "NULL"} continue
          set clock [get_name [$end target_clk]]
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival] - $driver}]
          if {[$end is_path_delay]} {
            set margin [expr {$data + [$end margin]}]
          } elseif {$side eq "max"} {
            set latency [expr {[$end target_clk_delay] - [dict get $clock_drivers $clock min]}]
            set margin [expr {$data - $latency + [$end margin]}]
          } else {
            set latency [expr {[$end target_clk_delay] - [dict get $clock_drivers $clock max]}]
            set margin [expr {$latency - $data + [$end margin]}]
          }
          set key [list $name $clock $side $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }

  # Timing model
  # The nominal model is rewritten line by line: each setup and hold value becomes its
  # margin, and the clock's driver delay comes off each clock-to-output and insertion value.
  set source [open $nominal_model]
  set target [open $views/pulse_compressor_$corner_name.lib w]
  set pin ""
  set clock ""
  set kind ""
  set table ""
  set written 0
  foreach line [split [read $source] "\n"] {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {related_pin : "(\w+)"} $line -> clock
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      switch -- $type {
        setup_rising { set kind max }
        hold_rising { set kind min }
        rising_edge { set kind delay }
        min_clock_tree_path - max_clock_tree_path {
          set kind delay
          set clock [dict get $clock_ports $pin]
        }
        default {
          puts "views: $pin has a $type arc, which the model's rewrite does not know"
          exit 1
        }
      }
    }
    regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      if {$kind in {max min}} {
        set key [list $pin $clock $kind [dict get {rise_constraint rise fall_constraint fall} $table]]
        if {![dict exists $margins $key]} {
          puts "views: no $kind margin of $pin to $clock for the model"
          exit 1
        }
        set values [format %.5f [expr {[dict get $margins $key] * 1e9}]]
        incr written
      } elseif {$kind eq "delay" && $table in {cell_rise cell_fall}} {
        set shift [expr {[dict get $clock_drivers $clock nominal] * 1e9}]
        set values [join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ","]
      }
      set line "$head$values$tail"
    }
    puts $target $line
  }
  close $source
  close $target
  if {$written != [dict size $margins]} {
    puts "views: the model has $written setup and hold values for [dict size $margins] margins"
    exit 1
  }

} else {

  # Abstract and netlist
  read_kit_libraries
  read_db $out/eco.odb
  write_abstract_lef -bloat_occupied_layers $views/pulse_compressor.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $views/pulse_compressor.v

  # Pin order
  # One row for each signal pin, along each edge in the order of the pin order: west to east
  # on the north and south edges, south to north on the west edge.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      puts "views: [$bterm getName] has [llength $boxes] pin shapes"
      exit 1
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set position $y
    } else {
      puts "views: [$bterm getName] lies on no edge"
      exit 1
    }
    lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] $position $x $y]
  }
  set pins [open $views/pulse_compressor_pins.csv w]
  puts $pins "port,edge,layer,position_um,x_um,y_um"
  foreach edge {north south west east} {
    foreach row [lsort -real -index 3 [lsearch -all -inline -exact -index 1 $rows $edge]] {
      lassign $row name edge layer position x y
      puts $pins [format "%s,%s,%s,%.3f,%.3f,%.3f" $name $edge $layer $position $x $y]
    }
  }
  close $pins

  # Memory list
  # The kit set-up's list of the release, with the instances of each shape in the block.
  # Withdrawn shapes are not in that list. Each is named in a row of its own that marks it
  # withdrawn, the one place where the memory-set check allows its name.
  set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr used [$master getName]
    }
  }
  set source [open $kit/memories.txt]
  set shapes [split [string trim [read $source]] "\n"]
  close $source
  dict for {shape count} $used {
    if {$shape ni $shapes} {
      puts "views: $shape is used but not in $kit/memories.txt"
      exit 1
    }
  }
  set source [open flow/withdrawn_memories.txt]
  set withdrawn [split [string trim [read $source]] "\n"]
  close $source
  set memories [open $views/memories.txt w]
  puts $memories "# SRAM shapes of the installed release, from the kit set-up, with the block's instances"
  puts $memories "# Shapes withdrawn from the release are listed as left out"
  puts $memories "shape,used,instances"
  foreach shape $shapes {
    set count [expr {[dict exists $used $shape] ? [dict get $used $shape] : 0}]
    puts $memories "$shape,[expr {$count ? "yes" : "no"}],$count"
  }
  foreach shape $withdrawn {
    puts $memories "$shape,withdrawn,0"
  }
  close $memories
}
