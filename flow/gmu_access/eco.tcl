# Access unit ECO settings

# Keep the margins that the block leaves for flat timing
set eco_setup_margin 0.0
set eco_hold_margin 6.0

# Take the routed database to the views as it is, without a timing ECO
set eco_repair 0

# Repair the core links' inputs with 25 ps of hold beyond their budget. At
# the tile the unit's clk pin sits behind about 290 ps of the tile's tree at
# SS, whose 5% derate, and the early derate of the reference flop that the
# tile's input delay hangs on, the unit alone never sees. Placed against the
# unit's estimated views, 1,601 of the 3,904 core_req_data pins of the four
# copies had less than the tile's 6 ps of hold (worst -8.9 ps), and the
# tile's repair put a buffer on each. Those buffers can only stand in the
# channels, so each straight link from the tile's edge down into the unit
# became a detour, and global routing overflowed by 200,931 over the units
# (M6 at 92%). The margin holds in this flow only: the views, reports and
# sign-off read the budget as the constraints give it.
set core_input_hold_margin 25.0
if {[info procs read_tree_sdc_budgets] eq ""} {
  rename read_tree_sdc read_tree_sdc_budgets
  proc read_tree_sdc {file mode} {
    read_tree_sdc_budgets $file $mode
    if {$mode ne "shift"} {
      set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::core_input_hold_margin}] \
        [get_ports core_* -filter "direction == input"]
    }
  }
}
