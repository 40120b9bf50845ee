# SUPPLY NETS
# The SRAM array supply runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps lie halfway between two rails (the offset counts to a strap's
# centre), so no rail lies under a strap and the vias from the rails up to
# TopMetal1 never pass through one.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 83.16 -offset 32.13 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins are upright Metal4 bars. Metal5 straps cross them
# over the whole macro and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 2.0 -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
