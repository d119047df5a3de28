# Edits on the routed database

# A cell's master and place
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Note each cell's state and placement status in the two named dicts
proc note_cells {states_name statuses_name} {
  upvar 1 $states_name states $statuses_name statuses
  set states [dict create]
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
}

# Legalize the new cells with the noted ones locked in place, then give the
# noted cells their statuses back. With changed free, a noted cell that the
# edit resized or moved is legalized too.
proc legalize_new_cells {states statuses changed} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || ![$inst isPlaced]} continue
    if {$changed eq "free" && [dict get $states $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
  }
  check_placement -verbose
}

# True where a cell was only swapped for another threshold flavour in place
proc same_but_flavour {was now} {
  lassign $was was_master was_x was_y
  lassign $now now_master now_x now_y
  if {$was_x != $now_x || $was_y != $now_y} { return 0 }
  regsub {_ASAP7_75t_(R|L|SL)$} $was_master {} was_base
  regsub {_ASAP7_75t_(R|L|SL)$} $now_master {} now_base
  return [expr {$was_base eq $now_base}]
}

# Drop the wires of every signal net on a cell that is new or changed since
# the note, so that the detailed router routes them again, and return those
# nets by name. Given a variable name, a cell swapped in place for another
# flavour of itself keeps its wires, since its footprint and pins stay, and
# the variable counts such cells.
proc drop_changed_wires {states {swapped_name ""}} {
  if {$swapped_name ne ""} {
    upvar 1 $swapped_name swapped
    set swapped 0
  }
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $states $name] && [dict get $states $name] eq $now} continue
    if {$swapped_name ne "" && [dict exists $states $name] && [same_but_flavour [dict get $states $name] $now]} {
      incr swapped
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $nets
}

# Pins over the slew limit, written to the report and returned as
# {pin net limit} for each pin on a net
proc slew_violations {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set found {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend found [list $pin $net $limit]
  }
  close $channel
  return $found
}

# The nets of the pins that a detailed route stopped on with DRT-1231 (a
# pin without access point), found in the router's output
proc pins_without_access {said} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $said] {
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set term_name [string range $pin_name [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no cell $inst_name for the pin $pin_name that the router named" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: the pin $pin_name that the router named has no net" }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

# Route the nets whose wires were dropped, on M1 or the level's own bottom
# layer to the top layer with the detailed router alone, and stop on any
# violation left. Where the router stops on a pin without access point
# (DRT-1231), on a net that the edit did not touch, that net's wires are
# dropped too and the route runs again, up to three times; 'signoff help
# closing' gives this remedy. A21's slew ECO stopped so on the scan enable
# pin of a flop beside its one new buffer.
proc route_dropped_nets {drc_report edit} {
  global max_routing_layer route_end_iteration out
  set bottom_layer M1
  if {[info exists ::route_bottom_layer]} { set bottom_layer $::route_bottom_layer }
  set_routing_layers -signal $bottom_layer-$max_routing_layer -clock $bottom_layer-$max_routing_layer
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]
    set said [utl::teeStringEnd]
    if {!$failed} break
    set nets [pins_without_access $said]
    if {[dict size $nets] == 0 || $attempt >= 3} {
      write_db $out/eco_failed.odb
      error "${edit}'s detailed routing stopped: $message"
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "route: $edit stopped on a pin without access point on net $name; its wires are dropped and the route runs again"
    }
  }
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after $edit"
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    error "${edit}'s detailed routing left $violations violations, see $drc_report"
  }
}
