# Global routing

source flow/lib/repair_session.tcl
source flow/lib/partition_routing.tcl
source flow/$level/route.tcl
read_db $out/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the level's clock trunks on their own layers, where it names them.
# The router gives that range to every clock net that clocks no register.
if {[info exists clock_trunk_layers]} { set_routing_layers -clock $clock_trunk_layers }

# Start each congestion report empty. The router writes none when nothing
# overflows, and an earlier route's report was counted again (run A19).
proc empty_report {path} {
  close [open $path w]
}

# Route, then time on the routes. A level can bound the router's extra
# iterations and carry what overflow is left into detailed routing.
set congestion_iterations 50
if {[info exists route_congestion_iterations]} { set congestion_iterations $route_congestion_iterations }
set congestion_options {}
if {[info exists route_allow_congestion] && $route_allow_congestion} { lappend congestion_options -allow_congestion }
empty_report $out/congestion.rpt
with_partitions_as_cells {
  global_route -congestion_report_file $out/congestion.rpt -congestion_iterations $congestion_iterations \
    {*}$congestion_options -verbose
}
estimate_parasitics -global_routing
read_tree_sdc $sdc_file merged
leave_scan_enable_setup_to_shift
report_corner_timing groute_first

# Stop before the repair round where the first routes overflow by more
# than the level allows, and keep them to look at. A round of repair and
# incremental rerouting does not clear such routes, and on the tile it ran
# for over 50 minutes on 5,950 overflowed edges without ending (run K35).
if {[info exists route_first_overflow_allowed]} {
  set channel [open $out/congestion.rpt]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: $edges overflowed edges on the first routes, $route_first_overflow_allowed allowed before repair"
  if {$edges > $route_first_overflow_allowed} {
    write_db $out/groute_first.odb
    error "$edges overflowed edges on the first routes, see $out/congestion.rpt"
  }
}

set hold_options {}
if {[info exists eco_max_buffer_percent]} { lappend hold_options -max_buffer_percent $eco_max_buffer_percent }

# Repair on the routes' parasitics, rerouting only what moved. A second
# round repairs what the new buffers' own routes cost, which the first
# round can only estimate.
set reroute_whole [expr {[info exists route_reroute_whole] && $route_reroute_whole}]
if {![info exists route_overflow_allowed]} { set route_overflow_allowed 0 }

# Stop if more edges overflow than the level leaves to the detailed router
proc check_overflow {report allowed} {
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: $edges overflowed edges after repair, $allowed allowed"
  if {$edges > $allowed} { error "$edges overflowed edges after repair, see $report" }
}
# A level can repair slew and load with a margin here, for the wires that
# detailed routing lengthens
set design_margins {}
if {[info exists route_slew_margin]} { lappend design_margins -slew_margin $route_slew_margin }
if {[info exists route_cap_margin]} { lappend design_margins -cap_margin $route_cap_margin }
if {[info exists route_max_wire_length]} { lappend design_margins -max_wire_length $route_max_wire_length }
# A level can bound each repair, so that it touches only the nets and
# endpoints that miss
set setup_options {-repair_tns 100 -max_passes 2000}
if {[info exists route_setup_options]} { set setup_options $route_setup_options }
if {[info exists route_hold_options]} { set hold_options $route_hold_options }
if {[info exists route_design_options]} { lappend design_margins {*}$route_design_options }
set legalize_options {}
if {[info exists legalize_max_displacement]} { set legalize_options [list -max_displacement $legalize_max_displacement] }

# A level can legalize only the repair's new and resized cells, with every
# other cell locked in place, so that the incremental reroute takes only
# their nets
set changed_only [expr {[info exists route_legalize_changed_only] && $route_legalize_changed_only}]
proc lock_unchanged {before} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}
proc restore_status {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
  }
}

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  repair_design {*}$design_margins
  report_corner_timing groute_round${round}_design
  repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
  report_corner_timing groute_round${round}_setup
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$hold_options
  if {$reroute_whole} {
    if {$changed_only} { set status [lock_unchanged $before] }
    detailed_placement {*}$legalize_options
    if {$changed_only} { restore_status $status }
    empty_report $out/congestion_repaired.rpt
    with_partitions_as_cells {
      global_route -congestion_report_file $out/congestion_repaired.rpt -congestion_iterations $congestion_iterations -allow_congestion
    }

    # Leave the overflow to the stop limits where the level sets them, so
    # that the stopped database is kept to look at
    if {!([info exists route_stop_limits] && $route_stop_limits)} {
      check_overflow $out/congestion_repaired.rpt $route_overflow_allowed
    }
  } else {
    with_partitions_as_cells { global_route -start_incremental }
    if {$changed_only} { set status [lock_unchanged $before] }
    detailed_placement {*}$legalize_options
    if {$changed_only} { restore_status $status }
    empty_report $out/congestion_repaired.rpt
    with_partitions_as_cells { global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt }
  }
  estimate_parasitics -global_routing
  report_corner_timing groute_round$round
}
run_hook repair
check_placement -verbose

# Check antennas. ASAP7's technology LEF has no antenna rules and its
# library no diode, so there is nothing to repair.
check_antennas -report_file $out/groute_antennas.rpt

# Report
estimate_parasitics -global_routing
report_corner_timing groute
report_stage_timing groute
report_cell_mix $out/groute_cells.txt
check_vt_mix

# Stop before detailed routing where the level asks for clean global
# routes and timing within its limits, and keep the database to look at
if {[info exists route_stop_limits] && $route_stop_limits} {
  set report [expr {$route_repair_rounds > 0 ? "$out/congestion_repaired.rpt" : "$out/congestion.rpt"}]
  set misses {}
  if {[catch {check_overflow $report $route_overflow_allowed} message]} { lappend misses $message }
  set setup [sta::worst_slack -max -corner SS]
  set hold [sta::worst_slack -min -corner FF]

  # Judge setup without the endpoints that the level leaves out, such as
  # outputs timed at the func period here and at 10 ns in shift mode alone
  if {[info exists route_stop_ignored_endpoints]} {
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set ignored 0
      foreach pattern $route_stop_ignored_endpoints {
        if {[string match $pattern $endpoint]} { set ignored 1 }
      }
      if {$ignored} continue
      set setup [get_property $path slack]
      break
    }
  }
  if {$setup < $route_slack_allowed} { lappend misses [format "setup at SS %.1f ps" $setup] }
  if {$hold < $route_slack_allowed} { lappend misses [format "hold at FF %.1f ps" $hold] }
  if {[llength $misses]} {
    write_guides $out/groute_stopped.guide
    write_db $out/groute_stopped.odb
    error "global routes not ready for detailed routing: [join $misses {, }] (allowed: $route_overflow_allowed edges, $route_slack_allowed ps)"
  }
}

write_guides $out/groute.guide
write_db $out/groute.odb
