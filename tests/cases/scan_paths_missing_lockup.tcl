# Tile tree whose first lockup latch is taken out of its chain and report
read_db build/gmu_tile/tree.odb
set block [ord::get_db_block]

# Find the first latch in the tree report, with the flops on either side
set channel [open build/gmu_tile/scan_chains_tree.txt]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set index [lsearch -regexp $lines {^  \S+ latch }]
if {$index < 1} { error "no lockup latch in the tree report" }
set latch [$block findInst [lindex [lindex $lines $index] 0]]
set launching [$block findInst [string trim [lindex $lines [expr {$index - 1}]]]]
set capturing [$block findInst [string trim [lindex $lines [expr {$index + 1}]]]]
foreach inst [list $latch $launching $capturing] {
  if {$inst eq "NULL"} { error "the tree report does not match the database around line [expr {$index + 1}]" }
}

# Wire the launching flop straight to the next one and remove the latch
set latch_net [[$latch findITerm Q] getNet]
[$capturing findITerm SI] disconnect
[$capturing findITerm SI] connect [[$launching findITerm QN] getNet]
odb::dbInst_destroy $latch
odb::dbNet_destroy $latch_net
puts "scan paths case: [$launching getName] now feeds [$capturing getName] without a lockup latch"

# Write the database and a report without the latch, counting one less
# latch in the chain's header
file mkdir build/tests/scan_paths_missing_lockup
write_db build/tests/scan_paths_missing_lockup/tree.odb
set header [lsearch -regexp -start 0 [lreverse [lrange $lines 0 $index]] {^chain }]
set header [expr {$index - $header}]
regexp { latches (\d+)$} [lindex $lines $header] -> count
set lines [lreplace $lines $header $header [regsub { latches \d+$} [lindex $lines $header] " latches [expr {$count - 1}]"]]
set channel [open build/tests/scan_paths_missing_lockup/scan_chains_tree.txt w]
puts $channel [join [lreplace $lines $index $index] "\n"]
close $channel
