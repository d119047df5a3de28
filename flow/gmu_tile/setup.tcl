# Tile settings

set design gmu_tile
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/access/*.sv]] \
  [lsort [glob rtl/lock/*.sv]] [lsort [glob rtl/tile/*.sv]]]
set blackboxes {gmu_access gmu_lock}
set macros {}
set partition_macros {fakeregfile_128x64 fakeram_256x64}

# Synthesis
set clock_period 1176
set clock_gate_min_flops 8

# Floorplan
set channel_width 12.0
set min_routing_layer M2
set max_routing_layer M7
set macro_keepout 0.0

# Placement
set place_density 0.60

# Place against the tile's pins, so that the memory port's registers stand
# in the east channel and the network port's at the notch corner. Placed
# with -skip_io, 354 of the memory port's 424 registers stood west of
# x = 100 um, 270 um from their pins, and global routing overflowed by
# 43,934 on this netlist; against the pins and at a density of 0.60 it
# read 12,193 (runs K18 and K20).
set place_against_pins 1
# The floorplan fixes the east configuration copy at its pins for global
# placement alone
set place_guided_cells {east_*}

# Leave the core links unbuffered, because each runs straight down into an
# access unit's own pin, which that unit buffers
set unbuffered_ports {core_*}

# Buffer wires longer than this, because the channels carry nets across the
# tile that the slew repair alone leaves unbuffered
set max_wire_length 100

# Scan, with nine chains for the top's 5,607 scan flops: seven for the
# 4,862 on clk and two for the 745 on clk_reg, so that no chain mixes the
# clocks and none holds more than 700
set scan_chains 9
set scan_max_flops 700
set scan_port_offset 40
set synchronizer_first_stages {*.first_stage*}

# Map the tile's register arrays to flops right after elaboration in
# synthesis, so that each flop keeps its array's [entry][bit] name. Left to
# synthesis' own memory passes, the remote entries' 32 return addresses were
# widened into two words of 848 bits, whose flops sign-off's RTL comparison
# could not pair with the RTL's registers (1,147 of 3,601 unmatched or
# different, run L4).
set map_arrays_after_elaboration 1
