# Slew ECO with new wires on the routed database

source flow/lib/repair_session.tcl
source flow/lib/eco_edit.tcl
source flow/$level/route.tcl
source flow/$level/eco_route.tcl
if {![info exists eco_route_reroute] || !$eco_route_reroute} {
  puts "route: no slew ECO with new wires for $level"
  exit
}

# The routing settings pin eight threads for the full route; this session
# routes a handful of nets and keeps to the flow's thread count
set_thread_count $threads

read_db $out/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on the extracted wires, which the flavour swaps kept
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
foreach corner $session_corners {
  read_spef -corner $corner $out/route.spef
}
read_tree_sdc $sdc_file merged
leave_scan_enable_setup_to_shift
report_corner_timing eco_reroute_before

proc um {dbu_value} { return [expr {double($dbu_value) / $::dbu}] }

proc path_slack {pin path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -through $pin]
  if {[llength $ends] == 0} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}

proc worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Pins over the slew limit, each with its limit, by net
proc slew_violators {} {
  set found [dict create]
  foreach violation [slew_violations [file join $::out eco_reroute_slew.rpt]] {
    lassign $violation pin net limit
    dict lappend found [get_full_name $net] [list $pin $limit]
  }
  return $found
}

# Free width to the right of a placed cell in its row, in DBU
proc free_right {inst} {
  set box [$inst getBBox]
  set x [$box xMax]
  set reach [expr {$x + 2 * $::dbu}]
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax]} {
      set reach [expr {min($reach, [$row_box xMax])}]
    }
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= $x || [$other_box xMin] >= $reach} continue
    set reach [$other_box xMin]
  }
  foreach blockage [$::block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMax] <= [$box yMin] || [$blockage_box yMin] >= [$box yMax]} continue
    if {[$blockage_box xMax] <= $x || [$blockage_box xMin] >= $reach} continue
    set reach [expr {max($x, [$blockage_box xMin])}]
  }
  return [expr {$reach - $x}]
}

# Keep a change only where the paths through the given pins keep both
# margins, or lose nothing where they already missed one. New pins must
# keep both.
proc keeps_margins {pins before} {
  foreach pin $pins {
    set setup [path_slack $pin max SS]
    set hold [path_slack $pin min FF]
    set setup_before $::eco_route_setup_margin
    set hold_before $::eco_route_hold_margin
    if {[dict exists $before [get_full_name $pin]]} {
      lassign [dict get $before [get_full_name $pin]] setup_before hold_before
    }
    if {$setup < min($::eco_route_setup_margin, $setup_before)} { return 0 }
    if {$hold < min($::eco_route_hold_margin, $hold_before)} { return 0 }
  }
  return 1
}

proc slacks_of {pins} {
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks [get_full_name $pin] [list [path_slack $pin max SS] [path_slack $pin min FF]]
  }
  return $slacks
}

# Size a buffer up in place, into the free sites on its right, so that its
# placement and its neighbours stay
proc try_resize {inst_name net_name limit} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set old_cell [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $old_cell -> flavour]} { return "" }
  set room [expr {[[$inst getMaster] getWidth] + [free_right $inst]}]
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells $inst_name]]]
  set pins [get_pins -of_objects [get_cells $inst_name]]
  set before [slacks_of $pins]
  set target [expr {$limit - $::eco_reroute_resize_margin}]
  foreach base $::eco_reroute_resize_cells {
    set new_cell ${base}_ASAP7_75t_$flavour
    if {$new_cell eq $old_cell} continue
    set master [[ord::get_db] findMaster $new_cell]
    if {$master eq "NULL" || [$master getWidth] > $room} continue
    replace_cell $inst_name $new_cell
    set slew [worst_slew $nets]
    if {$slew <= $target && [keeps_margins $pins $before]} {
      puts [format "eco: %s from %s to %s in place for %s, slew %.1f ps" $inst_name $old_cell $new_cell $net_name $slew]
      return $new_cell
    }
    replace_cell $inst_name $old_cell
  }
  return ""
}

