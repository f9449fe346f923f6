# Fieldfare routed layout picture

source flow/common.tcl

# The final database, or the checkpoint that IMAGE_DB names
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "6_final"}]
open_checkpoint $image_db.odb

# Show the signal routing over the cells, with the power grid and fill hidden
save_image -resolution 6.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $report_dir/routed.png
