# Access unit floorplan

# Size the core from the scan netlist at the planned utilization, no
# narrower than the core_ pins need on M3 and M5
set mix [cell_mix]
set core_area [expr {([dict get $mix area] + [macro_area]) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_pins [llength [get_ports core_*]]
set pins_per_um [expr {1.0 / 0.072 + 1.0 / 0.096}]
set core_width [snap_up [expr {max($core_width, 1.15 * $core_pins / $pins_per_um)}] 0.432]
set core_height [snap_up [expr {max($core_area / $core_width, 33.6 + 2 * $macro_keepout + 10.0)}] 2.16]
set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stand the register files in the inner (south) corners with their pin
# edges facing each other across the thread table. Only M5 crosses them, so
# cells boxed in beside them would crowd the routes around their tops.
set regfiles [macro_insts fakeregfile_128x64]
if {[llength $regfiles] != 2} { error "expected two register files, found [llength $regfiles]" }
set regfile_width 8.36
set bottom [expr {$margin_y + $macro_keepout}]
set west [snap_up [expr {$margin_x + $macro_keepout}] 0.054]
set east [snap_down [expr {$margin_x + $core_width - $macro_keepout - $regfile_width}] 0.054]
place_macro -macro_name [[lindex $regfiles 0] getName] -orientation MY -location [list $west $bottom]
place_macro -macro_name [[lindex $regfiles 1] getName] -orientation R0 -location [list $east $bottom]

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Hold the north-east corner to 55% cells. Link 7's pins end at the die's
# corner, so its wires cannot spread east, and 93 of the 94 edges left
# overflowed after repair lay in this 11 x 9 um corner, where the placer
# had put cells at 75% (run A17).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_box [list [expr {$die_width - 12.4}] [expr {$die_height - $margin_y - 9.2}] \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set corner_hold [odb::dbBlockage_create $block {*}[lmap value $corner_box {expr {round($value * $dbu)}}]]
$corner_hold setMaxDensity 55.0
puts [format "floorplan: north-east corner from (%.2f, %.2f) to (%.2f, %.2f) um held to 55%% cells" {*}$corner_box]

# Core links along the outer (north) edge, one band per core in core order
set edge_from 1.0
set edge_to [expr {$die_width - 1.0}]
set band [expr {($edge_to - $edge_from) / 8}]
set placed 0
for {set core 0} {$core < 8} {incr core} {
  set pins [list "core_req_valid\[$core\]" "core_req_ready\[$core\]"]
  lappend pins {*}[bus_bits core_req_data [expr {128 * $core}] [expr {128 * $core + 127}]]
  lappend pins "core_rsp_valid\[$core\]" "core_rsp_ready\[$core\]"
  lappend pins {*}[bus_bits core_rsp_data [expr {72 * $core}] [expr {72 * $core + 71}]]
  lappend pins "core_irq\[$core\]" "core_next_valid\[$core\]"
  lappend pins {*}[bus_bits core_next_tid [expr {4 * $core}] [expr {4 * $core + 3}]]
  place_pin_row $pins top {M3 M5} [expr {$edge_from + $core * $band}] [expr {$edge_from + ($core + 1) * $band}]
  incr placed [llength $pins]
}
if {$placed != $core_pins} { error "placed $placed of $core_pins core_ pins" }

# Tile-facing ports along the inner (south) edge between the register
# files, requests and responses in the middle beside the clock and reset,
# configuration on both sides. A pin below a register file could leave only
# through the strip under it, where the global router overflowed.
set cfg_pins [ports_matching cfg_*]
set half [expr {[llength $cfg_pins] / 2}]
set pins [ports_matching {scan_in* scan_en scan_mode}]
lappend pins {*}[lrange $cfg_pins 0 [expr {$half - 1}]]
lappend pins {*}[ports_matching {req_* clk rst_n rsp_*}]
lappend pins {*}[lrange $cfg_pins $half end]
lappend pins {*}[ports_matching scan_out*]
place_pin_row $pins bottom {M3 M5} [expr {$west + $regfile_width + $macro_keepout}] [expr {$east - $macro_keepout}]
check_pins_placed

# Power grid. M5 straps every 4.86 um: at 5.4 um the routed unit dropped
# 0.508% against its 0.5% share (run L3), most of it along the rails between
# straps, which falls with the square of the pitch.
partition_grid 0.12 4.86 $macros $macro_keepout
