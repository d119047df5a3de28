# Placement

source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
read_db $out/floorplan.odb
read_checked_sdc $sdc_file func
source $platform_dir/setRC.tcl

# Estimate clock wires on M5 until the tree is built, since the platform's
# clock estimate takes about 51 ohm/um against M5's 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place globally with the pins fixed. Leaving out the nets to the pins
# (-skip_io) lets a block's port registers drift towards their loads, so a
# level whose pins pull its registers places against them.
set place_modes {-timing_driven}
if {[info exists place_routability_driven] && $place_routability_driven} { lappend place_modes -routability_driven }
if {![info exists place_against_pins] || !$place_against_pins} { lappend place_modes -skip_io }
global_placement -density $place_density {*}$place_modes
run_hook global_place

# Free the cells that the floorplan fixed to guide global placement, so
# that repair can resize them and legalization move them
if {[info exists place_guided_cells]} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [matches_any [$inst getName] $place_guided_cells]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "place: $freed guided cells freed after global placement"
}

# Stitch the chains by location
stitch_scan_chains $scan_chains $scan_max_flops $scan_port_offset $out/scan_chains.txt
check_unconstrained
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_place"} {
  estimate_parasitics -placement
  report_stage_timing global_place
  write_db $out/global_place.odb
  exit
}

# Buffer the ports and repair slew, load and setup
set held_nets {}
if {[llength $unbuffered_ports]} { set held_nets [get_nets $unbuffered_ports] }
if {[llength $held_nets]} { set_dont_touch $held_nets }
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {$max_wire_length > 0} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
# Bound the setup repair's passes to keep the stage's run time in hand
repair_timing -setup -repair_tns 100 -max_passes 2000
if {[llength $held_nets]} { unset_dont_touch $held_nets }
run_hook repair

# Spread the port buffers and repair buffers with the cells around them.
# Legalized alone they pile up against the die edge beside their pins, and
# in the corners they can only move inwards.
if {[info exists place_spread_buffers] && $place_spread_buffers} {
  global_placement -incremental -density $place_density {*}$place_modes
  estimate_parasitics -placement
}

# Take out partial placement blockages, which only guide the global
# placer. The detailed placer takes any blockage as a full one and leaves
# the taps under it off their rows (DPL-0004, then DPL-0033 in run K26).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    set box [$blockage getBBox]
    puts [format "place: partial blockage (%d, %d) to (%d, %d) at %.0f%% taken out before legalizing" \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize, letting a cell that repair dropped over a partition travel
# to the nearest channel, and mirror cells where the level asks for it
# (see flow/lib/cts.tcl)
detailed_placement -max_displacement {2000 400}
if {[info exists legalize_mirroring] && $legalize_mirroring} { optimize_mirroring }
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage_timing place
report_cell_mix $out/place_cells.txt
check_vt_mix
check_unconstrained

write_db $out/place.odb
