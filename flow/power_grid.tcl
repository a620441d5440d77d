# supply nets of the cells and the memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, joined to the core supply pads afterwards
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0

# cell rails with straps on both top metals
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset $::env(GRID_STRAP_OFFSET) \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset $::env(GRID_STRAP_OFFSET) \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer Metal5 -width 3.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

