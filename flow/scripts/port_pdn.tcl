# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PORT GRID
# The M5 straps are the port's supply pins, which the top joins from M8.
define_pdn_grid -name port -voltage_domains CORE -pins M5
add_pdn_stripe -grid port -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -followpins

# M4 runs along the M2 rails, and a wider M4 strap cuts the rails beside it
# off from M5 (PDN-0178). Minimum-width M4 straps halfway between two rails
# leave every rail its vias.
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set row_height [expr { double([[$row getSite] getHeight]) / [$block getDbUnitsPerMicron] }]
set m4_width 0.024
add_pdn_stripe -grid port -layer M4 -width $m4_width -spacing [expr { $row_height - $m4_width }] \
  -pitch [expr { 20 * $row_height }] -offset [expr { 10.5 * $row_height - $m4_width / 2 }]

# The M5 straps stand every 5.4 um. At 10.8 um the estimate of the port's
# own drop was 0.53% of the supply, over its 0.5% share, and at 5.4 um it
# was 0.23% (run port-ir-grid).
add_pdn_stripe -grid port -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 2.7

add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M5}
add_pdn_connect -grid port -layers {M4 M5}
