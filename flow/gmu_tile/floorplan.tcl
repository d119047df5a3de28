# Tile floorplan

# Read the partitions' footprints from their abstracts
set accesses [macro_insts gmu_access]
set locks [macro_insts gmu_lock]
if {[llength $accesses] != 4 || [llength $locks] != 1} {
  error "expected four gmu_access and one gmu_lock, found [llength $accesses] and [llength $locks]"
}
set lock [lindex $locks 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set access_width [expr {double([[[lindex $accesses 0] getMaster] getWidth]) / $dbu}]
set access_height [expr {double([[[lindex $accesses 0] getMaster] getHeight]) / $dbu}]
set lock_width [expr {double([[$lock getMaster] getWidth]) / $dbu}]
set lock_height [expr {double([[$lock getMaster] getHeight]) / $dbu}]

# Derive the L-shaped outline from the footprints and the channel width.
# Corners lie on a 0.432 x 2.16 um grid, which every track and row shares,
# so mirrored copies keep their pins on track. That gives the channels
# 11.664 um across.
set channel [snap_down $channel_width 0.432]

# Make the band between the access rows 11.88 um, four rows more than the
# 2.16 um grid allows. Only the north units move by the extra 1.08 um, and
# their band-edge pins lie on the vertical layers, so they stay on track.
set band [snap_down $channel_width 1.08]
set west_width [snap_up [expr {2 * $access_width + $channel}] 0.432]
set access_step [snap_up [expr {$access_width + $channel}] 0.432]
set lock_x [expr {$west_width + $channel}]
set width [snap_up [expr {$lock_x + $lock_width + $channel}] 0.432]

# Stand the partitions two rows inside the north and south die edges, where
# the rows stop, so that no rail lies on an edge out of reach of its vias.
# The margin is a whole number of M4 pitches (0.048 um), so that the
# partitions' horizontal pins stay on the tile's M4 tracks: at 0.54 every
# one of the lock partition's west pins lay 12 nm off them, and the
# detailed router found no access point for u_lock/clk (DRT-0073).
set margin 0.576
set height [expr {2 * $access_height + $band + 2 * $margin}]
set band_bottom [expr {$margin + $access_height}]
set band_top [expr {$band_bottom + $band}]

# Stand the lock partition's top on or above the band's lower edge, a whole
# number of 2.16 um steps above the south margin, and run the band on east
# over it. The band then meets the lock's west channel along its full height,
# where the switches and the network port sit. With the lock's top below the
# band, the two would touch at one corner only.
set lock_y [expr {$margin + [snap_down [expr {max(0.0, $band_bottom - $margin - $lock_height)}] 2.16]}]

# Give the band over the lock the band's own width, on the same grid, so
# that the network port's registers there have a channel of their own. With
# the lock's top 6.5 um under the arm's edge, that strip overflowed by 1,523
# edges on the first global route once both sides of the port stood there
# (run K36).
set strip_top [expr {$lock_y + $lock_height + $band}]
set strip_top [expr {$margin + [snap_down [expr {$strip_top - $margin}] 2.16]}]
set east_height [expr {max($strip_top, $band_top) + $margin}]
set outline [list 0 0 $width 0 $width $east_height $west_width $east_height $west_width $height 0 $height]
set core [list 0 $margin $width $margin $width [expr {$east_height - $margin}] \
  $west_width [expr {$east_height - $margin}] $west_width [expr {$height - $margin}] 0 [expr {$height - $margin}]]
puts [format "floorplan: tile %.3f x %.3f um, notch %.3f x %.3f um, channels %.3f um, band %.3f um" \
  $width $height [expr {$width - $west_width}] [expr {$height - $east_height}] $channel $band]

initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# North pair in R0 with core_ pins on the north edge, south pair mirrored
# so that theirs face the south edge, each set exactly on the grid above
proc place_partition {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
foreach inst $accesses {
  regexp {(\d+)$} [$inst getName] -> unit
  set x [expr {($unit % 2) * $access_step}]
  if {$unit < 2} {
    place_partition $inst $x [expr {$height - $margin - $access_height}] R0
  } else {
    place_partition $inst $x $margin MX
  }
}
place_partition $lock $lock_x $lock_y R0

# Leave rows only in the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Core links straight above the access units' own pins, on their layer
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match core_* [$bterm getName]]} continue
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "gmu_access"} { set partition_pin $iterm }
  }
  if {$partition_pin eq ""} { error "[$bterm getName] does not reach an access unit directly" }
  set box [$partition_pin getBBox]
  set geometry [lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] > $height * $dbu / 2 ? $height - 0.1 : 0.1}]
  set pin_width [expr {double([[$geometry getTechLayer] getWidth]) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $pin_width 0.2] -placed_status
  incr placed
}
puts "floorplan: $placed core_ pins over the access units' pins"

