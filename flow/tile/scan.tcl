# Tile scan flops

source flow/common/asap7.tcl
source flow/common/scan.tcl
set build build/tile
set_thread_count 8

read_kit_libs SS
read_db $build/3_pdn.odb

# Swap the flops before placement, so that the placer sees their real size
scan_swap scan_en

write_db $build/4_scan.odb
puts "scan: wrote $build/4_scan.odb"
