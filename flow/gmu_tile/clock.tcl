# Tile clock tree settings

# Buffers, LVT like the flops, with the widest at the root
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L

# Estimate clock wires on M5, whose resistance is about a third of the
# platform's default clock estimate
set cts_wire_layer M5

# Leave the partitions' clk pins on the tree. The tree builder reads each
# partition's insertion delay from the clock tree path of its Liberty view,
# written without a driving cell on the clock, and reaches its pin that much
# earlier, so that the flops on both sides of a boundary see one arrival.
set cts_late_macro_pins {}

# Route the tree at the default width and spacing, as the partitions do
set cts_ndr none

# Legalize with the placement stage's reach in the tree and repair stages
# too. The tile's rows lie only in narrow channels, and a channel that takes
# the tree's buffers at 70% utilization has no free site within the default
# reach of 27 um, so legalization stops with DPL-0036.
if {[info procs legalize_in_channels] eq ""} {
  rename detailed_placement legalize_in_channels
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} { lappend args -max_displacement {2000 400} }
    uplevel 1 [list legalize_in_channels {*}$args]
  }
}

# Delay each partition's clk pin until its flops' mean arrival meets the
# tile's. The tree builder balances a partition to the clock tree path of
# its view, which is the greatest insertion at its flops, so without this
# the partitions' flops come 40 to 60 ps ahead of the tile's at SS.
set tree_finish balance_partition_clocks
set balance_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 0.008
set balance_max_buffers 8

proc partition_insertion {partition corner} {
  set channel [open build/$partition/clock_insertion.txt]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $corner} { return [lindex $line 1] }
  }
  error "build/$partition/clock_insertion.txt has no $corner line"
}

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [expr {[lindex [dict values $arrivals] 0] * 1e9}]
}

proc balance_partition_clocks {} {
  global balance_buffer balance_tolerance balance_max_buffers
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $balance_buffer]
  restitch_chains_in_tree_order $::out/scan_chains.txt
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [get_clocks clk]
  balance_gate_clocks
  set tile_mean [lindex [lindex [dict values [flop_insertion clk]] 0] 0]
  puts [format "clock: tile flops' mean arrival %.1f ps" [expr {$tile_mean * 1000}]]

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master ni {gmu_access gmu_lock}} continue
    set iterm [$inst findITerm clk]
    set mean [partition_insertion $master SS]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set before [pin_arrival $iterm]
    set added 0

    # Add one buffer at a time ahead of the pin while that brings the
    # flops' mean closer to the tile's
    while {$added < $balance_max_buffers} {
      set gap [expr {$tile_mean - [pin_arrival $iterm] - $mean}]
      if {$gap < $balance_tolerance} break
      set net [$iterm getNet]
      set name "clk_balance_[string map {/ _} [$inst getName]]_$added"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm disconnect
      $iterm connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      incr added
      set step [expr {$gap - ($tile_mean - [pin_arrival $iterm] - $mean)}]
      if {$gap - $step < -$step / 2} {
        # Take the last buffer out again when it overshoots by more than it gained
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        estimate_parasitics -placement
        incr added -1
        break
      }
    }
    puts [format "clock: %s clk pin %.1f ps, now %.1f ps after %d buffers, flops at %.1f ps against %.1f" \
      [$inst getName] [expr {$before * 1000}] [expr {[pin_arrival $iterm] * 1000}] $added \
      [expr {([pin_arrival $iterm] + $mean) * 1000}] [expr {$tile_mean * 1000}]]
  }
  balance_register_clock $tile_mean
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

proc restitch_chains_in_tree_order {report} {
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

  set channel [open $report.new w]
  set crossings_before 0
  set crossings_after 0
  foreach header $headers {
    set chain [lindex $header 1]
    set names [dict get $members $chain]
    set scan_in [lindex $header 7]
    set scan_out [lindex $header 9]
    # The chain starts on the net that feeds its first flop now, the port's
    # own or its input buffer's
    set in_net [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
    if {$in_net eq "NULL"} { error "clock: the first flop of chain $chain has no scan input" }

    # Build the tree of this chain's flops by their clock paths
    set tree [dict create]
    set leaf_of [dict create]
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

    # Rewire scan_in, the flops and the scan_out driver in the new order
    set previous $in_net
    foreach name $order {
      set si [[$block findInst $name] findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    set driver [$block findInst "[string map {[ _ ] {}} $scan_out]_driver"]
    if {$driver eq "NULL"} { error "clock: $scan_out has no driver cell" }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous

    for {set index 1} {$index < [llength $names]} {incr index} {
      if {[dict get $leaf_of [lindex $names $index]] ne [dict get $leaf_of [lindex $names [expr {$index - 1}]]]} { incr crossings_before }
      if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order [expr {$index - 1}]]]} { incr crossings_after }
    }
    puts $channel $header
    foreach name $order { puts $channel "  $name" }
  }
  close $channel
  file rename -force $report.new $report
  puts "scan: chains restitched in clock tree order, hops between leaf clock nets $crossings_before before, $crossings_after after"
}

# Delay each clock gate's branch until its flops' mean arrival meets that of
# the ungated register tree. The tree builder balances the gated branches by
# its own delay model, and left their flops 335 to 432 ps from the clock
# port at SS against 415 ps for the ungated ones (tree of run K2). The scan
# chains, stitched by location, cross between branches at most flops, and
# hold repair then added 5,135 buffers. Buffers go ahead of the gate's clock
# pin, in rounds, each round sized by the delay that a buffer gave in the
# round before.
set gate_balance_rounds 3
set gate_balance_step 0.023

