# Voxel partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The grid ends on M5, whose straps are the partition's supply pins; the top joins them from M6.
define_pdn_grid -name voxel -voltage_domains CORE -pins M5
add_pdn_stripe -grid voxel -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid voxel -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid voxel -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid voxel -layers {M1 M2}
add_pdn_connect -grid voxel -layers {M2 M5}

pdngen
