# Placed top for flat timing development

source flow/common/asap7.tcl
set out $::env(FLAT_ESTIMATE_OUT)
file mkdir $out

# Load the placed top
read_kit_libs SS
read_liberty $kit_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $kit_dir/lib/NLDM/fakeram_256x128.lib
read_db $::env(FLAT_ESTIMATE)

# Write its netlist and the wire estimate of the placement
source $kit_dir/setRC.tcl
write_verilog $out/top_placed.v
estimate_parasitics -placement -spef_file $out/top_placed.spef
puts "flat_estimate: wrote $out/top_placed.v and $out/top_placed.spef"
