# Placement and scan chains

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

read_views
read_db $out/grid.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
stitch_scan_chains $out/scan_chains.txt
global_connect

# The guides have done their work once the cells are placed. They come off
# here, since the detailed placer keeps every cell outside a guide out of its
# area, the repair and clock tree buffers of the guided cells too.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# A buffer at every port that switches, then buffering for slew,
# capacitance, fan-out and long wires. The scan enable and test mode are held
# by case analysis but still need their buffer trees.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Sizing and buffering of late paths, with ideal clocks. Rebuffering can
# leave drivers over the transition limit, so design repair runs again.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose

check_constrained
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out/place_paths.txt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
