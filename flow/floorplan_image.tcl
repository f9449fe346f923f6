# Fieldfare floorplan picture

source flow/common.tcl
open_checkpoint 6_final.odb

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
