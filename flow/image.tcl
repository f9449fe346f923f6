# Fieldfare placement picture

source flow/common.tcl
open_checkpoint 3_2_dplace.odb

# Show cell density in place of the cells, which are too small to draw at
# this scale, and hide the power grid
save_image -resolution 6.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $report_dir/placed.png
