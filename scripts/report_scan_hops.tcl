# Scan hops between the tile's clocks

# Read the database of a built tree at one corner, timed on placement
# estimates in shift mode or the mode that MODE names
set session_corners FF
source flow/lib/open.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/$level/clock.tcl
set stage tree
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database $out/$stage.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
set report $out/scan_chains_tree.txt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
set mode shift
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
puts "scan_hops: $database, $report, $mode mode at $session_corners"
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
read_tree_sdc $sdc_file $mode
set_propagated_clock [all_clocks]

# Free the clock gates' test enable again in shift. OpenSTA passes no
# rising edge through the kit's clock gate while scan_mode holds it on,
# which would leave the flops behind the gates unclocked, and a free enable
# passes the clock as the held one does.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_mode] }
set block [ord::get_db_block]

proc slack_at {pin side} {
  set paths [find_timing_paths -path_delay $side -to [get_pins $pin]]
  if {[llength $paths] == 0} { error "scan_hops: no $side path to $pin" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc arrival_at {pin edge} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] $edge]
  if {[dict size $arrivals] == 0} { error "scan_hops: no clock reaches $pin" }
  return [expr {[lindex [dict values [lindex [dict values $arrivals] 0]] 0] * 1e12}]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Walk each chain of the report and time every hop between the clocks, at
# the lockup latch where one stands
sta::worst_slack_cmd max
set channel [open $report]
set previous ""
set latch ""
set hops 0
while {[gets $channel line] >= 0} {
  if {[regexp {^chain \d+ .* scan_in (\S+) } $line -> port]} {
    set previous ""
    set latch ""
    continue
  }
  if {[regexp {^  (\S+) latch } $line -> name]} {
    set latch [$block findInst $name]
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { error "scan_hops: $name is not in $database" }
  if {$previous ne ""} {
    set launch [clock_root [$previous findITerm CLK]]
    set capture [clock_root [$flop findITerm CLK]]
    if {$launch ne $capture} {
      incr hops
      set from [$previous getName]
      puts "scan_hops: $port, $from on $launch to $name on $capture, [format %.1f [distance $previous $flop]] um"
      puts [format "scan_hops:   clock arrival %.1f ps at the launching flop, %.1f ps at the capturing flop" \
        [arrival_at $from/CLK rise] [arrival_at $name/CLK rise]]
      if {$latch ne ""} {
        set latch_name [$latch getName]
        puts [format "scan_hops:   latch %s on %s, %.1f um from the launching flop, clock falls at %.1f ps" $latch_name \
          [clock_root [$latch findITerm CLK]] [distance $previous $latch] [arrival_at $latch_name/CLK fall]]
        puts [format "scan_hops:   latch D hold %.1f ps, setup %.1f ps" [slack_at $latch_name/D min] [slack_at $latch_name/D max]]
      }
      puts [format "scan_hops:   capturing SI hold %.1f ps, setup %.1f ps" [slack_at $name/SI min] [slack_at $name/SI max]]
    }
  }
  set previous $flop
  set latch ""
}
close $channel
puts "scan_hops: $hops hops between the clocks"