# Estimate a net on its placement, with the wire's resistance and
# capacitance per micron scaled
proc estimate_scaled {nets scale} {
  set resistance [sta::resistance_sta_ui [expr {$::wire_resistance * 1e-6 * $scale}]]
  set capacitance [sta::capacitance_sta_ui [expr {$::wire_capacitance * 1e-6 * $scale}]]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  foreach net $nets { est::estimate_parasitic_net $net }
  sta::delays_invalid
}

# Insert a buffer with the first listed cell and the given insert_buffer
# options, then try each listed cell in its place until the condition,
# evaluated in the caller, holds. Each trial is timed with the two nets
# estimated on their placement, scaled by what the router made of the whole
# net against its own estimate. The caller's buffer, nets and scale name
# the trial buffer, its two nets and that scale. Returns the kept buffer's
# name and cell, whose new net takes the old net's guides later, or
# nothing, with the buffer removed.
proc trial_buffer {cells net_name options condition} {
  upvar 1 buffer buffer nets nets scale scale
  set routed [[get_nets $net_name] wire_capacitance SS max]
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] {*}$options]
  set name [get_full_name $buffer]
  set nets [get_nets -of_objects [get_pins -of_objects $buffer]]
  foreach other $nets {
    if {[get_full_name $other] ne $net_name} { set new_net $other }
  }
  estimate_scaled $nets 1.0
  set estimated [expr {[[lindex $nets 0] wire_capacitance SS max] + [[lindex $nets 1] wire_capacitance SS max]}]
  set scale [expr {max(1.0, $routed / max($estimated, 1e-18))}]
  set chosen ""
  foreach cell $cells {
    if {$cell ne [lindex $cells 0]} { replace_cell $name $cell }
    estimate_scaled $nets $scale
    if {[uplevel 1 [list expr $condition]]} {
      set chosen $cell
      break
    }
  }
  estimate_scaled {} 1.0
  if {$chosen eq ""} {
    remove_buffers [get_cells $name]
    return {}
  }
  # Note the nets by their database names, which keep the escapes that a
  # name through a hierarchy or a macro pin's bus carries (R14b stopped on
  # a delay cell in front of an SRAM's data pin)
  lappend ::guide_sources [[sta::sta_to_db_net $new_net] getName] \
    [[sta::sta_to_db_net [get_nets $net_name]] getName]
  return [list $name $chosen]
}

# A point halfway along a net's global route from its driver to its
# farthest load, found by walking the net's guides, which join where they
# touch on one layer or overlap on neighbouring ones. Empty where the
# guides do not join the two pins.
proc route_midpoint {net_name driver load} {
  set guides {}
  foreach guide [[$::block findNet $net_name] getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $guides]
  set ends {}
  foreach pin [list $driver $load] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $guides $i] level x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found $i }
    }
    if {$found eq {}} { return {} }
    lappend ends $found
  }
  lassign $ends starts goals

  # Shortest walk between box centres
  set distance [dict create]
  set previous [dict create]
  set queue {}
  foreach i $starts {
    dict set distance $i 0
    lappend queue [list 0 $i]
  }
  set reached ""
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] here i
    set queue [lrange $queue 1 end]
    if {$here > [dict get $distance $i]} continue
    if {$i in $goals} {
      set reached $i
      break
    }
    lassign [lindex $guides $i] level x0 y0 x1 y1
    for {set j 0} {$j < $count} {incr j} {
      lassign [lindex $guides $j] other_level u0 v0 u1 v1
      if {abs($level - $other_level) > 1 || $u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} continue
      if {$level != $other_level && ($u0 == $x1 || $u1 == $x0 || $v0 == $y1 || $v1 == $y0)} continue
      set step [expr {abs($u0 + $u1 - $x0 - $x1) / 2 + abs($v0 + $v1 - $y0 - $y1) / 2}]
      set there [expr {$here + $step}]
      if {![dict exists $distance $j] || $there < [dict get $distance $j]} {
        dict set distance $j $there
        dict set previous $j $i
        lappend queue [list $there $j]
      }
    }
  }
  if {$reached eq ""} { return {} }

  # Back from the load to the box at half the length
  set half [expr {[dict get $distance $reached] / 2}]
  set i $reached
  while {[dict exists $previous $i] && [dict get $distance $i] > $half} {
    set i [dict get $previous $i]
  }
  lassign [lindex $guides $i] level x0 y0 x1 y1
  return [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] [um [dict get $distance $reached]]]
}

