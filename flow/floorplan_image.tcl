# Fieldfare floorplan picture

source flow/common.tcl

# The final database, or the checkpoint that IMAGE_DB names
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "6_final"}]
open_checkpoint $image_db.odb

# Show the SRAM strips, the cells of the centre band and the pad ring, with
# every net and the filler hidden
save_image -resolution 3.0 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Heat Maps/Placement Density" true] \
  $report_dir/floorplan.png
