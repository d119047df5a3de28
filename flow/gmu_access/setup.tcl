# Access unit settings

set design gmu_access
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/access/*.sv]]]
set blackboxes {}
set macros {fakeregfile_128x64}
set partition_macros {}

# Synthesis
set clock_period 1176
set clock_gate_min_flops 8

# Floorplan
set utilization 0.54
set aspect_ratio [expr {80.0 / 84.0}]
set min_routing_layer M2
set max_routing_layer M5
set macro_keepout 2.0

# Placement
set place_density 0.62
set place_routability_driven 1
set place_against_pins 1
set place_spread_buffers 1
set unbuffered_ports {}
set max_wire_length 0

# Mirror cells after each legalization. Without it the unit's global route
# overflowed by 146 edges after repair against the 80 allowed (run A16).
# Its result varies from run to run (see flow/lib/cts.tcl).
set legalize_mirroring 1

# Scan
set scan_chains 8
set scan_max_flops 700
set scan_port_offset 0
set synchronizer_first_stages {*.first_stage*}
