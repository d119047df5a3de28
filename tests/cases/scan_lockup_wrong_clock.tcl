# Tile tree whose first lockup latch on clk_reg is clocked by clk instead
read_db build/gmu_tile/tree.odb
set block [ord::get_db_block]
source flow/lib/scan.tcl

# Find the first latch on clk_reg in the tree report, and the flop after it
set channel [open build/gmu_tile/scan_chains_tree.txt]
set lines [split [read $channel] "\n"]
close $channel
set index [lsearch -regexp $lines {^  \S+ latch clk_reg$}]
if {$index < 1} { error "no lockup latch on clk_reg in the tree report" }
set latch [$block findInst [lindex [lindex $lines $index] 0]]
set capturing [$block findInst [string trim [lindex $lines [expr {$index + 1}]]]]
if {$latch eq "NULL" || $capturing eq "NULL"} { error "the tree report does not match the database around line [expr {$index + 1}]" }
if {[clock_root [$capturing findITerm CLK]] ne "clk"} { error "[$capturing getName] after the latch is not on clk" }

# Move the latch's clock pin to the capturing flop's clock net
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect [[$capturing findITerm CLK] getNet]
puts "scan case: [$latch getName] ahead of [$capturing getName] now on [clock_root [$latch findITerm CLK]]"
file mkdir build/tests/scan_lockup_wrong_clock
write_db build/tests/scan_lockup_wrong_clock/tree.odb
write_verilog build/tests/scan_lockup_wrong_clock/gmu_tile.v
