# Tile clock tree settings

# Buffers, LVT like the flops, with the widest at the root
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L

# Estimate clock trunks on M6, where they are routed
set cts_wire_layer M6

# The tile's own trunks reach the partitions' clk pins (build_clock_trunks
# below), so no pin is held off the tree
set cts_late_macro_pins {}
set cts_ndr none

# Legalize with the placement stage's reach in the tree and repair stages
# too. The tile's rows lie only in narrow channels, and a channel that takes
# the tree's buffers at 70% utilization has no free site within the default
# reach of 27 um, so legalization stops with DPL-0036.
set legalize_max_displacement {2000 400}

# The tree follows the data flow. A root buffer at the clk pin on the notch
# corner feeds each partition's clk pin through a buffer of its own, and a
# trunk that runs along the band in two branches: west to the crossing and
# the band's west end, east over the lock partition to the east channel.
# Each trunk buffer feeds the tap buffers of its stretch of channel, and
# the tree builder builds only the local trees below the taps and below
# the clock gates. clk_reg gets a root at its pin and a tap for each
# configuration copy. Trunk nets are routed on M6 and M7 at twice the
# spacing.
set tree_start build_clock_trunks
set tree_finish balance_clock_tree
set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx4_ASAP7_75t_L
set feed_buffer BUFx8_ASAP7_75t_L
set clock_trunk_layers M6-M7
set clock_trunk_rule clock_trunk

# Balance to within 8 ps of the target with chains of delay cells, longest
# first, each with its delay in ns at SS on a short wire. With the
# smallest buffer alone the gated trees took 850 buffers (run K30a).
set balance_cells {HB4xp67_ASAP7_75t_L 0.052 HB2xp67_ASAP7_75t_L 0.029 BUFx2_ASAP7_75t_L 0.019}
set balance_tolerance 0.008
set balance_rounds 6

# Lockup latch at each hop between the test clocks, open while its clock is
# low, LVT like the flops
set lockup_latch DLLx1_ASAP7_75t_L

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Channel centres and edges of the tile, in microns, from the partitions'
# placed footprints
proc tile_geometry {} {
  set block [ord::get_db_block]
  set accesses {}
  set lock ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "gmu_access"} { lappend accesses [$inst getBBox] }
    if {$master eq "gmu_lock"} { set lock [$inst getBBox] }
  }
  if {[llength $accesses] != 4 || $lock eq ""} { error "clock: the tile's partitions are not all placed" }
  set xs {}
  set ys {}
  foreach box $accesses {
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set die [$block getDieArea]
  set g [dict create]
  dict set g crossing_x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  dict set g west_edge [lindex $xs end]
  dict set g band_bottom [lindex $ys 1]
  dict set g band_top [lindex $ys 2]
  dict set g band_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  dict set g die_top [microns [$die yMax]]
  dict set g lock_x0 [microns [$lock xMin]]
  dict set g lock_x1 [microns [$lock xMax]]
  dict set g lock_top [microns [$lock yMax]]
  dict set g lock_west_x [expr {([lindex $xs end] + [microns [$lock xMin]]) / 2}]
  dict set g band_lock_y [expr {([microns [$lock yMax]] + [lindex $ys 2]) / 2}]
  dict set g east_x [expr {([microns [$lock xMax]] + [microns [$die xMax]]) / 2}]
  return $g
}

