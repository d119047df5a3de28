# Tile routing settings

# Reserve part of each layer's tracks for the detailed router. M6 and M7
# carry the nets that cross the partitions, between the tile's straps.
# M2 and M4 keep 0.2: with 0.25 the first global route of K46 overflowed
# by one track at each of 110 edges, 99 of its 138 on M2 and M4, most in
# the band east of the crossing.
set route_layer_adjustments {M2 0.2 M3 0.25 M4 0.2 M5 0.25 M6 0.15 M7 0.15}

# Bound global routing to ten extra iterations and carry what overflow is
# left on to the repair round, whose figures decide whether detailed
# routing starts. Where overflow is left, the router takes the double
# spacing off one clock trunk and runs its iterations again, once for each
# trunk. With 50 iterations a round K41 stood 85 minutes in its first
# route without ending; with ten, K40's gave 235 edges in 10 to 13 minutes,
# as it did after three such rounds.
set route_congestion_iterations 10
set route_allow_congestion 1

# Repair slew, load, setup and hold once on the global routes and legalize
# only the new and resized cells. Each
# repair is bounded to the nets and endpoints that miss. Legalized with
# every cell free, the repaired tile moved 23,000 cells by 2.4 um on
# average and up to 95 um, and its wire grew by 35% (run K29). On K27's global
# routes a full round took 30 minutes in repair_design alone, most of it
# buffering 1,057 wires longer than 100 um, lost 190 ps of setup doing so,
# and its whole reroute gave no result in 31 minutes (run K28).
set route_repair_rounds 1
set route_legalize_changed_only 1

# Route the whole tile again after the repair. The incremental reroute of
# K40 left one edge at the lock's clk pin 183 tracks over, on the clock
# trunk's net alone, and stopped on its congestion.
set route_reroute_whole 1
set route_setup_options {-repair_tns 50 -max_passes 500}
set route_hold_options {-max_buffer_percent 5}

# Start detailed routing only from global routes without overflow and with
# setup at SS and hold at FF within 50 ps, and let it run until no
# violation is left. A route that stops with violations fails the stage.
set route_stop_limits 1

# Skip the repair round on first routes far from clean
set route_first_overflow_allowed 1000
set route_overflow_allowed 0
set route_slack_allowed -50.0

# The scan outputs take the func budget at the func period in the flow's
# merged mode, while func leaves their setup out and shift times them at
# 10 ns, so they do not hold detailed routing back
set route_stop_ignored_endpoints {scan_out*}
set route_end_iteration 64
set route_violations_allowed 0

# Routing stages run at four threads, pinned, so that they repeat exactly
set_thread_count 4

# Route globally over the partitions with their masters typed as cells, so
# that the router gives M6 over them its whole capacity (see
# flow/lib/partition_routing.tcl)
set partition_masters_routed_as_cells {gmu_access gmu_lock}
