# Netlist into a database
source flow/setup.tcl
read_physical_views
read_verilog $build_dir/synth.v
link_design $design
write_db $build_dir/synth.odb
