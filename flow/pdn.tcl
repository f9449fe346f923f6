# Fieldfare power grid

source flow/common.tcl
open_checkpoint 2_2_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals, fed by the supply pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads

# Rows, and the straps over the whole core
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $top1_strap width] \
  -pitch [dict get $top1_strap pitch] -offset [dict get $top1_strap offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $top2_strap width] \
  -pitch [dict get $top2_strap pitch] -offset [dict get $top2_strap offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $metal5_strap width] \
  -pitch [dict get $metal5_strap pitch] -offset [dict get $metal5_strap offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_checkpoint 2_3_pdn.odb
