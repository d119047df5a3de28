# Lock partition floorplan

# Size the core from the scan netlist at the planned utilization, no
# narrower than the bank row
set banks [macro_insts fakeram_256x64]
set banks [lsort -command {apply {{a b} {
  regexp {(\d+)} [$a getName] -> first
  regexp {(\d+)} [$b getName] -> second
  expr {$first - $second}
}}} $banks]
set bank_count [llength $banks]
if {$bank_count % 2} { error "the banks must pair up, found $bank_count" }
set bank_width 16.72
set min_pair_channel 8.0
set row_width [expr {$bank_count * ($bank_width + $macro_keepout) + $bank_count / 2 * $min_pair_channel}]

set mix [cell_mix]
set core_area [expr {([dict get $mix area] + [macro_area]) / $utilization}]
set core_width [snap_up [expr {max(sqrt($core_area / $aspect_ratio), $row_width)}] 0.432]
set core_height [snap_up [expr {max($core_area / $core_width, 42.0 + 2 * $macro_keepout + 10.0)}] 2.16]
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stand the banks in a row on the south edge as facing pairs, the even bank
# mirrored so that its pins face its partner across the pair's channel
set pair_pitch [expr {$core_width / ($bank_count / 2)}]
set bottom [expr {$margin_y + $macro_keepout}]
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  set left [expr {$margin_x + $pair * $pair_pitch + $macro_keepout}]
  set right [expr {$margin_x + ($pair + 1) * $pair_pitch - $macro_keepout - $bank_width}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -orientation MY -location [list $left $bottom]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -orientation R0 -location [list $right $bottom]
}
puts [format "floorplan: pair channels %.3f um" [expr {$pair_pitch - 2 * ($macro_keepout + $bank_width)}]]

# Cut the rows around the banks and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Lanes, results, clock, reset and scan on the west edge's northern half,
# toward the tile's channel
set pins [ports_matching {scan_in* scan_en scan_mode op_* clk rst_n res_* scan_out*}]
place_pin_row $pins left M4 [expr {$die_height / 2}] [expr {$die_height - 1.0}]
check_pins_placed

# Power grid. Divide the pair pitch into the straps' pitch, at most 5.4 um,
# so that every pair channel has a strap pair just inside each end of its
# rows. At a pitch of 5.4 um the second pair's channel had its rows' ends
# 5.3 um from the last strap that reached them, and the floorplan-stage
# drop read 0.744% there against the 0.5% share (check C8).
set channel_start [expr {$bank_width + 2 * $macro_keepout}]
set channel_width [expr {$pair_pitch - 2 * ($bank_width + 2 * $macro_keepout)}]
set strap_span 0.336
set end_gap 0.3
set strap_count [expr {int(ceil($pair_pitch / 5.4))}]
while {1} {
  set strap_pitch [expr {$pair_pitch / $strap_count}]
  set inside [expr {int(floor(($channel_width - 2 * $end_gap - $strap_span) / $strap_pitch))}]
  set last_gap [expr {$channel_width - $end_gap - $inside * $strap_pitch - $strap_span}]
  if {$last_gap <= 1.0} break
  incr strap_count
}
set strap_offset [expr {fmod($channel_start + $end_gap, $strap_pitch)}]
puts [format "floorplan: M5 straps every %.4f um from %.4f um, %d to a pair, rows end at most %.3f um past a strap" \
  $strap_pitch $strap_offset $strap_count $last_gap]
partition_grid 0.12 $strap_pitch $macros $macro_keepout $strap_offset
