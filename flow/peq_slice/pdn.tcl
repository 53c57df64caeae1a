# peq_slice power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# M1 and M2 rails feed M5 straps, which reach the M8 and M9 straps through
# stacked vias, so M6 and M7 stay free for signals. M8 and M9 carry only
# supplies, so each net takes 1.6 um of every 5.4 um on both. The M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.96
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stack the vias from M5 to M8
# Two rows of cuts keep the M6 and M7 landings small, so they block few
# signal tracks. The cut pitch of 0.078 um gives the 45 nm spacing that V6
# needs, which the default arrays miss.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# Space the M8 to M9 cuts at 0.114 um, which the layout's wire rules need
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions
# Their supply pins are M5 straps, reached from the M8 straps above them.
define_pdn_grid -name partitions -macro -cells peq_lane -voltage_domains CORE -halo 0.54
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# Join the SRAMs
# Their supply pins are M4 straps across the macro, reached from the core
# grid's M5 straps that run over them.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram_256x128} -voltage_domains CORE -halo 0.54
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
