Status after the release run M4
===============================

This is the status that the README gave after the release run M4 (commit
cabaec4) and the sessions that followed it, up to commit e71b24a, kept here
when the README was shortened. Run names refer to ``runs/runs.rst``.

Closed since the release run M3
-------------------------------

- A third lock result lane takes ``lock_rate`` from 1.986 to 2.002. Other
  workload seeds read 1.964 to 2.004 at 6 banks, so the margin is thin.
- The east access units read their configuration from a second copy beside
  them, written from one narrow bus. The memory request path has its own
  register stage, and the AXI4 master takes one local access per cycle.
- Both partitions were rebuilt on the new RTL and signed off, and rebuilt
  again from nothing in M4 with the same figures.
- The scan shift check passes on the tile's chains that mix ``clk`` and
  ``clk_reg``, placed and in tree order (C7, C9), and a second run of the
  tile's tree stage no longer cuts the chains from their ports.
- The tile's scan exceptions rest on ``make check-scan-paths`` and on bench
  assertions, and the test port rules are in the integration notes.

Open after M4
-------------

- ``gmu_tile`` is not routed. The global router halved M6 over each
  partition for the partition's own M5 obstruction, as it does above
  macros for wide vias, although no via can stand there. The groute stage
  now routes with the partitions' masters typed as cells
  (``flow/lib/partition_routing.tcl``), and the first global route went from
  4,626 overflowed edges (K37) to 235 (K40). Holding the band east of the
  crossing to half cells took it to 155, and to 98 report entries after
  repair and a whole reroute, but cost 110 ps of setup on the first routes
  (K43). What is left lies at x = 127 to 130 um in the band, under the
  east units' densest band-edge pins, and one hold over the whole band
  left it there (K44), so the next step is the access unit's pin order
  and spread (``runs/tile_back_end.rst``). The stage starts detailed routing only from
  routes without overflow, so the tile still has no layout, no sign-off
  and no flat timing.
- The gate-level run of the tile's synthesized netlist fails in M4 with one
  of its three random power-up states, at 4 ns inside the initial reset.
  The tile's reset synchronizers start at random values, and the
  assertions' guard (``reset_seen``, in six modules) takes the first random
  low of a unit's reset as a reset, so the assertion judges state that no
  reset has set (G2). After the release, d04c317 opens the guard only
  after four cycles of reset, and M4's netlist then passes every bench run
  on that state (G3). Sign-off's gate-level check now passes every run of
  the synthesized tile from all four starts, and fails only for want of a
  final database (G4).
- The tile's ``core_`` ports read as unbuffered in the electrical check, which
  counts a hardened partition's pin as logic, also with signoff 1.6d (L24).
  The row is marked ``tool:``, and ``make check-port-nets`` stands in (6,720
  ports on K27, worst 0.544 um).
- The lock partition's floorplan-stage drop check read 0.744% against the
  0.5% share in M4 (C8), at row ends in the second bank pair's channel that
  lay 5.3 um past the last M5 strap. After the release, 259fb96 sets the
  straps' pitch to the pair pitch divided by 11 (4.844 um), the check
  reads 0.274% (C10), and the lock rebuilt on it (R16) signs off with 29
  checks, setup +0.004 ns and hold +0.005 ns (L25). The release's figures
  above stay M4's until a release run carries the change.
- Mutant 109 in the lock partition (the result merge's round-robin grant 0
  stuck at 0) survives, because the specification leaves the choice of
  the waiting bank free; mutant 103 in the access unit is argued
  equivalent without a proof. The lock's control logic is caught at 70.0%
  by the tile bench alone, exactly the release bar: the new result-queue
  test that catches 107 is in the lock's own bench
  (``runs/mutant_survivors.rst``).
- At the tile, 29 of 30 mutants and 19 of 20 in control logic are caught
  (M4). Two survive: a constant bit in the lock partition's overflow count
  (``gmu_lock.sv:90``) and a response arbiter's grant 1 stuck at 1
  (``gmu_tile_response_switch.sv:264``). After the release, a new phase of
  the locks run catches the first (U10: 30 of 30), and the second changes
  no output of the tile. That is argued, and the access unit's part of it
  is proved (C13, ``runs/mutant_survivors.rst``).
- The tile's tree stage now puts a DLLx1 lockup latch at each hop between
  ``clk`` and ``clk_reg`` in its four mixed chains, on the launching flop's
  clock, so a hop holds for half a shift period whatever the skew between
  the two trees and pins. On K37's placement the four hops' hold at FF in
  shift went from -32.9 to +12.4 ps to about +5 ns (the latches' own
  inputs +16.6 ps or more), and the scan shift check passes with ``clk_reg``
  2 ns early or late (C11, C12). The cts stage and later stages have not
  run with the latches, and sign-off has not seen them.

Runs, causes and figures are in ``runs/runs.rst``, ``runs/tile_back_end.rst``
and the other records in ``runs/``. The status after M3 is in
``runs/status_m3.rst``.
