# Macro views of the top

# Read the SRAM and tile abstracts
proc read_top_lefs {} {
    global kit_dir tile_views
    read_lef $kit_dir/lef/fakeram7_256x256.lef
    read_lef $kit_dir/lef/fakeram_256x128.lef
    read_lef $tile_views/dwln_tile.lef
}

# Read the SRAM and tile Liberty at one corner; the SRAMs have a typical view only
proc read_top_libs {corner} {
    global kit_dir tile_views
    read_liberty $kit_dir/lib/NLDM/fakeram7_256x256.lib
    read_liberty $kit_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty $tile_views/dwln_tile_[string tolower $corner].lib
}

# Read the SRAM and tile Liberty at the slow and fast corners, after read_kit_corners
proc read_top_corners {} {
    global kit_dir tile_views
    foreach {corner name} {slow ss fast ff} {
        read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram7_256x256.lib
        read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $tile_views/dwln_tile_$name.lib
    }
}
