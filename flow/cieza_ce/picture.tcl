# Cieza-CE layout picture of a final database
# Writes the picture that the README shows: cells and routing without the
# power grid, 1000 pixels across. PICTURE names the file.

source flow/cieza_ce/setup.tcl
source flow/common/design.tcl
set ::clock_tree_built 1
load_design final
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
puts "picture: $::env(PICTURE) from $build_dir/final/$top.odb"