# Trunk buffers of clk, each with the node that feeds it, and the taps,
# each with the trunk node that feeds it and the point whose sinks it
# takes: every sink goes to the nearest such point
proc clock_layout {g} {
  dict with g {}
  set nodes [dict create \
    head [list [expr {$west_edge - 4.0}] $band_y root] \
    west_mid [list [expr {($crossing_x + $west_edge) / 2}] $band_y head] \
    crossing [list $crossing_x $band_y west_mid] \
    west_end [list [expr {$crossing_x / 2}] $band_y crossing] \
    east_mid [list [expr {($lock_x0 + $lock_x1) / 2}] $band_lock_y head] \
    east_end [list $east_x $band_lock_y east_mid]]
  set lower [expr {$lock_top * 0.3}]
  set taps [dict create \
    corner [list [expr {$west_edge - 12.0}] $band_y head] \
    lock_west [list $lock_west_x [expr {$lock_top / 2}] head] \
    band_mid [list [expr {($crossing_x + $west_edge) / 2}] $band_y west_mid] \
    crossing [list $crossing_x $band_y crossing] \
    central_north [list $crossing_x [expr {($band_top + $die_top) / 2}] crossing] \
    central_south [list $crossing_x [expr {$band_bottom / 2}] crossing] \
    band_west [list [expr {$crossing_x / 2}] $band_y west_end] \
    band_lock [list [expr {$lock_x0 + ($lock_x1 - $lock_x0) / 3}] $band_lock_y east_mid] \
    band_lock_east [list [expr {$lock_x0 + 2 * ($lock_x1 - $lock_x0) / 3}] $band_lock_y east_end] \
    east_north [list $east_x [expr {$lock_top - $lower}] east_end] \
    east_south [list $east_x $lower east_end]]
  return [list $nodes $taps]
}

proc nearest_tap {taps x y} {
  set best ""
  dict for {name entry} $taps {
    lassign $entry tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc new_clock_net {name {type CLOCK}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "clock: net $name exists already" }
  $net setSigType $type
  return $net
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "clock: cannot create $name of $master_name" }
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Split one clock's sinks by tap. A clock gate whose flops lie by more than
# one tap gets a copy for each further tap, with the same enable and test
# enable, so that no gated tree spans the tile: one gate of the memory
# port's queue head clocked flops from x = 89 to 295 um (run K27), and the
# leaf that reached the far ones read 517 ps of slew at TT. Returns
# {tap {flops {...} gates {gate {flops}}}}; each gate stands at its flops'
# centre.
proc split_sinks_by_tap {net taps} {
  set block [ord::get_db_block]
  set flops [dict create]
  set gates [dict create]
  set copies 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![string match ICG* [$master getName]]} {
      lassign [centre_of [$inst getBBox]] x y
      dict lappend flops [nearest_tap $taps $x $y] [$inst getName]
      continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach load [$gate_net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [centre_of [[$load getInst] getBBox]] x y
      dict lappend groups [nearest_tap $taps $x $y] $load
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[dict map {tap loads} $groups {llength $loads}]]]
    set first 1
    foreach {tap count} $order {
      set loads [dict get $groups $tap]
      if {$first} {
        set gate $inst
        set first 0
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_$tap"]
        foreach pin {ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set gate_net_copy [new_clock_net "[$inst getName]_${tap}_gclk"]
        [$gate findITerm GCLK] connect $gate_net_copy
        move_pins $loads $gate_net_copy
        incr copies
      }
      lassign [centroid $loads] x y
      $gate setLocation [to_dbu $x] [to_dbu $y]
      $gate setPlacementStatus PLACED
      dict set gates $tap [$gate getName] [lmap load $loads {[$load getInst] getName}]
    }
  }
  set found [dict create]
  foreach tap [lsort -unique [concat [dict keys $flops] [dict keys $gates]]] {
    dict set found $tap flops [expr {[dict exists $flops $tap] ? [dict get $flops $tap] : {}}]
    dict set found $tap gates [expr {[dict exists $gates $tap] ? [dict get $gates $tap] : {}}]
  }
  puts "clock: [$net getName] split over [dict size $found] taps, $copies clock gate copies"
  return $found
}

