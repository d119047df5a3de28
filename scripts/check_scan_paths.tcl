# Scan port paths of one level

set level $::env(LEVEL)
set stage final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set database build/$level/$stage.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
set report build/$level/scan_chains.txt
# The tile's tree stage restitches its chains into a report of its own,
# with a lockup latch at every hop between the clocks
set lockups_required 0
if {![string match *place.odb $database] && [file exists build/$level/scan_chains_tree.txt]} {
  set report build/$level/scan_chains_tree.txt
  set lockups_required 1
}
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
puts "scan_paths: $level, $database, $report"

proc fail {message} {
  puts "FAIL scan_paths: $message"
  exit 1
}

foreach file [list $database $report] {
  if {![file exists $file]} { fail "$file is missing" }
}
read_db $database
set block [ord::get_db_block]
source flow/lib/scan.tcl

# Partition instances and the ports of the tile that feed them, as the RTL
# connects them
set partitions [dict create]
if {$level eq "gmu_tile"} {
  foreach unit {0 1 2 3} { dict set partitions u_access$unit [expr {8 * $unit}] }
  dict set partitions u_lock 32
}

# Read every chain of the stitching report, its flops and its lockup
# latches with their clocks
set first [dict create]
set last [dict create]
set members [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain \d+ .* scan_in scan_in\[(\d+)\] } $line -> port]} {
    set chain $port
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    if {![dict exists $first $chain]} { dict set first $chain $name }
    dict set last $chain $name
    dict lappend members $chain [list flop $name]
  } elseif {[regexp {^  (\S+) latch (\S+)$} $line -> name clock]} {
    dict lappend members $chain [list latch $name $clock]
  } elseif {[string trim $line] ne ""} {
    puts "FAIL scan_paths: $report has a line that does not read: $line"
    exit 1
  }
}
close $channel
if {[dict size $first] == 0} { fail "no chain in $report" }

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers and inverters pass a scan signal on, anything else ends it
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} { return inverting }
  if {[regexp {^(BUF|HB)} $master]} { return upright }
  return ""
}

# List every pin and port that a net reaches through repeaters, each with
# the number of inversions on the way
proc sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [repeater $inst]
      if {$kind eq ""} {
        lappend found [list pin $iterm $inversions]
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue [list $output [expr {$inversions + ($kind eq "inverting")}]] }
    }
  }
  return $found
}

# Follow a net back through repeaters to the pin or port that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers on [$net getName]"] }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {[repeater $inst] eq ""} { return [list pin $driver] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none "[$inst getName] has no input"] }
  }
  return [list none "a loop of repeaters"]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_partition {inst} {
  return [dict exists $::partitions [$inst getName]]
}

set misses 0
proc miss {message} {
  incr ::misses
  if {$::misses <= 20} { puts "miss: $message" }
}

# Scan enable: every scan flop's SE and every partition's scan_en, upright
set flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]
set enabled 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  lassign $sink kind target inversions
  if {$kind eq "port"} {
    miss "scan_en reaches the port $target"
    continue
  }
  set inst [$target getInst]
  set pin [[$target getMTerm] getName]
  if {!(([is_scan_flop $inst] && $pin eq "SE") || ([is_partition $inst] && $pin eq "scan_en"))} {
    miss "scan_en reaches [pin_name $target]"
  } elseif {$inversions % 2} {
    miss "scan_en reaches [pin_name $target] inverted"
  } elseif {$pin eq "SE"} {
    incr enabled
  }
}
if {$enabled != [llength $flops]} { miss "scan_en reaches the SE of $enabled of [llength $flops] scan flops" }
puts "scan_paths: scan_en on the SE of $enabled scan flops"

# Scan mode: every clock gate's test enable and every partition's scan_mode
set gates 0
foreach sink [sinks [[$block findBTerm scan_mode] getNet]] {
  lassign $sink kind target inversions
  if {$kind eq "port"} {
    miss "scan_mode reaches the port $target"
    continue
  }
  set inst [$target getInst]
  set pin [[$target getMTerm] getName]
  if {!(([string match ICG* [[$inst getMaster] getName]] && $pin eq "SE") || ([is_partition $inst] && $pin eq "scan_mode"))} {
    miss "scan_mode reaches [pin_name $target]"
  } elseif {$inversions % 2} {
    miss "scan_mode reaches [pin_name $target] inverted"
  } elseif {$pin eq "SE"} {
    incr gates
  }
}
puts "scan_paths: scan_mode on the test enable of $gates clock gates"

