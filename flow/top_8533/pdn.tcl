# Top level power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M7 straps run over every column and are the top's supply pins. They are dense because
# sign-off draws each partition's current from the middle of its pins, so the few straps
# near a lane's middle carry all of its current to the feed points. The deck allows M7
# straps up to 0.64 um wide.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.576 -spacing 0.096 -pitch 2.88 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts wider than pdngen's default, whose 34 nm gaps break the 45 nm cut
# spacing of the sign-off deck; only sign-off shows it.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lane grid
# A lane's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells gemlik_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Voxel grid
# The voxel partition's pins are its M5 straps: M6 straps over it join them to M7.
define_pdn_grid -name voxel -macro -cells gemlik_voxel -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid voxel -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid voxel -layers {M5 M6}
add_pdn_connect -grid voxel -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
