# Tile power grid

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set build build/tile
set_thread_count 8

read_kit_libs SS
read_db $build/2_floorplan.odb

# Connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that are also the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_supplies $supply_nets

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
