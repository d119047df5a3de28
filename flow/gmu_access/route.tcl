# Routing settings

# Reserve part of each layer's tracks for the detailed router. At the 54%
# footprint a quarter routed globally without overflow on the first pass
# (run A1), and the detailed router started from 12,703 violations. The
# 0.15 of the 44% trial footprint leaves the detailed router less room.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# Routing stages run at eight threads, pinned, so that they repeat exactly
set_thread_count 8
set route_end_iteration 64
set route_repair_rounds 1

# Route every net again after repair. The incremental reroute after the
# first repair round ran for over 20 minutes without finishing, where a
# whole pass takes about five.
set route_reroute_whole 1

# Leave a few overflowed edges after repair to the detailed router, which
# has the quarter of each layer that global routing holds back
set route_overflow_allowed 8
