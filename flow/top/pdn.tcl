# Top power grid

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set build build/top
set_thread_count 8

read_kit_libs SS
read_top_libs SS
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Connect the cell, SRAM and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps in the spine and down the channels, M6 straps in the spine, and
# the M8 and M9 mesh over the whole die. The M5 pitch puts a VDD and VSS pair in every 4 um channel.
# M5 reaches the mesh through stacked vias, since M6 and M8 both run east to west.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen leaves by default.
# A stack from M5 to M8 leaves a pad on M6 as tall as its via array. Under a full 1.6 um M8 strap
# that pad was 1.5 um tall at every M5 strap, about a micron apart, which blocked three quarters of
# the M6 tracks over the spine, the SRAMs and the tiles, the only horizontal layer over the SRAMs.
# Two rows of cuts a stack leave the pad about 0.2 um tall; at some 15,000 stacks each carries
# microamperes.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 supply straps straight up to the mesh
define_pdn_grid -name tiles -macro -cells dwln_tile -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# SRAMs: M5 straps across their M4 rails, up to the mesh
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x128} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
pdngen

# pdngen makes a pin of every grid shape that meets the die's edge; the supply enters on M9 alone
foreach net $supply_nets {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    odb::dbBox_destroy $box
                }
            }
            if {[llength [$pin getBoxes]] == 0} {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
check_supplies $supply_nets

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