# Connect each tap's sinks to tap buffers at their centre, fed from the
# given trunk net: one that drives the tap's clock gates directly and one
# for a tree of the builder's to its ungated flops. The builder takes a
# gate's clock pin for a sink and does not see the gated tree behind it,
# so a tree of its own over the gates put them 50 to 100 ps behind the
# ungated flops (run K29), and balancing them took 850 buffers. Returns the
# nets for the builder.
proc make_tap {clock tap sinks trunk_net} {
  set block [ord::get_db_block]
  set nets {}
  foreach {kind suffix master} [list flops _flops $::tap_buffer gates {} $::trunk_buffer] {
    set names [dict get $sinks $kind]
    if {$kind eq "gates"} { set names [dict keys $names] }
    if {[llength $names] == 0} continue
    set iterms [lmap name $names {[$block findInst $name] findITerm CLK}]
    lassign [centroid $iterms] x y
    set buffer [new_buffer $master "${clock}_tap_$tap$suffix" $x $y]
    [$buffer findITerm A] connect $trunk_net
    set net [new_clock_net "${clock}_tap_$tap${suffix}_net"]
    [$buffer findITerm Y] connect $net
    move_pins $iterms $net
    if {$kind eq "flops"} { lappend nets [$net getName] }
    puts [format "clock: %s tap %s at (%.1f, %.1f) um, %d %s" $clock $tap $x $y [llength $names] \
      [expr {$kind eq "gates" ? "clock gates" : "ungated flops"}]]
  }
  return $nets
}

# Build the trunks of clk and clk_reg, ahead of the tree builder. Returns
# the nets that the builder is to build trees on: the taps' and the clock
# gates'.
proc build_clock_trunks {} {
  global clock_taps
  set block [ord::get_db_block]
  set g [tile_geometry]
  lassign [clock_layout $g] nodes taps
  set clock_taps [dict create]
  set tree_nets {}

  # Root at the clk pin, on the band's east end
  set port_net [[$block findBTerm clk] getNet]
  set partition_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend partition_pins $iterm }
  }
  set sinks [split_sinks_by_tap $port_net $taps]
  lassign [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] x y
  set root [new_buffer $::trunk_buffer clk_trunk_root [expr {min($x, [dict get $g west_edge]) - 2.0}] \
    [expr {min($y, [dict get $g band_top]) - 1.0}]]
  [$root findITerm A] connect $port_net
  set trunk_nets [dict create root [new_clock_net clk_trunk_root_net]]
  [$root findITerm Y] connect [dict get $trunk_nets root]

  # Feed each pair of access units, and the lock partition, from the root
  set feeds [dict create]
  foreach iterm $partition_pins {
    lassign [centre_of [$iterm getBBox]] x y
    dict lappend feeds [format %.0f $x] $iterm
  }
  dict for {key pins} $feeds {
    lassign [centroid $pins] x y
    set name "clk_feed_[string map {/ _} [[[lindex $pins 0] getInst] getName]]"
    set y [expr {[llength $pins] > 1 ? [dict get $g band_y] : $y}]
    set x [expr {min($x, [dict get $g lock_x0] - 1.0)}]
    set buffer [new_buffer $::feed_buffer $name $x $y]
    [$buffer findITerm A] connect [dict get $trunk_nets root]
    set net [new_clock_net ${name}_net]
    [$buffer findITerm Y] connect $net
    move_pins $pins $net
    puts [format "clock: %s at (%.1f, %.1f) um feeds %s" $name $x $y [join [lmap pin $pins {[$pin getInst] getName}]]]
  }

  # Trunk buffers, each fed by the node before it
  dict for {node entry} $nodes {
    lassign $entry x y parent
    set buffer [new_buffer $::trunk_buffer clk_trunk_$node $x $y]
    [$buffer findITerm A] connect [dict get $trunk_nets $parent]
    dict set trunk_nets $node [new_clock_net clk_trunk_${node}_net]
    [$buffer findITerm Y] connect [dict get $trunk_nets $node]
  }

  # Taps, on the trunk nodes named in the layout
  dict for {tap tap_sinks} $sinks {
    set parent [lindex [dict get $taps $tap] 2]
    lappend tree_nets {*}[make_tap clk $tap $tap_sinks [dict get $trunk_nets $parent]]
    dict set clock_taps clk $tap $tap_sinks
  }
  if {[llength $tree_nets] == 0} { error "clock: clk reaches no register" }

  # Register clock: a root at its pin and a tap for each configuration
  # copy, west and east of the crossing
  set reg_net [[$block findBTerm clk_reg] getNet]
  set reg_taps [dict create \
    west [list [expr {[dict get $g crossing_x] / 2}] [dict get $g band_y]] \
    east [list [expr {([dict get $g crossing_x] + [dict get $g west_edge]) / 2}] [dict get $g band_y]]]
  set reg_sinks [split_sinks_by_tap $reg_net $reg_taps]
  lassign [centre_of [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]] x y
  set reg_root [new_buffer $::trunk_buffer clk_reg_trunk_root [expr {$x + 1.0}] $y]
  [$reg_root findITerm A] connect $reg_net
  set reg_trunk [new_clock_net clk_reg_trunk_root_net]
  [$reg_root findITerm Y] connect $reg_trunk
  dict for {tap tap_sinks} $reg_sinks {
    lappend tree_nets {*}[make_tap clk_reg $tap $tap_sinks $reg_trunk]
    dict set clock_taps clk_reg $tap $tap_sinks
  }

  # Every clock gate's own net gets a tree too
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
  }

  # Double spacing on the trunks' layers
  set tech [ord::get_db_tech]
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    lappend spacings $name [expr {$name in {M6 M7} ? "*2" : "*1"}]
  }
  create_ndr -name $::clock_trunk_rule -spacing $spacings -width {*1}
  set rule [$block findNonDefaultRule $::clock_trunk_rule]
  set count 0
  foreach net [$block getNets] {
    if {[string match clk*_trunk_*_net [$net getName]]} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "clock: $count trunk nets at twice the spacing on M6 and M7, [llength $tree_nets] nets for the tree builder"
  return $tree_nets
}