proc flop_arrival {name} {
  set pin [get_pins "$name/CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} { return "" }
  return [expr {[lindex [dict values [dict get $arrivals clk]] 0] * 1e9}]
}

# The clock gate above a flop's clock pin through clock buffers, or "" for
# a flop on the ungated tree
proc flop_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  error "clock: no clock gate or port within 64 cells of [[$iterm getInst] getName]"
}

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc balance_gate_clocks {} {
  global balance_buffer balance_tolerance gate_balance_rounds gate_balance_step
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $balance_buffer]

  # Group the tile's flops by their clock gate
  set groups [dict create]
  set ungated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set gate [flop_clock_gate $clock_pin]
    if {$gate eq ""} {
      lappend ungated [$inst getName]
    } else {
      dict lappend groups [$gate getName] [$inst getName]
    }
  }
  sta::worst_slack_cmd max
  set reference {}
  foreach name $ungated {
    set arrival [flop_arrival $name]
    if {$arrival ne ""} { lappend reference $arrival }
  }
  if {[llength $reference] == 0} { error "clock: no ungated flop on clk" }
  set target [mean_of $reference]
  puts [format "clock: %d ungated flops at %.1f ps, %d clock gates" [llength $reference] \
    [expr {$target * 1000}] [dict size $groups]]

  set step $gate_balance_step
  set added_total 0
  for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
    sta::worst_slack_cmd max
    set placed {}
    set spread {}
    dict for {gate names} $groups {
      set arrivals {}
      foreach name $names {
        set arrival [flop_arrival $name]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      if {[llength $arrivals] == 0} continue
      set gap [expr {$target - [mean_of $arrivals]}]
      lappend spread [expr {-$gap}]
      # Round down in the first round, so that no branch overshoots on the
      # first estimate of a buffer's delay
      if {$round == 1} {
        set count [expr {int(floor($gap / $step))}]
      } else {
        set count [expr {int(round($gap / $step))}]
      }
      if {$gap < $balance_tolerance || $count < 1} continue
      set inst [$block findInst $gate]
      set iterm [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      set before [$iterm getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name "clk_gate_balance_[string map {/ _ . _} $gate]_${round}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $new_net
        $iterm disconnect
        $iterm connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      lappend placed [list $gate $names $gap $count]
      incr added_total $count
    }
    puts [format "clock: round %d, gate branches %.1f to %.1f ps from the ungated flops, %d gates take %d buffers" \
      $round [expr {[tcl::mathfunc::min {*}$spread] * 1000}] [expr {[tcl::mathfunc::max {*}$spread] * 1000}] \
      [llength $placed] [tcl::mathop::+ 0 {*}[lmap entry $placed {lindex $entry 3}]]]
    if {[llength $placed] == 0} break

    # Measure what a buffer gave, for the next round's count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gains {}
    foreach entry $placed {
      lassign $entry gate names gap count
      set arrivals {}
      foreach name $names {
        set arrival [flop_arrival $name]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      set left [expr {$target - [mean_of $arrivals]}]
      lappend gains [expr {($gap - $left) / $count}]
    }
    set step [mean_of $gains]
    puts [format "clock: round %d, a buffer gave %.1f ps on average" $round [expr {$step * 1000}]]
    if {$step <= 0.001} { error "clock: gate balance buffers gave no delay" }
  }
  sta::worst_slack_cmd max
  set spread {}
  dict for {gate names} $groups {
    set arrivals {}
    foreach name $names {
      set arrival [flop_arrival $name]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals]} { lappend spread [expr {[mean_of $arrivals] - $target}] }
  }
  puts [format "clock: %d buffers ahead of the clock gates, branches now %.1f to %.1f ps from the ungated flops" \
    $added_total [expr {[tcl::mathfunc::min {*}$spread] * 1000}] [expr {[tcl::mathfunc::max {*}$spread] * 1000}]]
}

# Delay the register clock at its port until the register block's flops
# meet the tile's mean arrival. Its own tree is a few buffers deep, and
# without this every path between the two clocks would carry the whole
# difference as skew (about 240 ps of hold at SS).
proc insert_root_buffer {port name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc balance_register_clock {tile_mean} {
  set port clk_reg
  set_propagated_clock [get_clocks $port]
  set reg_mean [lindex [lindex [dict values [flop_insertion $port]] 0] 0]
  set before $reg_mean
  set added 0
  set gap [expr {$tile_mean - $reg_mean}]
  while {$gap > $::balance_tolerance && $added < 40} {
    set count 1
    if {$added > 0} {
      set step [expr {($reg_mean - $before) / $added}]
      set count [expr {max(1, int(round($gap / $step)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_root_buffer $port "clk_balance_${port}_$added"
      incr added
    }
    estimate_parasitics -placement
    set reg_mean [lindex [lindex [dict values [flop_insertion $port]] 0] 0]
    set gap [expr {$tile_mean - $reg_mean}]
    if {$added > 1 && $gap < -$::balance_tolerance} break
  }
  puts [format "clock: %s flops' mean arrival %.1f ps, now %.1f ps after %d buffers, against %.1f" \
    $port [expr {$before * 1000}] [expr {$reg_mean * 1000}] $added [expr {$tile_mean * 1000}]]
}
