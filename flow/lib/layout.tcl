# Floorplan procedures

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Ports whose names match any of the patterns, in the order given
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $found} { lappend found $name }
    }
  }
  return $found
}

# Pin slots on every second track of the layers along one die edge,
# between two coordinates in microns
proc edge_slots {edge layers from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {top bottom}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position >= $from && $position <= $to} {
        if {$index % 2 == 0} { lappend slots [list $position $layer_name] }
        incr index
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spread pins evenly over the slots of an edge segment, in order. An edge
# inside the outline's box, such as a notch's, gives its coordinate as at.
proc place_pin_row {pins edge layers from to {at ""}} {
  set slots [edge_slots $edge $layers $from $to]
  set count [llength $pins]
  if {$count == 0} return
  if {$count > [llength $slots]} {
    error "[llength $slots] slots on the $edge edge from $from to $to cannot take $count pins"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step + $step / 2)}]] position layer
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      top { set edge_at [expr {double([$die yMax]) / $dbu}] }
      bottom { set edge_at [expr {double([$die yMin]) / $dbu}] }
      left { set edge_at [expr {double([$die xMin]) / $dbu}] }
      right { set edge_at [expr {double([$die xMax]) / $dbu}] }
    }
    if {$at ne ""} { set edge_at $at }

    # Centre each pin half its length inside the edge
    set length 0.2
    switch $edge {
      top { set location [list $position [expr {$edge_at - $length / 2}]] }
      bottom { set location [list $position [expr {$edge_at + $length / 2}]] }
      left { set location [list [expr {$edge_at + $length / 2}] $position] }
      right { set location [list [expr {$edge_at - $length / 2}] $position] }
    }
    if {$edge in {top bottom}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -pin_size $size -placed_status
  }
}

# Partition grid: followpin rails on M1 and M2 and M5 straps that carry the
# supply pins, joined to the SRAMs' M4 pins where they cross them
proc partition_grid {strap_width strap_pitch macro_names keepout {strap_offset ""}} {
  if {$strap_offset eq ""} { set strap_offset [expr {$strap_pitch / 4}] }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.096 \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  if {[llength $macro_names]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names \
      -halo [list $keepout $keepout $keepout $keepout]
    add_pdn_connect -grid sram -layers {M4 M5}
  }
  pdngen
}

# Bit names of a bus slice, most significant first
proc bus_bits {name low high} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Stop if a port has no pin shape yet
proc check_pins_placed {} {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      puts "floorplan: port [$bterm getName] has no pin"
      incr missing
    }
  }
  if {$missing} { error "$missing ports have no pin" }
}