# Network port along the notch's south edge, over the band where it runs
# east above the lock partition, in the order of the port's flit registers.
# The clock and reset stay at the corner. The receive side starts at the
# corner, so that the receive buffers stand one hop from the response
# switch at the crossing, and the transmit side follows it east. Packed
# into 19 um on each edge from the corner, the pins left two thirds of the
# router's violations of run L20 in the 40 x 30 um at the band's east
# mouth. With the receive side up the west arm's edge instead, its 133
# wires came down over u_access1 on M6 and M7 into the corner, and its
# flit nets stood in 995 of the overflowed edges' net lists in the 25 x
# 20 um west of x = 200 um (run K35).
set receive_start [expr {$west_width + 1.0}]
set receive_span 56.0
set transmit_start [expr {$receive_start + $receive_span + 2.0}]
set transmit_span 100.0
place_pin_row {clk rst_n} right M6 [expr {$east_height + 0.4}] [expr {$east_height + 0.8}] $west_width
set receive_pins [ports_matching {noc_rx_valid noc_rx_vc noc_rx_credit* noc_peer_up}]
lappend receive_pins {*}[lreverse [bus_bits noc_rx_flit 0 127]]
place_pin_row $receive_pins top M7 $receive_start [expr {$receive_start + $receive_span}] $east_height
set transmit_pins [ports_matching {noc_tx_credit* noc_up noc_tx_valid noc_tx_vc}]
lappend transmit_pins {*}[lreverse [bus_bits noc_tx_flit 0 127]]
place_pin_row $transmit_pins top M7 $transmit_start [expr {$transmit_start + $transmit_span}] $east_height
puts [format "floorplan: %d receive pins from x = %.3f um over %.0f um, %d transmit pins from x = %.3f um over %.0f um" \
  [llength $receive_pins] $receive_start $receive_span [llength $transmit_pins] $transmit_start $transmit_span]

# Memory port along the east edge
place_pin_row [ports_matching mem_*] right {M4 M6} 1.0 [expr {$east_height - 1.0}]

# Register port at the band's west end, scan around it over the access units
place_pin_row [ports_matching {clk_reg regs_*}] left {M4 M6} [expr {$band_bottom + 0.2}] [expr {$band_top - 0.2}]
set scan_pins [ports_matching {scan_en scan_mode scan_in* scan_out*}]
set half [expr {[llength $scan_pins] / 2}]
place_pin_row [lrange $scan_pins 0 [expr {$half - 1}]] left M6 [expr {$band_bottom - 0.14 * $half}] $band_bottom
place_pin_row [lrange $scan_pins $half end] left M6 $band_top [expr {$band_top + 0.14 * ([llength $scan_pins] - $half)}]
check_pins_placed

# Power grid: rails and M5 straps in the channels, M6 and M7 straps over
# everything that reach the partitions' M5 pins, and an M8 and M9 mesh for
# the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.4 -pitch 8.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.4 -pitch 8.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {gmu_access gmu_lock}
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen


