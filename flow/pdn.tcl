# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 are fed straight from TopMetal1 straps, which are also the block's supply
# pins. Metal5 runs along the rails, so straps there would only block the rails' via stacks:
# the core leaves Metal5 to signals, and Metal5 straps lie over the SRAMs alone. Each strap
# pair's via stacks take tracks from every signal layer, where global routing overflowed in
# stripes, so the pairs stand 120 um apart, at some 0.6% of static drop.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 120.0 -offset 10.0 -extend_to_boundary
# Each rail meets each strap through a stack of vias up to TopMetal1. Stacks as wide as the
# strap closed the signal tracks under every strap, where global routing overflowed; two cuts
# a layer carry the rails' current many times over. At 2 um the straps took no via from the
# SRAMs' Metal5 straps, so they are 2.2 um wide.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRIDS
# The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4. Metal5 straps
# cross them at a pitch that gives the periphery's VDD! and the array's VDDARRAY! several
# straps each, and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin, the SRAMs' included, must reach the straps.
check_power_grid -net VDD
check_power_grid -net VSS
