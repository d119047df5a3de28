# Scan chains traced through a database

# Write the chain report that a database's own wiring gives, from each
# scan input port through buffers and flops to its scan output port, so
# that a report can be checked against its database
read_db $::env(DB)
set block [ord::get_db_block]
source flow/lib/scan.tcl

# Find where a net goes next on a chain: the scan input or lockup latch
# that it feeds, else the one repeater whose output leads on to one of
# them or to a scan output. Returns "block" for a partition's scan input
# and "" for a dead end. A flop's QN also feeds its functional loads, and
# partition pins among them are no chain's end: taking them for one cut
# the tile's chains short without a word after hold repair (run K37, cts).
proc next_hop {net depth} {
  set stages {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set term [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $term]} { return block }
      continue
    }
    if {[string match SDFH* [$master getName]] && $term eq "SI"} { lappend stages $iterm }
    if {[string match DLL* [$master getName]] && $term eq "D"} { lappend stages $iterm }
    if {[regexp {^(BUF|HB|INV)} [$master getName]] && $term eq "A"} { lappend buffers $iterm }
  }
  if {[llength $stages] > 1} { error "net [$net getName] feeds [llength $stages] scan inputs" }
  if {[llength $stages] == 1} { return [lindex $stages 0] }
  if {$depth > 16} { return "" }
  set leads {}
  foreach iterm $buffers {
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set ends_at_port 0
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set ends_at_port 1 }
    }
    if {$ends_at_port || [next_hop $output [expr {$depth + 1}]] ne ""} { lappend leads $iterm }
  }
  if {[llength $leads] > 1} { error "net [$net getName] leads on through [llength $leads] buffers" }
  return [lindex $leads 0]
}

set channel [open $::env(REPORT) w]
set chain 0
set total 0
set broken 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
  lassign $bterm port bterm
  if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set lines {}
  set latches 0
  set roots {}
  set inverters 0
  set stop ""
  while {1} {
    set ports [lmap b [$net getBTerms] {$b getName}]
    if {"scan_out\[$index\]" in $ports} break
    set iterm [next_hop $net 0]
    if {$iterm eq "block" && [llength $flops] == 0} break
    if {$iterm eq "" || $iterm eq "block"} { set stop [$net getName]; break }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      lappend lines "  [$inst getName]"
      dict set roots [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
      set inverters 0
    } elseif {[string match DLL* $master]} {
      lappend lines "  [$inst getName] latch [clock_root [$inst findITerm CLK]]"
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      if {[string match INV* $master]} { incr inverters }
      set net [[$inst findITerm Y] getNet]
    }
    if {[llength $flops] > 2000} { error "chain at $port does not end" }
  }

  # Leave out the ports that feed a partition
  if {$stop ne ""} {
    puts "trace: the chain at $port stops on net $stop after [llength $flops] flops"
    incr broken
    continue
  }
  if {[llength $flops] == 0} continue
  # Name the end by the polarity of the cells after the last flop
  set end [expr {$inverters % 2 ? "INV" : "BUF"}]
  set clocks [join [lsort [dict keys $roots]] ,]
  puts $channel "chain $chain clock $clocks flops [llength $flops] scan_in $port scan_out scan_out\[$index\] end $end latches $latches"
  foreach line $lines { puts $channel $line }
  puts "trace: chain $chain from $port, [llength $flops] flops on $clocks and $latches lockup latches, ends on $end"
  incr total [llength $flops]
  incr chain
}
close $channel

# Every scan flop of the level must lie on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "trace: $chain chains, $total flops of $scan_flops scan flops, $broken chains broken"
if {$broken || $total != $scan_flops} { exit 1 }