# Keep cells off the band's top row where it runs under the north access
# units. Its VDD rail lies 36 nm below their edge, where no M5 strap
# reaches it, so it has no via between the channels. Cells there drew their
# current along up to 90 um of M1 and M2 rail, and sign-off read a drop of
# 4.19% at a clock buffer on that row (run L11).
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set top_row [expr {floor($band_top / $row_height) * $row_height - $row_height}]
set removed_taps 0
foreach x_start [list 0 $access_step] {
  set x0 [expr {round($x_start * $dbu)}]
  set x1 [expr {round(($x_start + $access_width) * $dbu)}]
  set y0 [expr {round($top_row * $dbu)}]
  set y1 [expr {round(($top_row + $row_height) * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1

  # Take out the row's taps there, which no cell needs
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
}
puts [format "floorplan: band's top row at %.3f um kept empty under the north access units, %d taps taken out" $top_row $removed_taps]

# Hold the band's first 30 um east of the crossing to 30% cells, so that
# the wires that leave the crossing eastwards find the band's lower layers
# free. On K23's floorplan the global route overflowed by 12,728, nearly all
# in the column x = 100 to 140 um east of the crossing; with this blockage
# the placer put 74 um2 of cells there against 199, and the overflow fell
# to 10,461 with setup at -270.2 ps against -332.1 (run K24).
set mouth_x0 [expr {round($access_step * $dbu)}]
set mouth_x1 [expr {round(($access_step + 30.0) * $dbu)}]
set mouth [odb::dbBlockage_create $block $mouth_x0 [expr {round($band_bottom * $dbu)}] \
  $mouth_x1 [expr {round($band_top * $dbu)}]]
$mouth setMaxDensity 30.0
puts [format "floorplan: band from x = %.3f to %.3f um east of the crossing held to 30%% cells" \
  $access_step [expr {$access_step + 30.0}]]

# Hold the band to 40% cells from the mouth's end to 2 um past the east
# units' request and response pins, and the rest of the band, on to a
# band's width past the lock's west channel, to half cells, so that pin
# access there leaves the lower layers room for the wires that run along
# it. The first global route of K40 overflowed by 198 in 147 places, all in
# the band from x = 120 um to the corner at the lock's west channel, 120 of
# the 235 edges on M2 to M4, where the band's cells stood at 65%. With half
# cells from the mouth's end on, the cells that the mouth's hold kept out
# piled up at its edge, beside the first request pins: 71.5% from x = 126
# to 130 um after the tree, where 54 of the 60 overflowed edges of K50's
# first route lay.
set east_unit ""
foreach inst $accesses {
  if {[string match *1 [$inst getName]]} { set east_unit $inst }
}
set pins_x1 0
foreach iterm [$east_unit getITerms] {
  if {![regexp {^(req|rsp)_} [[$iterm getMTerm] getName]]} continue
  set pins_x1 [expr {max($pins_x1, [[$iterm getBBox] xMax])}]
}
if {$pins_x1 == 0} { error "no request or response pin found on [$east_unit getName]" }
set pins_x1 [expr {$pins_x1 + round(2.0 * $dbu)}]
set pins_hold [odb::dbBlockage_create $block $mouth_x1 [expr {round($band_bottom * $dbu)}] \
  $pins_x1 [expr {round($band_top * $dbu)}]]
$pins_hold setMaxDensity 40.0
puts [format "floorplan: band from x = %.3f to %.3f um held to 40%% cells" \
  [expr {$access_step + 30.0}] [expr {$pins_x1 / double($dbu)}]]
set band_x1 [expr {round(($lock_x + $band) * $dbu)}]
set band_hold [odb::dbBlockage_create $block $pins_x1 [expr {round($band_bottom * $dbu)}] \
  $band_x1 [expr {round($band_top * $dbu)}]]
$band_hold setMaxDensity 50.0
puts [format "floorplan: band from x = %.3f to %.3f um held to 50%% cells" \
  [expr {$pins_x1 / double($dbu)}] [expr {$band_x1 / double($dbu)}]]

# Stand each register of the east configuration copy in the band at the x
# of the cfg_ pins that it drives, one on u_access1 and one on u_access3
# straight across the band, and fix it there for global placement, so that
# its net crosses the band and only the narrow write bus runs along it.
# Left to the placer, the copy's registers spread from x = 84 to 165 um
# against pins from 113 to 170 um, and its nets stood in 1,412 of the
# overflowed edges' net lists east of the crossing (run K35). A region for
# the copy stopped the global placer instead (GPL-0304): it counted
# 15,749 um2 of fixed area inside the region, whatever its box. The memory
# request stage is left to the placer.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($band_bottom * $dbu) && [$box yMax] <= round($top_row * $dbu)} {
    lappend band_rows $row
  }
}

# Collect the free stretches of each band row between the taps
set free [dict create]
foreach row $band_rows {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
    lappend taken [list [$cell xMin] [$cell xMax]]
  }
  set stretches {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 > $start} { lappend stretches [list $start $x0] }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} { lappend stretches [list $start [$box xMax]] }
  dict set free $row $stretches
}

# Find each register's target from the pins on the east units that its
# output reaches, directly or through the inverter after its QN
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}
set copies {}
foreach inst [$block getInsts] {
  if {![string match east_* [$inst getName]]} continue
  set xs {}
  foreach net [output_nets $inst] {
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master getName] eq "gmu_access"} {
        lappend xs [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}]
      } elseif {[$load isInputSignal]} {
        foreach next [output_nets [$load getInst]] {
          foreach pin [$next getITerms] {
            if {[[[$pin getInst] getMaster] getName] ne "gmu_access"} continue
            lappend xs [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
          }
        }
      }
    }
  }
  if {![llength $xs]} continue
  lappend copies [list $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
}
if {![llength $copies]} { error "no register of the east configuration copy drives an access unit's pin" }

# Take each register in order of its target to the nearest free sites of
# any band row, preferring the emptier row on a tie
set worst 0
foreach copy [lsort -integer -index 1 $copies] {
  lassign $copy inst target
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $band_rows {
    set origin [[$row getBBox] xMin]
    foreach stretch [dict get $free $row] {
      lassign $stretch x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($target - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {$x < $x0} { incr x $site_width }
      if {$x + $width > $x1} continue
      set cost [expr {abs($x + $width / 2 - $target) * 64 + [llength [dict get $free $row]]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $stretch $x] }
    }
  }
  if {$best eq ""} { error "no free site in the band for [$inst getName]" }
  lassign $best cost row stretch x
  set stretches [dict get $free $row]
  set index [lsearch -exact $stretches $stretch]
  set parts {}
  if {$x > [lindex $stretch 0]} { lappend parts [list [lindex $stretch 0] $x] }
  if {$x + $width < [lindex $stretch 1]} { lappend parts [list [expr {$x + $width}] [lindex $stretch 1]] }
  dict set free $row [lreplace $stretches $index $index {*}$parts]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set worst [expr {max($worst, abs($x + $width / 2 - $target))}]
}
puts [format "floorplan: %d registers of the east configuration copy fixed in the band at their pins, at most %.2f um off" \
  [llength $copies] [expr {double($worst) / $dbu}]]
