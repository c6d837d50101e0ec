# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails reach M5 straps, which join M8. M8 and M9 carry the supply across
# the die and are its pins. M6 and M7 hold no straps and stay for signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(FCSA_M8_PITCH) -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 20.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4. M5 straps over each one join them to M8.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_256x32} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

# PORTS
# A port's supply pins are its M5 straps, joined from M8 where they cross.
define_pdn_grid -name port -macro -cells {fcsa_port} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid port -layers {M5 M8} -cut_pitch 0.078
