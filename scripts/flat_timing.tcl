# Flat timing across the tile and its partitions

source flow/lib/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set netlist_dir build
if {[info exists ::env(NETLIST_DIR)]} { set netlist_dir $::env(NETLIST_DIR) }
set netlist_name final
if {[info exists ::env(NETLIST_NAME)]} { set netlist_name $::env(NETLIST_NAME) }
set use_spef 1
if {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)} { set use_spef 0 }
file mkdir $out

set partition_instances {
  u_access0 gmu_access u_access1 gmu_access u_access2 gmu_access u_access3 gmu_access
  u_lock gmu_lock
}

# Fail on any input that is missing, so that no corner passes unread
proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL flat_timing: missing $path"
    exit 1
  }
  return $path
}

# Read the corner's cells, the SRAMs' typical views and every level's
# netlist. CELL_FLAVOURS, if set, names the only threshold flavours read, so
# that a small test netlist loads in seconds.
sta::set_thread_count 4
set flavours ""
if {[info exists ::env(CELL_FLAVOURS)]} { set flavours $::env(CELL_FLAVOURS) }
foreach file [cell_libraries $corner $flavours] {
  read_liberty [need_file $file]
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty [need_file [macro_liberty $macro]]
}
foreach level {gmu_access gmu_lock gmu_tile} {
  read_verilog [need_file $netlist_dir/$level/$netlist_name.v]
}
link_design gmu_tile

# Read the tile's parasitics, then each copy's at its instance path
if {$use_spef} {
  read_spef [need_file $netlist_dir/gmu_tile/$netlist_name.$corner.spef]
  foreach {instance level} $partition_instances {
    read_spef -path $instance [need_file $netlist_dir/$level/$netlist_name.$corner.spef]
  }
} else {
  puts "flat_timing: no parasitics read, wires count as zero"
}

# Read the tile's constraints with the trees built, and widen the SRAMs'
# derate as the partitions' own constraints do
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc constraints/gmu_tile.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Whole-design figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
proc in_ns {value} { return [expr {[sta::time_ui_sta $value] * 1e9}] }
set setup_wns [in_ns [worst_slack -max]]
set hold_wns [in_ns [worst_slack -min]]
set setup_tns [in_ns [total_negative_slack -max]]
set hold_tns [in_ns [total_negative_slack -min]]
set channel [open $out/summary.txt w]
puts $channel [format "corner %s mode %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel
puts [format "flat_timing: %s %s setup WNS %.4f ns TNS %.4f ns, hold WNS %.4f ns TNS %.4f ns" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

# Time through each partition pin, against the mean arrival of the clock
# that the partition's budgets are counted from
set clk_period [expr {[[sta::find_clock clk] period] * 1e9}]
set mean [expr {[sta::time_ui_sta [mean_clock_arrival clk]] * 1e9}]
puts [format "flat_timing: clk period %.3f ns, mean register arrival %.4f ns" $clk_period $mean]

# Leaf pins behind a partition pin: the loads inside for an input, the
# driver inside for an output, because a hierarchical pin has no timing node
proc inner_pins {pin instance direction} {
  set net [get_nets -of_objects $pin]
  set found {}
  foreach other [sta::net_connected_pins_sorted $net] {
    if {![$other is_leaf]} continue
    if {[string first "$instance/" [get_full_name $other]] != 0} continue
    if {[get_property $other direction] eq $direction} { lappend found $other }
  }
  return $found
}

# Worst times through the pins on one side, in ns: slack, arrival and
# required of the worst transition
proc pin_times {pins side} {
  set worst ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${side}_$edge]
      set arrival [get_property $pin arrival_${side}_$edge]
      if {$slack eq "" || $arrival eq "" || abs($slack) > 1e6 || abs($arrival) > 1e6} continue
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $arrival $required]
      }
    }
  }
  if {$worst eq ""} { return "" }
  return [lmap value $worst {expr {[sta::time_ui_sta $value] * 1e9}}]
}

set channel [open $out/ports.csv w]
puts $channel "instance,level,pin,direction,setup_slack,hold_slack,outside_late,outside_early"
set timed 0
set untimed 0
foreach {instance level} $partition_instances {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk}} continue
    set direction [get_property $pin direction]
    set leaves [inner_pins $pin $instance $direction]
    set late [pin_times $leaves max]
    set early [pin_times $leaves min]
    if {$late eq "" && $early eq ""} {
      incr untimed
      puts $channel "$instance,$level,$name,$direction,,,,"
      continue
    }
    set fields [list $instance $level $name $direction]
    foreach times [list $late $early] {
      lappend fields [expr {$times eq "" ? "" : [format %.4f [lindex $times 0]]}]
    }

    # Outside share: launch to pin for an input, pin to capture for an
    # output, both from the mean arrival as the budgets are
    foreach times [list $late $early] side {max min} {
      if {$times eq ""} {
        lappend fields ""
        continue
      }
      lassign $times slack arrival required
      if {$direction eq "input"} {
        lappend fields [format %.4f [expr {$arrival - $mean}]]
      } elseif {$side eq "max"} {
        lappend fields [format %.4f [expr {$clk_period + $mean - $required}]]
      } else {
        lappend fields [format %.4f [expr {$required - $mean}]]
      }
    }
    puts $channel [join $fields ,]
    incr timed
  }
}
close $channel
puts "flat_timing: $timed partition pins timed, $untimed with no timed path"
puts "flat_timing: reports written to $out"

# Judge the run only now, so that a failing corner still leaves every
# report for the budget table
set failures {}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.4f ns TNS %.4f ns" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.4f ns TNS %.4f ns" $hold_wns $hold_tns]
}
if {$timed == 0} {
  lappend failures "no partition pin was timed"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL flat_timing: $corner $mode $failure"
  }
  exit 1
}
puts "PASS flat_timing: $corner $mode setup and hold met"
