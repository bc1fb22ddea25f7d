# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut pitch of the V6 arrays: pdngen's own stand 34 nm apart, under the deck's 45 nm
set v6_pitch 0.078

# Core grid: rails, M5 and M6 straps, and the M7 straps that are the top's
# supply pins and run over the whole die, lanes and SRAMs included. At a
# 5.4 um pitch each 8.36 um SRAM lies under a strap of each net.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_pitch

# Lanes: the top's M7 straps land on each lane's M6 supply straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fpi_lane \
  -halo "$::env(LANE_HALO) $::env(LANE_HALO) $::env(LANE_HALO) $::env(LANE_HALO)"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_pitch

# SRAMs: M5 straps meet their M4 pins, and horizontal M6 straps join the M5
# straps to M7, since M5 and M7 both run vertically
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -grid_over_boundary \
  -halo "$::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO)"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $v6_pitch
