# Timing ECO on the routed database

source flow/lib/repair_session.tcl
source flow/lib/eco_edit.tcl
source flow/lib/partition_routing.tcl
source flow/$level/route.tcl

# A level's settings for this stage alone, kept apart so that changing them
# reruns only this stage
if {[file exists flow/$level/eco_route.tcl]} { source flow/$level/eco_route.tcl }
read_db $out/route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the extracted wires of the routed database. Estimate first, so
# that the repairs judge each net they change by its placement rather than
# by wire load models, which count no wire and let a small buffer drive a
# long net.
estimate_parasitics -placement
foreach corner $session_corners {
  read_spef -corner $corner $out/route.spef
}
read_tree_sdc $sdc_file merged
leave_scan_enable_setup_to_shift
report_corner_timing eco_before

# Keep the routed database as it is where the partition's settings say so
if {[info exists eco_repair] && !$eco_repair} {
  puts "route: no ECO for $level"
  write_db $out/eco.odb
  exit
}

# Note each cell's master, place and status, to find what the repair touched
set block [ord::get_db_block]
note_cells before status

# Take out any fill, which the final stage places again. A level can limit
# the repair to moves that keep every wire, such as swapping a cell for
# another threshold flavour in place (eco_route_moves = vt_swap). This
# session then only finds the swaps and lists them, and the stage's next
# step makes them on the routed database in a session of its own
# (flow/lib/eco_swap.tcl): made here, through the resizer and the
# incremental global router that it calls back, the swaps tore the wires
# of the swapped cells' 17 nets (run A7), and without that router the
# resizer crashed (run A8a).
set moves_only [info exists eco_route_moves]
file delete -force $out/eco_swaps.txt $out/eco_resizes.txt
remove_fillers
with_partitions_as_cells { global_route -start_incremental }

# Give each listed group of clock pins a buffer of its own on its leaf net
if {[info exists eco_clock_groups]} {
  foreach {name net_name pattern} $eco_clock_groups {
    set pins {}
    set xs 0
    set ys 0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] ne "input"} continue
      set pin_name [string map {\\ {}} [get_full_name $pin]]
      if {![string match $pattern $pin_name]} continue
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend pins $pin
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $pins] == 0} { error "no pins of $pattern on $net_name" }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double($xs) / [llength $pins] / $dbu}]
    set y [expr {double($ys) / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell $eco_clock_buffer -net $net_name -load_pins $pins \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
    puts "eco: [llength $pins] pins of $pattern on their own $eco_clock_buffer at ($x, $y)"
  }
}

# Repair slew, load and long wires on the extracted parasitics, then
# setup, then hold
if {![info exists eco_max_wire_length]} { set eco_max_wire_length 0 }
if {![info exists eco_slew_margin]} { set eco_slew_margin 0 }
if {![info exists eco_cap_margin]} { set eco_cap_margin 0 }
# A level can leave slew and load as they are here, and repair the routed
# database's timing to margins of its own, smaller than those of the
# earlier stages, so that the ECO touches few nets
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
if {[info exists eco_route_setup_margin]} { set setup_margin $eco_route_setup_margin }
if {[info exists eco_route_hold_margin]} { set hold_margin $eco_route_hold_margin }
# Swap a cell for another flavour, and keep the swap only where the paths
# through the given pin keep the margin at the given corner: setup (max)
# or hold (min)
proc try_flavour_swap {inst_name old_cell new_cell pin_name path_delay corner margin reason} {
  replace_cell $inst_name $new_cell
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -through [get_pins $pin_name]]
  if {[llength $ends] && [get_property [lindex $ends 0] slack] < $margin} {
    replace_cell $inst_name $old_cell
    return 0
  }
  puts "eco: $inst_name from $old_cell to $new_cell for $reason"
  return 1
}

# Slow the data paths that miss hold at the fast corner by swapping cells
# on them for a slower threshold flavour in place (SL to L, L to R),
# nearest the endpoint first, keeping each swap only where setup at the
# slow corner keeps its margin through the swapped cell. Clock gates and
# the clock tree's buffers are left alone. The resizer's hold repair only inserts
# buffers, which a routed database cannot take without new wires.
proc hold_flavour_swaps {hold_margin setup_margin} {
  set slower {SL L L R}
  set swaps 0
  for {set round 0} {$round < 10} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      set pins [[$path_end path] pins]
      set found ""
      for {set i [expr {[llength $pins] - 2}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> base flavour]} continue
        if {[regexp {^(ICG|DHL|DLL)} $cell] || [regexp {^(clkbuf|clkload|delaybuf|late_clock)} [get_full_name $inst]]} continue
        set found [list [get_full_name $inst] $cell $base[dict get $slower $flavour] [get_full_name $pin]]
        break
      }
      if {$found ne "" && $found ni $candidates} { lappend candidates $found }
    }
    set made 0
    foreach candidate $candidates {
      lassign $candidate inst_name old_cell new_cell pin_name
      if {[get_property [get_cells $inst_name] ref_name] ne $old_cell} continue
      incr made [try_flavour_swap $inst_name $old_cell $new_cell $pin_name max SS $setup_margin hold]
    }
    incr swaps $made
    if {$made == 0} break
  }
  puts "eco: $swaps cells swapped to a slower flavour for hold"
}

