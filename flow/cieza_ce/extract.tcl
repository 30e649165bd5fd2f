# Cieza-CE extraction of the routed design

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
load_design $stage

# Extract with the kit's rules
# The session writes nothing but the SPEF, because extraction drops the
# router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage/$top.spef
puts "extract: wrote $build_dir/$stage/$top.spef"
