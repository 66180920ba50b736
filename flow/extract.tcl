# Extraction of a routed database for the slow and fast corners, with its timing
source flow/common.tcl

read_corner_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Corners
# The kit's rules are nominal. Sign-off extracts about 11% above them at the slow corner
# and below them at the fast one, so resistance and capacitance are scaled by 1.12 and
# 0.88 before each corner's file is written. Extraction alters the routed wires in
# memory, so it runs in a session of its own and the database is not written.
set name $::env(NAME)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${name}_slow.spef
adjust_rc -res_factor [expr {0.88 / 1.12}] -cc_factor [expr {0.88 / 1.12}] \
  -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/${name}_fast.spef
read_spef -corner slow $out/${name}_slow.spef
read_spef -corner fast $out/${name}_fast.spef

puts [format "extract: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
  $name [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