# Buffer the far loads of a net halfway along its global route, taking the
# smallest listed buffer that brings both nets under the target and keeps
# the margins, or none. Nets that leave the crowded north band detour far
# south (_18410_ runs 108 um for 38 um between its pins), so a buffer on
# the straight line between the pins sits off the route: the driver's
# side then went out along the old guides and back, to 26.7 fF. Beside
# its driver in the north-east corner, a buffer left the detailed router
# four violations past 25 passes.
proc try_buffer {driver net_name limit} {
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set far ""
  set farthest -1
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set load_box [[sta::sta_to_db_pin $load] getBBox]
    set reach [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
    if {$reach > $farthest} {
      set farthest $reach
      set far $load
    }
  }
  set midpoint [route_midpoint $net_name $driver $far]
  if {[llength $midpoint]} {
    lassign $midpoint x y length
    puts [format "eco: %s runs %.0f um along its guides from %s to %s" $net_name $length \
      [get_full_name $driver] [get_full_name $far]]
  }

  # The buffer takes the loads nearer the farthest one than the driver
  set far_box [[sta::sta_to_db_pin $far] getBBox]
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set load_box [[sta::sta_to_db_pin $load] getBBox]
    set to_far [expr {abs([$load_box xMin] - [$far_box xMin]) + abs([$load_box yMin] - [$far_box yMin])}]
    set to_driver [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
    if {$to_far <= $to_driver} { lappend loads $load }
  }
  set pins [get_pins -of_objects [get_nets $net_name]]
  set before [slacks_of $pins]
  set target [expr {$limit - $::eco_reroute_buffer_margin}]

  set net_option {}
  if {[llength $loads] > 1} { set net_option [list -net $net_name] }
  set options [list {*}$net_option -load_pins $loads -location [list $x $y] \
    -buffer_name slew_buffer_ -net_name slew_net_]
  set condition {[set slew [worst_slew $nets]] <= $target &&
    [keeps_margins [concat $pins [get_pins -of_objects $buffer]] $before]}
  lassign [trial_buffer $::eco_reroute_buffers $net_name $options $condition] name chosen
  if {$name eq ""} {
    puts [format "eco: no buffer at (%.1f, %.1f) brings %s under %.0f ps with the margins kept" \
      $x $y $net_name $target]
    return ""
  }
  puts [format "eco: %s, a %s at (%.1f, %.1f), drives %d loads of %s, slew %.1f ps on wires %.1f times the estimate" \
    $name $chosen $x $y [llength $loads] $net_name $slew $scale]
  return $name
}

# Put a delay cell in front of an endpoint that misses the hold margin at
# FF, beside the endpoint, taking the smallest listed cell that meets the
# margin and keeps setup at SS, or none
proc try_hold_buffer {pin} {
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set options [list -load_pins [list $pin] -location [list $x $y] -buffer_name eco_hold_ -net_name eco_hold_net_]
  set condition {[set hold [path_slack $pin min FF]] >= $::eco_route_hold_margin &&
    [path_slack $pin max SS] >= $::eco_route_setup_margin}
  lassign [trial_buffer $::eco_reroute_hold_buffers $net_name $options $condition] name chosen
  if {$name eq ""} {
    puts "eco: no delay cell in front of [get_full_name $pin] meets hold with setup kept"
    return ""
  }
  puts [format "eco: %s, a %s in front of %s, hold %.1f ps at FF" $name $chosen [get_full_name $pin] $hold]
  return $name
}

# Note each cell's master and place, to find what the ECO touched
note_cells before status

