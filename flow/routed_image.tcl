# Fieldfare routed layout picture

source flow/common.tcl
open_checkpoint 6_final.odb

# Show the signal routing over the cells, with the power grid and fill hidden
save_image -resolution 6.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $report_dir/routed.png