proc partition_insertion {partition corner} {
  set channel [open build/$partition/clock_insertion.txt]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $corner} { return [lindex $line 1] }
  }
  error "build/$partition/clock_insertion.txt has no $corner line"
}

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Rising arrival in ns at the first corner, midway between early and late,
# as timed last
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $arrivals] == 0} { return "" }
  return [expr {[lindex [dict values [lindex [dict values $arrivals] 0]] 0] * 1e9}]
}

proc flop_arrival {name} {
  return [pin_arrival [[[ord::get_db_block] findInst $name] findITerm CLK]]
}

# Mean arrival of a group: of its flops, or at its pin plus the group's
# offset, such as a partition's own insertion delay
proc group_mean {group} {
  if {[dict exists $group offset]} {
    return [expr {[pin_arrival [dict get $group pin]] + [dict get $group offset]}]
  }
  set arrivals {}
  foreach name [dict get $group flops] {
    set arrival [flop_arrival $name]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { error "clock: group [dict get $group name] has no clocked flop" }
  return [mean_of $arrivals]
}

proc insert_balance_buffers {iterm chain name} {
  lassign [centre_of [$iterm getBBox]] x y
  set index 0
  foreach master $chain {
    set buffer [new_buffer $master "clk_balance_${name}_$index" $x $y]
    set net [new_clock_net "clk_balance_${name}_${index}_net" SIGNAL]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    move_pins [list $iterm] $net
    incr index
  }
}

# Take out the balance buffer right ahead of a pin
proc remove_balance_buffer {iterm} {
  set net [$iterm getNet]
  set buffer ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {$buffer eq "" || ![string match clk_balance_* [$buffer getName]]} { error "clock: no balance buffer ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Delay cells whose delays, scaled, add up to a gap, longest first
proc delay_chain {gap scale} {
  set chain {}
  set smallest [lindex $::balance_cells end-1]
  foreach {cell delay} $::balance_cells {
    set delay [expr {$delay * $scale}]
    set least [expr {$cell eq $smallest ? $delay / 2 : $delay - $::balance_tolerance / 2}]
    while {$gap >= $least} {
      lappend chain $cell
      set gap [expr {$gap - $delay}]
    }
  }
  return $chain
}

proc chain_delay {chain scale} {
  set total 0.0
  foreach master $chain { set total [expr {$total + [dict get $::balance_cells $master] * $scale}] }
  return $total
}

# Delay each group, by a chain of delay cells ahead of its pin, until its
# mean arrival meets its target. Groups that arrive later than their
# target are left. Chains go in rounds, with the cells' delays scaled by
# what they gave in the round before.
proc balance_groups {label groups} {
  global balance_tolerance balance_rounds
  set scale 1.0
  set added 0
  sta::worst_slack_cmd max
  set bins [dict create]
  foreach group $groups {
    set bin [expr {20 * int(floor(1000 * ([dict get $group target] - [group_mean $group]) / 20))}]
    dict incr bins $bin
  }
  puts "clock: $label, groups by ps short of their target: [lsort -integer -stride 2 -index 0 $bins]"
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    sta::worst_slack_cmd max
    set placed {}
    foreach group $groups {
      set gap [expr {[dict get $group target] - [group_mean $group]}]
      if {$gap < $balance_tolerance} continue
      set chain [delay_chain $gap $scale]
      if {[llength $chain] == 0} continue
      insert_balance_buffers [dict get $group pin] $chain "[dict get $group name]_$round"
      lappend placed [list $group $gap $chain]
      incr added [llength $chain]
    }
    if {[llength $placed] == 0} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ratios {}
    set removed 0
    foreach entry $placed {
      lassign $entry group gap chain
      set over [expr {[group_mean $group] - [dict get $group target]}]
      lappend ratios [expr {($gap + $over) / [chain_delay $chain $scale]}]

      # Take the last cell out again where it overshoots by more than
      # half of its own delay
      if {$over > $balance_tolerance && $over > [chain_delay [lrange $chain end end] $scale] / 2} {
        remove_balance_buffer [dict get $group pin]
        incr removed
        incr added -1
      }
    }
    set ratio [mean_of $ratios]
    if {$ratio <= 0.1} { error "clock: balance cells gave no delay" }
    set scale [expr {$scale * $ratio}]
    puts [format "clock: %s, round %d: %d groups took %d cells, %.0f%% of their nominal delay, %d taken out again" \
      $label $round [llength $placed] [tcl::mathop::+ 0 {*}[lmap entry $placed {llength [lindex $entry 2]}]] \
      [expr {100 * $ratio}] $removed]
    if {$removed} { estimate_parasitics -placement }
  }
  sta::worst_slack_cmd max
  set offsets [lmap group $groups { expr {1000 * ([group_mean $group] - [dict get $group target])} }]
  puts [format "clock: %s balanced with %d cells, %d groups now %.1f to %.1f ps from their targets" \
    $label $added [llength $groups] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc tap_flops {sinks} {
  set flops [dict get $sinks flops]
  dict for {gate names} [dict get $sinks gates] { lappend flops {*}$names }
  return $flops
}

# The groups of one clock that can be delayed apart: each tap's ungated
# flops, behind their tap buffer, and each clock gate's flops
proc clock_groups {clock} {
  set block [ord::get_db_block]
  set groups {}
  dict for {tap sinks} [dict get $::clock_taps $clock] {
    if {[llength [dict get $sinks flops]]} {
      lappend groups [dict create name ${clock}_$tap pin [[$block findInst ${clock}_tap_${tap}_flops] findITerm A] \
        flops [dict get $sinks flops]]
    }
    dict for {gate names} [dict get $sinks gates] {
      lappend groups [dict create name $gate pin [[$block findInst $gate] findITerm CLK] flops $names]
    }
  }
  return $groups
}

proc latest_of {groups} {
  return [tcl::mathfunc::max {*}[lmap group $groups {group_mean $group}]]
}

# Balance the built tree: every group of flops to the latest group, or
# later where a partition's flops need it, each partition's clk pin so that
# its flops meet the tile's mean, and the register clock's groups to the
# same mean
proc balance_clock_tree {} {
  global clock_taps
  set block [ord::get_db_block]
  restitch_chains_in_tree_order $::out/scan_chains.txt $::out/scan_chains_tree.txt

  # Keep the tree builder's inner nets on the signal layers. The global
  # router puts every clock net that clocks no register on the clock
  # layers, M6 and M7 here, which are for the trunks.
  set inner 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk*_trunk_*_net [$net getName]]} continue
    if {[llength [$net getBTerms]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { set leaf 1 }
    }
    if {!$leaf} {
      $net setSigType SIGNAL
      incr inner
    }
  }
  puts "clock: $inner inner nets of the tree on the signal layers"

  detailed_placement {*}$::legalize_options
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # What the partitions need: each clk pin reached early by the
  # partition's own insertion delay
  set partitions {}
  set needed 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master ni {gmu_access gmu_lock}} continue
    set insertion [partition_insertion $master SS]
    set iterm [$inst findITerm clk]
    lappend partitions [dict create name [$inst getName] pin $iterm offset $insertion]
    set needed [expr {max($needed, [pin_arrival $iterm] + $insertion)}]
  }
  set groups [clock_groups clk]
  set all_flops {}
  foreach group $groups { lappend all_flops {*}[dict get $group flops] }
  set latest [latest_of $groups]
  puts [format "clock: clk groups' latest mean arrival %.1f ps, partitions' flops need at least %.1f ps" \
    [expr {$latest * 1000}] [expr {$needed * 1000}]]

  # Delay the whole trunk by what the partitions need beyond the latest
  # group, then every group to the latest
  if {$needed > $latest} {
    set mean [group_mean [dict create name clk flops $all_flops]]
    balance_groups "clk trunk" [list [dict create name clk_trunk pin [[$block findInst clk_trunk_head] findITerm A] \
      flops $all_flops target [expr {$mean + $needed - $latest}]]]
    set latest [latest_of $groups]
  }
  balance_groups "clk groups" [lmap group $groups {dict set group target $latest}]
  set tile_mean [group_mean [dict create name clk flops $all_flops]]

  # Each partition's clk pin until its flops' mean meets the tile's
  balance_groups partitions [lmap group $partitions {dict set group target $tile_mean}]

  # The register clock's groups to the tile's mean, first at its root
  set groups [clock_groups clk_reg]
  set reg_flops {}
  foreach group $groups { lappend reg_flops {*}[dict get $group flops] }
  set gap [expr {$tile_mean - [latest_of $groups]}]
  if {$gap > 0} {
    set mean [group_mean [dict create name clk_reg flops $reg_flops]]
    balance_groups "clk_reg trunk" [list [dict create name clk_reg_trunk pin [[$block findInst clk_reg_trunk_root] findITerm A] \
      flops $reg_flops target [expr {$mean + $gap}]]]
  }
  balance_groups "clk_reg groups" [lmap group $groups {dict set group target $tile_mean}]

  # Report each tap and partition against the tile's mean
  sta::worst_slack_cmd max
  dict for {clock taps} $clock_taps {
    dict for {tap sinks} $taps {
      set flops [tap_flops $sinks]
      puts [format "clock: %s tap %-14s %4d flops at %.1f ps" $clock $tap [llength $flops] \
        [expr {1000 * [group_mean [dict create name $tap flops $flops]]}]]
    }
  }
  foreach group $partitions {
    puts [format "clock: %s clk pin at %.1f ps, its flops at %.1f ps" [dict get $group name] \
      [expr {1000 * [pin_arrival [dict get $group pin]]}] [expr {1000 * [group_mean $group]}]]
  }
  puts [format "clock: tile flops' mean arrival %.1f ps at SS" [expr {1000 * $tile_mean}]]
}

