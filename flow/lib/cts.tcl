# Repair after the clock tree

source flow/lib/repair_session.tcl
read_db $out/tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Read the constraints with both test controls free, so that shift paths
# are repaired too, and port budgets counted from the tree's mean arrival
estimate_parasitics -placement
read_tree_sdc $sdc_file merged
leave_scan_enable_setup_to_shift
report_corner_timing cts_tree

# Repair slew and load, then setup, then hold at both corners. A level
# can let hold repair add more buffers than the default fifth of its cells.
set hold_options {}
if {[info exists eco_max_buffer_percent]} { lappend hold_options -max_buffer_percent $eco_max_buffer_percent }
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 2000
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$hold_options
run_hook repair

# Legalize, within the level's reach where it sets one. Mirror cells only
# where the level asks for it: from one tree database optimize_mirroring
# flipped 8,537, 8,538 or 8,539 cells in six runs, also at one thread and
# with address randomization off, and the lock partition's global routes
# then read setup from -11.5 to +33.4 ps at SS. Without it two runs give
# equal databases.
set legalize_options {}
if {[info exists legalize_max_displacement]} { set legalize_options [list -max_displacement $legalize_max_displacement] }
detailed_placement {*}$legalize_options
if {[info exists legalize_mirroring] && $legalize_mirroring} { optimize_mirroring }
check_placement -verbose

# Report
estimate_parasitics -placement
report_corner_timing cts
report_insertion cts clk
report_stage_timing cts
report_cell_mix $out/cts_cells.txt
check_vt_mix

write_db $out/cts.odb
