# Global routing over hardened partitions
#
# The global router halves the capacity of a "transition layer", one whose
# default via is wider than 0.8 of its track pitch, over every macro
# obstruction on the layer below, so that the detailed router has room for
# the wide vias down onto it. In ASAP7 M6 is such a layer, and a partition's
# abstract blocks M5 over the whole partition, so the router gave the tile
# about half of M6 over each partition, where no via down to M5 can stand.
# scripts/grt_capacity_probe.sh shows it on one access unit: M6 281,523
# tracks with the abstract, 391,875 with the same M5 obstruction given as a
# block obstruction. On the whole tile the partitions took M6 from 1,242,633
# tracks to 637,111 (run K39).
#
# with_partitions_as_cells runs a global routing command with the
# partitions' masters typed as cells, whose obstructions the router still
# subtracts layer by layer but without the transition-layer halving, and
# types them back as blocks before it returns, so that every other command
# and the written database see the partitions as they are. The router sets
# its capacities when it builds its grid, in the first global_route command
# of a session; each call is wrapped, since either of them may build it.

proc with_partitions_as_cells {body} {
  global partition_masters_routed_as_cells
  set masters {}
  if {[info exists partition_masters_routed_as_cells]} {
    foreach name $partition_masters_routed_as_cells {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} { error "partition_routing: no master $name" }
      if {[$master getType] ne "BLOCK"} { error "partition_routing: $name is [$master getType], not BLOCK" }
      lappend masters $master
    }
  }
  foreach master $masters { $master setType CORE }
  set code [catch {uplevel 1 $body} result options]
  foreach master $masters { $master setType BLOCK }
  foreach master $masters {
    if {![$master isBlock]} { error "partition_routing: [$master getName] not typed back as BLOCK" }
  }
  if {[llength $masters]} {
    puts "route: global routing with [llength $masters] partition masters typed as cells, typed back as blocks"
  }
  return -options $options $result
}