# Speed up the drivers of nets over the slew limit by swapping them for a
# faster threshold flavour in place (R to L, L to SL), keeping each swap
# only where hold at the fast corner keeps its margin through the driver.
# A faster flavour of the same cell drives the same routed wire harder.
proc slew_flavour_swaps {hold_margin} {
  set faster {R L L SL}
  set swaps 0
  set report [file join $::out eco_slew.rpt]
  for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    foreach violation [slew_violations $report] {
      lassign $violation pin net
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst_name [get_full_name [get_cells -of_objects $driver]]
        set entry [list $inst_name [get_full_name $driver]]
        if {$entry ni $drivers} { lappend drivers $entry }
      }
    }
    set made 0
    foreach entry $drivers {
      lassign $entry inst_name driver_name
      set old_cell [get_property [get_cells $inst_name] ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $old_cell -> base flavour]} continue
      if {[regexp {^(ICG|DHL|DLL)} $old_cell] || [regexp {^(clkbuf|clkload|delaybuf|late_clock)} $inst_name]} continue
      set new_cell $base[dict get $faster $flavour]
      incr made [try_flavour_swap $inst_name $old_cell $new_cell $driver_name min FF $hold_margin slew]
    }
    incr swaps $made
    if {$made == 0} break
  }
  puts "eco: $swaps cells swapped to a faster flavour for slew"
}

if {$moves_only} {
  repair_timing -setup -setup_margin $setup_margin -sequence $eco_route_moves -repair_tns 100 -max_passes 2000
  if {[info exists eco_route_slew_swaps] && $eco_route_slew_swaps} {
    slew_flavour_swaps $hold_margin
  }
  if {[info exists eco_route_hold_swaps] && $eco_route_hold_swaps} {
    hold_flavour_swaps $hold_margin $setup_margin
  }
} else {
  repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 2000
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
report_corner_timing eco_repaired

# Legalize only the new and resized cells, with the others locked in place
legalize_new_cells $before $status free

# Drop the wires of every net on a new, moved or resized cell, so that the
# detailed router routes them again from their new guides. Cells swapped in
# place for another threshold flavour keep theirs.
set touched [drop_changed_wires $before swapped]
puts "route: $swapped cells swapped for another flavour in place, [dict size $touched] nets to route again"
# List the flavour swaps for the swap step. The resizer's last pass can
# also size cells up (run R17: 5 of its 8 changes), which
# moves pins: list those for the session with new wires
# (flow/lib/eco_reroute.tcl), which resizes them in place where the row
# has room.
if {$moves_only} {
  set swaps [open $out/eco_swaps.txt w]
  set resizes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set was [lindex [dict get $before $name] 0]
    set master [[$inst getMaster] getName]
    if {$was eq $master} continue
    regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_base
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    if {$was_base eq $base} {
      puts $swaps [list $name $master]
    } else {
      lappend resizes [list $name $was $master]
    }
  }
  close $swaps
  puts "route: $swapped swaps listed in $out/eco_swaps.txt"
  if {[llength $resizes]} {
    if {!([info exists eco_route_reroute] && $eco_route_reroute)} {
      error "the ECO's moves resized [llength $resizes] cells, and $level has no session with new wires"
    }
    set channel [open $out/eco_resizes.txt w]
    foreach entry $resizes {
      puts $channel $entry
      puts "eco: [lindex $entry 0] from [lindex $entry 1] to [lindex $entry 2] left to the session with new wires"
    }
    close $channel
  }
  exit
}
# The routed nets fill the global router's view of the old guides, so it
# reports congestion that the detailed router does not meet: allow it
with_partitions_as_cells { global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco.rpt }
if {[dict size $touched] == 0} {
  write_db $out/eco.odb
  exit
}

# Route again on M1 to the top layer
route_dropped_nets $out/eco_drc.rpt "the ECO"
report_cell_mix $out/eco_cells.txt
check_vt_mix

write_db $out/eco.odb
