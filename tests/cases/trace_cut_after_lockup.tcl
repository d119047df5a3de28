# Tile tree whose first lockup latch drives nothing
read_db build/gmu_tile/tree.odb
set block [ord::get_db_block]

# Take the scan input of the flop after the latch off the latch's output
set latch [$block findInst scan_lockup_40_1]
if {$latch eq "NULL"} { error "scan_lockup_40_1 is not in the tree database" }
set net [[$latch findITerm Q] getNet]
set cut 0
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    puts "trace case: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
    $iterm disconnect
    incr cut
  }
}
if {$cut == 0} { error "scan_lockup_40_1 drives nothing already" }
file mkdir build/tests/trace_cut_after_lockup
write_db build/tests/trace_cut_after_lockup/tree.odb
