# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Global placement diverged with a denser M6, so the core keeps pairs every 10.8 um.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 1.0

# MESH
# M8 and M9 carry no signal. Both take the widest strap the deck allows (2.0 um) at the 1.0 um spacing
# that straps over 1 um wide need, so each net has a third of either layer.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# CORE VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# 64x256 MACROS
# The supply pins are M4 bars across the full width. M5 straps over the macro join them to the core M6,
# 2 um clear of the pin edge. The halo is 1 um above and below, so that the core's M5 straps reach the
# first rail past the 2 um row halo and the M6 pair beside it. With 2 um, the rows along the top edge of
# every macro column had no via stack.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo {2 1 2 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# EDIT-LIST BANKS
# A bank draws about four times the core's current density, and its M4 bars reach the mesh only through
# its own straps. Every bank gets close M5 straps, its own M6 pairs and two M7 pairs that line up with
# the banks above and below it and meet the M8 straps that cross the stack. The banks stand 0.48 um
# apart, so they take no halo above and below, where a neighbour's halo would cut the outer banks'
# straps.
define_pdn_grid -name edit_list -macro -cells {fakeram7_64x28} -voltage_domains CORE -halo {2 0 2 0}
add_pdn_stripe -grid edit_list -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_stripe -grid edit_list -layer M6 -width 0.288 -spacing 0.096 -pitch 2.0 -offset 0.6
add_pdn_stripe -grid edit_list -layer M7 -width 0.544 -spacing 0.096 -pitch 7.2 -offset 2.0
add_pdn_connect -grid edit_list -layers {M4 M5}
add_pdn_connect -grid edit_list -layers {M5 M6}
add_pdn_connect -grid edit_list -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid edit_list -layers {M7 M8}