# Name the pin that a chain port must meet, on a partition or a flop
proc expected_pin {port direction} {
  dict for {name base} $::partitions {
    if {$port >= $base && $port < $base + 8} { return "$name/scan_$direction\[[expr {$port - $base}]\]" }
  }
  set table [expr {$direction eq "in" ? $::first : $::last}]
  if {![dict exists $table $port]} { return "" }
  return "[dict get $table $port]/[expr {$direction eq "in" ? "SI" : "QN"}]"
}

# Scan inputs: each reaches the first flop of its chain, or its partition's
# pin, and nothing else
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction port]} {
    if {[string match scan_in* $name] || [string match scan_out* $name]} { miss "$name is no chain port" }
    continue
  }
  set expected [expected_pin $port $direction]
  if {$expected eq ""} {
    miss "$name has no chain in the report"
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    miss "$name has no net"
    continue
  }

  if {$direction eq "in"} {
    incr inputs
    set reached {}
    foreach sink [sinks $net] {
      lassign $sink kind target
      lappend reached [expr {$kind eq "port" ? $target : [pin_name $target]}]
    }
    if {$reached ne [list $expected]} { miss "$name reaches [join $reached {, }], not $expected alone" }
    continue
  }

  # Scan outputs: each driven by the last flop of its chain, or its
  # partition's pin, through repeaters only
  incr outputs
  lassign [source_of $net] kind target
  switch $kind {
    port { set driven $target }
    pin { set driven [pin_name $target] }
    default { set driven "nothing ($target)" }
  }
  if {$driven ne $expected} { miss "$name is driven by $driven, not $expected" }
}
puts "scan_paths: $inputs scan inputs and $outputs scan outputs traced"

# Chain links: each flop's scan input from the flop before it, through
# repeaters, or from the lockup latch that the report puts between them.
# The latch takes the QN of the flop before it and that flop's clock.
set links 0
set lockups 0
set hops 0
dict for {port entries} $members {
  set previous ""
  set latch ""
  foreach entry $entries {
    lassign $entry kind name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "$name of the chain at scan_in\[$port\] is not in the database"
      set previous ""
      set latch ""
      continue
    }

    if {$kind eq "latch"} {
      if {$previous eq "" || $latch ne ""} { miss "$name of the chain at scan_in\[$port\] follows no flop" }
      if {![string match DLL* [[$inst getMaster] getName]]} { miss "$name is a [[$inst getMaster] getName], not a lockup latch" }
      set latch $inst
      set reported_clock $clock
      continue
    }

    if {$previous ne ""} {
      incr links
      set launch_clock [clock_root [$previous findITerm CLK]]
      set capture_clock [clock_root [$inst findITerm CLK]]
      set source [expr {$latch ne "" ? "[$latch getName]/Q" : "[$previous getName]/QN"}]
      lassign [source_of [[$inst findITerm SI] getNet]] driver_kind target
      set driven [expr {$driver_kind eq "pin" ? [pin_name $target] : $target}]
      if {$driven ne $source} { miss "$name/SI is driven by $driven, not $source" }

      # Check the latch's input and clock against the flop that launches into it
      if {$latch ne ""} {
        incr lockups
        lassign [source_of [[$latch findITerm D] getNet]] driver_kind target
        set driven [expr {$driver_kind eq "pin" ? [pin_name $target] : $target}]
        if {$driven ne "[$previous getName]/QN"} { miss "[$latch getName]/D is driven by $driven, not [$previous getName]/QN" }
        set latch_clock [clock_root [$latch findITerm CLK]]
        if {$latch_clock ne $launch_clock} {
          miss "[$latch getName] is clocked by $latch_clock, not by $launch_clock of [$previous getName] that launches into it"
        }
        if {$latch_clock ne $reported_clock} { miss "[$latch getName] is clocked by $latch_clock, the report says $reported_clock" }
      }
      if {$launch_clock ne $capture_clock} {
        incr hops
        if {$latch eq "" && $lockups_required} {
          miss "no lockup latch between [$previous getName] on $launch_clock and $name on $capture_clock"
        }
      }
    }
    set previous $inst
    set latch ""
  }
  if {$latch ne ""} { miss "[$latch getName] ends the chain at scan_in\[$port\]" }
}
puts "scan_paths: $links chain links traced, $hops hops between clocks, $lockups lockup latches"
if {$hops > $lockups && !$lockups_required} { puts "scan_paths: the tile's tree stage places the lockup latches" }

set summary "$links links and $lockups lockup latches at $hops hops between clocks, $inputs chain inputs each to its first flop or partition pin alone, $outputs outputs each from its chain's end, scan_en on $enabled scan flops, scan_mode on $gates clock gates"
if {$inputs == 0 || $outputs == 0} { fail "no chain port in $database" }
if {$misses} { fail "$misses misses; $summary" }
puts "PASS scan_paths: $summary"
