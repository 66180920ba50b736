# Hand-off views: abstract, netlist and constraints, or with CORNER set, that corner's
# parasitics and timing model
source flow/common.tcl
set views $out/views
file mkdir $views

if {![info exists ::env(CORNER)]} {

  # Abstract, netlist and constraints
  read_kit_libraries
  read_db $out/eco.odb
  write_abstract_lef -bloat_occupied_layers $views/pulse_compressor.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $views/pulse_compressor.v
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  write_sdc -digits 4 $views/pulse_compressor.sdc

} else {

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

  # Timing model
  # The model's constraints leave out the input driving cells, which would otherwise be
  # counted into every arc, clock pins included.
  set model_constraints $out/model_$corner.sdc
  set source [open constraints/func.sdc]
  set target [open $model_constraints w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_constraints $model_constraints
  write_timing_model -library_name pulse_compressor_$corner_name -cell_name pulse_compressor \
    $views/pulse_compressor_$corner_name.lib
}
