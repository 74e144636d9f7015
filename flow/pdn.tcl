# Power grid

# Supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid: ring fed by the twelve core supply pads, top-metal mesh, Metal1 rails.
# The pad straps of the ring stop short of it on the north and south sides, so
# pad_straps.tcl joins every core supply pad to the ring after pdngen.
# The VDD and VSS rings are 10 um wide and run the length of each side, so they
# lie 5 um apart: TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over
# a run of more than 50 um (the north and south rings are on TopMetal2).
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {3.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {3.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM grid: the core mesh does not reach the macros' Metal4 pins, so Metal5
# straps cross every macro and join its VDD!, VDDARRAY! and VSS! pins to TopMetal1.
define_pdn_grid -name {sram_grid} -voltage_domains {CORE} -macro \
  -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo {1.0}
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.2} -pitch {25.2} -offset {6.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