# Make the setup ECO's resizes that the swap step could not, keeping each
# only where the margins hold. A cell without room beside it is moved to
# the nearest free sites by the legalization below, with every unchanged
# cell locked (R17: two of three had no room in place, and setup stayed
# at -2.3 ps with the third alone).
set setup_resized 0
set resize_list [file join $out eco_resizes.txt]
if {[file exists $resize_list]} {
  set channel [open $resize_list]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line inst_name was new_cell
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: $inst_name of $resize_list is not in the design" }
    set old_cell [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $old_cell {} old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_base
    if {$old_base ne $was_base} { error "eco: $inst_name is $old_cell, not a flavour of $was" }
    set master [[ord::get_db] findMaster $new_cell]
    if {$master eq "NULL"} { error "eco: no cell $new_cell for $inst_name" }
    set pins [get_pins -of_objects [get_cells $inst_name]]
    set slacks [slacks_of $pins]
    replace_cell $inst_name $new_cell
    if {[keeps_margins $pins $slacks]} {
      puts "eco: $inst_name from $old_cell to $new_cell for setup"
      incr setup_resized
    } else {
      replace_cell $inst_name $old_cell
      puts "eco: $inst_name as $new_cell loses a margin, left as $old_cell"
    }
  }
  close $channel
}
puts "route: $setup_resized cells resized for setup"

# Resize buffers that drive a net over the limit where their row has room
set resized 0
set unresolved {}
dict for {net_name entries} [slew_violators] {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: $net_name has no single driving pin, left as it is"
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $driver]]
  set cell [get_property [get_cells $inst_name] ref_name]
  if {[regexp {^(ICG|DHL|DLL)} $cell] || [regexp {^(clkbuf|clkload|delaybuf|late_clock)} $inst_name]} continue
  set limit [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  if {[regexp {^(BUF|HB)} $cell] && [try_resize $inst_name $net_name $limit] ne ""} {
    incr resized
    continue
  }
  lappend unresolved $net_name $driver $limit
}

# Buffer the other drivers' nets
set wire_resistance [est::wire_signal_resistance SS]
set wire_capacitance [est::wire_signal_capacitance SS]
set guide_sources {}
set buffered 0
foreach {net_name driver limit} $unresolved {
  if {[try_buffer $driver $net_name $limit] ne ""} { incr buffered }
}
puts "route: $resized drivers resized in place and $buffered nets buffered for slew"

# Delay the endpoints still short of the hold margin at FF, which the
# flavour swaps before this session could not slow further
set short {}
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $eco_route_hold_margin] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
set held 0
foreach pin_name $short {
  set pin [get_pins $pin_name]
  if {[path_slack $pin min FF] >= $eco_route_hold_margin} continue
  if {[try_hold_buffer $pin] ne ""} { incr held }
}
puts "route: $held endpoints given a delay cell for hold"
report_corner_timing eco_reroute_estimated
if {$setup_resized + $resized + $buffered + $held == 0} {
  write_db $out/eco.odb
  exit
}

# Legalize the new and resized cells with every other cell locked in place
legalize_new_cells $before $status free

# Give each new net the guides of the net it was split from: the detailed
# router leaves a net without guides unrouted, and reports no violation
# for it. The buffer stands on those guides, so each side routes along its
# share of the old route.
foreach {new_name old_name} $guide_sources {
  set new_net [$block findNet $new_name]
  foreach guide [[$block findNet $old_name] getGuides] {
    set copy [odb::dbGuide_create $new_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
  puts "eco: $new_name takes the [llength [$new_net getGuides]] guides of $old_name"
}

# Drop the wires of every net on a new or resized cell, and route them
# again. The detailed router keeps every other wire unless a new cell or
# route crowds it.
set touched [drop_changed_wires $before]
foreach name [dict keys $touched] { puts "eco: route $name" }
puts "route: [dict size $touched] nets to route"

route_dropped_nets $out/eco_reroute_drc.rpt "the slew ECO"
set antennas [check_antennas -report_file $out/eco_reroute_antennas.rpt]
puts "route: $antennas antenna violations after the slew ECO"
if {$antennas > 0} {
  write_db $out/eco_failed.odb
  error "the slew ECO left $antennas antenna violations, see $out/eco_reroute_antennas.rpt"
}
if {![design_is_routed -verbose]} {
  write_db $out/eco_failed.odb
  error "the slew ECO left nets unrouted"
}
report_cell_mix $out/eco_cells.txt
check_vt_mix

write_db $out/eco.odb