# Order each scan chain's flops by the clock tree. Stitched by location, the
# tile's chains changed leaf clock net at 4,657 of their 5,230 hops (tree of
# run K4): neighbours in a row hang on different gated branches, which part
# at the root. Every such hop then carries the on-chip variation of about
# 450 ps of clock path that the two flops do not share, about 45 ps at the
# specification's 5% derates, more than a flop's own clock-to-output, and
# hold repair buffered nearly every hop. Here each chain keeps its flops, its
# ports and its length, so its inversions are unchanged, and visits them in
# the order of a walk down the tree: the flops of one leaf net together, the
# leaves of one buffer together, and so on up, each time taking next the
# branch whose flops lie nearest. The chain report is rewritten to match.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { error "clock: [[$iterm getInst] getName] has a clock pin off any net" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [linsert [lreverse $path] 0 [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "clock: net [$net getName] has no driver" }
    set inst [$driver getInst]
    lappend path [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} { error "clock: [$inst getName] on a clock path is no buffer or gate" }
      set net [$input getNet]
    }
  }
  error "clock: no clock port within 64 cells of [[$iterm getInst] getName]"
}

# Visit a tree of clock paths: a dict of children, each holding its flops
# under the key "" and its own children by name. Appends flop names to the
# caller's order and moves the caller's position along.
proc visit_clock_branch {node order_name position_name} {
  upvar 1 $order_name order $position_name position
  set children [dict keys [dict remove $node ""]]
  set flops {}
  if {[dict exists $node ""]} { set flops [dict get $node ""] }

  # The flops on this net first, each time the nearest one
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - [lindex $position 0]) + abs([lindex $flop 2] - [lindex $position 1])}]
      if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    set position [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }

  # Then each branch below, nearest first by its flops' centre
  while {[llength $children] > 0} {
    set best ""
    set best_distance ""
    foreach child $children {
      lassign [branch_centre [dict get $node $child]] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best_distance eq "" || $distance < $best_distance} { set best $child; set best_distance $distance }
    }
    visit_clock_branch [dict get $node $best] order position
    set children [lsearch -all -inline -exact -not $children $best]
  }
}

