# ============================================================================
# pdn.tcl    Power grid with SRAM straps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal2 straps stay under 5 um wide, so the wide-line spacing rule
# (TM2.bR) never applies and the 2 um minimum spacing holds everywhere.
if {$pdn(tm2_width) >= $pdn(tm2_wide_limit)} {
    error "pdn: TopMetal2 straps of $pdn(tm2_width) um need the wide-line spacing"
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width) -pitch $pdn(tm1_pitch) -offset $pdn(tm1_offset)
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(tm2_width) -pitch $pdn(tm2_pitch) -offset $pdn(tm2_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars. Metal5
# straps cross them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $common(sram_masters) \
    -halo [list $floorplan(halo) $floorplan(halo) $floorplan(halo) $floorplan(halo)] \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

run_hook pdn

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