proc branch_flops {node} {
  set flops {}
  dict for {key value} $node {
    if {$key eq ""} { lappend flops {*}$value } else { lappend flops {*}[branch_flops $value] }
  }
  return $flops
}

proc branch_centre {node} {
  set flops [branch_flops $node]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Name the cell that drives a net, looking back through buffers and
# inverters
proc scan_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [lindex $inputs 0]
  }
}

# Put a lockup latch beside a flop, on the flop's own clock net, between
# its scan output and a net of its own. Returns that net.
proc insert_lockup_latch {flop name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  if {$latch eq "NULL"} { error "scan: cannot create $name of $::lockup_latch" }
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$latch findITerm Q] connect $net
  lassign [$flop getLocation] x y
  $latch setOrient [$flop getOrient]
  $latch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  return $net
}

# Read the chains from the placement's report and write their new order to
# a report of its own, so that the placement's report keeps matching the
# placed database. A shift edge reaches the two test clocks' trees at
# times that no common path ties together, the tester's skew between the
# clk and clk_reg pins included, so each hop between them gets a lockup
# latch on the launching flop's clock. The latch holds the bit until that
# clock falls, which gives the hop half a shift period of hold. It does
# not invert and adds no shift, so chain lengths and end cells stay.
proc restitch_chains_in_tree_order {report tree_report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set headers {}
  set members [dict create]
  set chain ""
  foreach line [split $text "\n"] {
    if {[string match "chain *" $line]} {
      set chain [lindex $line 1]
      lappend headers $line
      dict set members $chain {}
    } elseif {[string trim $line] ne ""} {
      if {$chain eq ""} { error "clock: $report starts with a flop and no chain" }
      dict lappend members $chain [string trim $line]
    }
  }
  if {[llength $headers] == 0} { error "clock: $report lists no chain" }

  set channel [open $tree_report w]
  set crossings_before 0
  set crossings_after 0
  set all_hops 0
  set all_latches 0
  set linked_latches 0
  foreach header $headers {
    set chain [lindex $header 1]
    set names [dict get $members $chain]
    set scan_in [lindex $header 7]
    set scan_out [lindex $header 9]
    # The chain starts on the net that feeds its first flop now, the port's
    # own or its input buffer's. Find that flop in the database, as the one
    # whose scan input no other flop of the chain drives through buffers,
    # because a rerun of this stage reads the report that the last run
    # rewrote, whose first flop is not the first in the database.
    set in_net NULL
    foreach name $names {
      set net [[[$block findInst $name] findITerm SI] getNet]
      if {$net eq "NULL"} { error "clock: chain $chain flop $name has no scan input" }
      if {[lsearch -exact $names [scan_source $net]] < 0} {
        if {$in_net ne "NULL"} { error "clock: chain $chain has two first flops" }
        set in_net $net
      }
    }
    if {$in_net eq "NULL"} { error "clock: chain $chain has no first flop" }

    # Build the tree of this chain's flops by their clock paths
    set tree [dict create]
    set leaf_of [dict create]
    set root_of [dict create]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "clock: chain $chain flop $name is not in the design" }
      set path [clock_path [$inst findITerm CLK]]
      lassign [$inst getLocation] x y
      set keys [concat $path [list ""]]
      if {[dict exists $tree {*}$keys]} {
        dict set tree {*}$keys [concat [dict get $tree {*}$keys] [list [list $name $x $y]]]
      } else {
        dict set tree {*}$keys [list [list $name $x $y]]
      }
      dict set leaf_of $name [lindex $path end]
      dict set root_of $name [lindex $path 0]
    }

    # Start at the flop nearest the scan input's pin
    set pin [lindex [[$block findBTerm $scan_in] getBPins] 0]
    set box [$pin getBBox]
    set position [list [$box xMin] [$box yMin]]
    set order {}
    visit_clock_branch $tree order position
    if {[llength $order] != [llength $names] || [lsort $order] ne [lsort $names]} {
      error "clock: chain $chain lost or gained flops in its new order"
    }

    # Rewire scan_in, the flops and the scan_out driver in the new order,
    # with a latch at each hop between the clocks
    regexp {\[(\d+)\]} $scan_in -> port
    set previous $in_net
    set launching ""
    set lines {}
    set latches 0
    foreach name $order {
      set flop [$block findInst $name]
      if {$launching ne "" && [dict get $root_of $name] ne [dict get $root_of $launching]} {
        set latch "scan_lockup_${port}_[incr latches]"
        set previous [insert_lockup_latch [$block findInst $launching] $latch]
        lappend lines "  $latch latch [dict get $root_of $launching]"
        puts "scan: $latch on [dict get $root_of $launching] from $launching to $name"
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      lappend lines "  $name"
      set launching $name
    }
    incr all_latches $latches
    set driver [$block findInst "[string map {[ _ ] {}} $scan_out]_driver"]
    if {$driver eq "NULL"} { error "clock: $scan_out has no driver cell" }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous

    for {set index 1} {$index < [llength $names]} {incr index} {
      if {[dict get $leaf_of [lindex $names $index]] ne [dict get $leaf_of [lindex $names [expr {$index - 1}]]]} { incr crossings_before }
      if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order [expr {$index - 1}]]]} { incr crossings_after }
    }

    # Count the hops between the clocks again from the database, each link
    # straight from a flop's QN or through a latch on that flop's clock
    for {set index 1} {$index < [llength $order]} {incr index} {
      set from [$block findInst [lindex $order [expr {$index - 1}]]]
      set to [lindex $order $index]
      if {[dict get $root_of $to] ne [dict get $root_of [$from getName]]} { incr all_hops }
      set net [[[$block findInst $to] findITerm SI] getNet]
      if {$net eq [[$from findITerm QN] getNet]} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $::lockup_latch
          || [[$driver findITerm D] getNet] ne [[$from findITerm QN] getNet]
          || [[$driver findITerm CLK] getNet] ne [[$from findITerm CLK] getNet]} {
        error "scan: chain $chain links [$from getName] to $to through neither a wire nor its latch"
      }
      incr linked_latches
    }

    # Name the clocks that the chain holds, where placement named all that it mixed
    regsub {^(chain \S+ clock )\S+} $header "\\1[join [lsort -unique [dict values $root_of]] ,]" header
    puts $channel "$header latches $latches"
    foreach line $lines { puts $channel $line }
  }
  close $channel
  puts "scan: chains restitched in clock tree order, hops between leaf clock nets $crossings_before before, $crossings_after after"
  if {$all_latches != $all_hops || $linked_latches != $all_hops} {
    error "scan: $all_hops hops between the clocks, $all_latches lockup latches placed and $linked_latches linked"
  }
  puts "scan: $all_latches lockup latches ($::lockup_latch) at the $all_hops hops between the clocks"
}

