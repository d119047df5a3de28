Punakha-GMU plan
================

Punakha-GMU is the global memory access and synchronization tile of a
many-core graph-analytics processor. One tile serves 32 in-order 64-bit cores,
and the chip carries 16 tiles. The tile scrambles the cores' global addresses
over the nodes of the system, hides the latency of remote accesses by
switching threads, and resolves the locks whose home is its node. The
scrambling and reissue scheme is the one described in the reference paper on
hardware support for irregular applications on multinode many-core systems,
section 3 (Architecture Description).

The tile is built in ASAP7 at 850 MHz. It has about 113,000 placed cells and
16 SRAMs. What you see at its ports and registers is specified in the
Punakha-GMU interface, and where the two documents differ, the interface
governs. The
tile's port budgets, pins, power and hand-off views for chip integration are
in the Punakha-GMU integration notes.

Levels
------

The tile has three levels. Both partition types are hardened once, and the
top places the one access unit layout four times.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 12 26

   * - Level
     - Function
     - Instances
     - Planned cells
     - SRAMs
   * - ``gmu_access``
     - access unit, eight cores each
     - ``u_access0`` to ``u_access3``
     - 20,000
     - 2 x ``fakeregfile_128x64`` (1R1W), request addresses and returned data
   * - ``gmu_lock``
     - lock partition
     - ``u_lock``
     - 21,000
     - ``LOCK_BANKS`` x ``fakeram_256x64`` (1RW)
   * - ``gmu_tile``
     - tile top, own logic
     - one
     - 12,000
     - none

The four copies of ``gmu_access`` differ only in ``cfg_unit_id``, which the
top ties to the copy's number.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Port
     - Clocks
   * - ``clk``
     - 1.176 ns (850 MHz)
     - near the inner corner of the notch
     - everything except the register block
   * - ``clk_reg``
     - 2.352 ns (425 MHz)
     - west edge, beside ``regs_``
     - the AXI4-Lite register block and the configuration values

The chip's clock generator divides ``clk_reg`` from ``clk`` and delivers both
with their rising edges aligned at the tile's pins. The register port
therefore gets its own clock at the boundary, and the partitions' ``cfg_``
inputs are timed against that clock's phase. The two clocks are related and
timed together. No signal between them passes a synchronizer, and the tile
has no asynchronous clock.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Mode
     - Clocks
     - ``scan_en``, ``scan_mode``
     - Use
   * - ``func``
     - ``clk`` 1.176 ns, ``clk_reg`` 2.352 ns
     - 0, 0
     - normal operation
   * - ``shift``
     - both 10 ns, from the tester
     - 1, 1
     - scan shift, with every clock gate forced on

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with
5% OCV and an uncertainty of 35 ps for setup and 10 ps for hold.

Resets
------

``rst_n`` and ``regs_rst_n`` are active low and can be asserted or released
at any time. Each is sampled by a two-stage synchronizer, so both its
assertion and its release take effect on clock edges. Every other register
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Synchronized on
     - Resets
   * - ``rst_n``
     - ``clk``
     - all ``clk`` state, including the thread tables and the network credits
   * - ``rst_n``
     - ``clk_reg``
     - the configuration values
   * - ``regs_rst_n``
     - ``clk_reg``
     - the handshake state of ``regs_`` only. A transaction in flight there is
       dropped, the configuration values keep their contents and traffic goes
       on.

The synchronized ``rst_n`` passes a distribution register in the top, and
each partition registers it once more at its own ``rst_n`` port. The top's
``noc_`` and ``mem_`` port registers therefore see the reset four edges after
the pin, and the partitions' ``core_`` port registers five. The lags that
verification checks are given in "Punakha-GMU interface, Clocks and resets".
Every port holds its ready, valid and credit outputs low while the logic
behind it is in reset.

``rst_n`` is asserted together with the router's end of ``noc_`` and the
memory controller's end of ``mem_``, after the system has stopped sending to
the tile, so no message crosses a reset. Because the two ends of the network
link can leave reset on different edges, the tile returns its initial network
credits only after it has seen ``noc_peer_up`` high while its own ``noc_up``
is high. After ``rst_n`` releases, the lock partition writes zero to all 256
rows of every bank in parallel and holds ``op_ready`` low for those 256
cycles, so every lock is free after a reset.

Data flow
---------

A core sends a 128-bit request and gets a 72-bit response over a valid and
ready link, with at most one request in flight per link. The fields, codes and
every outcome are specified in "Punakha-GMU interface, Core links" and the
sections that follow it. In outline:

#. Each of the eight links of an access unit has its own scrambler. It XORs
   the low ``NODE_BITS`` bits of the 64-byte granule number with the parity of
   the upper bits under key masks ``KEY_MASK0`` to ``KEY_MASK6``. There are
   seven masks, because node IDs have seven bits and at most seven granule
   bits are scrambled. The result names the home node and the local address
   there.
#. A round-robin arbiter accepts one request per cycle from the eight links
   and reads the request's slot {core, thread} in the 128-slot thread table.
   A slot is IDLE, PENDING, LOCK_WAIT, READY (data) or READY (yield).
#. A local load or store goes to memory over the top's AXI4 master, and a
   local lock op goes to the lock partition. The core waits for the real
   answer. Every lock op stores its address in the address SRAM, whatever
   its home.
#. A remote request goes out on the network as one flit. The core gets
   DEFERRED with a one-cycle interrupt. The request's address goes into the
   address SRAM, the slot's sequence bit flips and the slot becomes PENDING.
#. A response is taken only by a PENDING slot whose sequence bit it carries.
   Its data goes into the data SRAM and the slot becomes READY. Any other
   response is dropped and counted in ``DROP_COUNT``.
#. Each core has a picker that names the next READY thread, round-robin and
   in one cycle, on ``core_next_tid``. The core reissues that thread's
   request, and the READY slot answers it from the data SRAM.
#. A local lock held by another owner answers DEFERRED, and the slot waits in
   LOCK_WAIT. The unit retries LOCK_WAIT slots in hardware after ``BACKOFF``
   cycles, from the address SRAM. A retry flips the sequence bit and makes the
   slot PENDING. A denial returns the slot to LOCK_WAIT with no core response,
   and any other answer makes it READY. A retry uses the unit's request path
   only in a cycle without a new request, or in one cycle of eight under load.
#. A yield answers DEFERRED and makes the slot READY (yield). The reissued
   yield answers OK whatever its address, and the slot becomes IDLE.

The top holds the request and response switches, the network port (128-bit
flits each way on two virtual channels with credits), the AXI4 master with
the 32-entry map from remote to local transaction IDs, and the AXI4-Lite
register block.

Latency
-------

Without contention, the two fixed paths take these register stages. Cycles
are counted as in "Punakha-GMU interface, Latency and throughput".

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Lock grant, local and uncontended
     - Network response to ready thread
   * - 1
     - access unit link input register
     - tile network input register
   * - 2
     - scrambler register
     - tile response switch register
   * - 3
     - arbiter and thread table, ``req_`` output register
     - access unit ``rsp_`` input register
   * - 4
     - tile request switch register
     - slot READY and data SRAM write
   * - 5
     - lock lane input register
     - picker register
   * - 6
     - bank read, queue bypassed
     - ``core_next_tid`` output register
   * - 7
     - compare and decide, ``res_`` output register
     -
   * - 8
     - tile response switch register
     -
   * - 9
     - access unit ``rsp_`` input register
     -
   * - 10
     - core response output register
     -

The specification's limits are 11 cycles for the grant and 7 for the ready
thread, so each path has one spare stage. The round-robin pick stays in one
cycle. The lock grant needs the queue bypass of the lock bank (see Lock table
below), because without it the path takes exactly 11 cycles.

Floorplan
---------

The cell areas, flop counts, outlines and channel figures in this section are
first estimates, and only the macro sizes are taken from the LEF. The first
synthesis replaces the estimates, and the outline is fixed at RTL freeze.

Cell area
~~~~~~~~~

Cell areas are taken at 0.365 um\ :sup:`2` per scan flop (``SDFHx1``) and
0.09 um\ :sup:`2` per logic cell on average. The flop counts are the
estimates that the areas rest on.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Flops (estimate)
     - Logic cells
     - Cell area (um\ :sup:`2`)
   * - ``gmu_access``
     - 20,000
     - 4,600
     - 15,400
     - 3,065
   * - ``gmu_lock`` (8 banks)
     - 21,000
     - 4,000
     - 17,000
     - 2,990
   * - ``gmu_tile`` own logic
     - 12,000
     - 3,490
     - 8,510
     - 2,040

First synthesis
~~~~~~~~~~~~~~~

The first synthesis by the project's flow (SS libraries, clock gates in, no
scan yet) replaces the cell estimates. ``LOCK_BANKS`` was then set to 6, the
count that brings the lock partition nearest its planned size (the runs
record on lock banks gives the counts at 6, 7 and 8 banks).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Level
     - Planned cells
     - First synthesis
     - Flops
     - Corrected planned size and cause
   * - ``gmu_access``
     - 20,000
     - 22,550
     - 3,303
     - 22,500. Eight scramblers hash 42-bit granules under seven masks, and
       the 128-slot table is read by an 8-to-1 winner mux in one cycle.
   * - ``gmu_lock`` (6 banks)
     - 21,000
     - 21,786
     - 3,845
     - 21,000 holds (3.7% over)
   * - ``gmu_tile`` own logic
     - 12,000
     - 15,919
     - 5,200
     - 16,000. The 32 remote transaction entries hold a return address each
       (2,051 flops), and the receive buffers and switch registers hold whole
       flits.

The counts include the SRAMs, and ``gmu_tile``'s excludes the five
partitions. Placement adds taps, scan flops and repair buffers on top of
these.

Macro area
~~~~~~~~~~

Macro areas come from the LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 24 18 14 18

   * - Macro
     - LEF size (um)
     - Area (um\ :sup:`2`)
     - Per level
     - Macro area (um\ :sup:`2`)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 2 in ``gmu_access``
     - 562
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 8 in ``gmu_lock``
     - 5,618

Partition outlines
~~~~~~~~~~~~~~~~~~

The core area is the sum of cell and macro area divided by the specification's
utilization. The footprint is that area in a rectangle whose long side is set
by the access unit's pins and by the lock partition's bank row.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 12 16 20

   * - Partition
     - Cell area (um\ :sup:`2`)
     - Macro area (um\ :sup:`2`)
     - Utilization
     - Core area (um\ :sup:`2`)
     - Footprint
   * - ``gmu_access``
     - 3,065
     - 562
     - 54%
     - 6,716
     - 84 x 80 um (6,720)
   * - ``gmu_lock``
     - 2,990
     - 5,618
     - 52%
     - 16,554
     - 176 x 94 um (16,544)

The access unit's width comes from its outer edge. Each core link has 210
pins (128 request, 72 response, valid and ready on both, the interrupt and
five next-thread bits), so the unit has 1,680 ``core_`` pins on one 84 um
edge. A north or south edge takes pins on vertical layers, and within the
partition's M1 to M5 only M3 and M5 are usable for pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Layer
     - Pitch (um)
     - Tracks on 84 um
     - Pin positions, one free track between pins
   * - M3
     - 0.036
     - 2,333
     - 1,166
   * - M5
     - 0.048
     - 1,750
     - 875
   * - both
     -
     -
     - 2,041

Neither layer holds the pins alone, so the pins alternate between M3 and M5,
and the edge is about 82% full. With one free track between pins on both
layers, 1,680 pins need at least 69 um of edge, so 84 um leaves room for the
routing from the pins to the links. This is the unit's hardest floorplan
problem. The inner edge carries the ``req_``, ``rsp_`` and ``cfg_`` pins
(about 520), ``clk`` and ``rst_n`` in its middle third, and the west edge
carries the 18 ``scan_`` pins.

Inside ``gmu_access``, the eight link interfaces form a band along the outer
edge in core order, each above its own scrambler. The two register files sit
against the inner edge with their pins facing each other, and the thread table
and the pickers sit between them, next to the ``req_`` and ``rsp_`` pins.

Inside ``gmu_lock``, the banks stand in a row along the south edge as four
facing pairs. Each pair takes 44 um of the 176 um width, which leaves about
10.5 um between its two banks for the pair's queues and write buffers. The
bank row is 42 um tall, and the two lanes and the result merge sit in the
northern 52 um near the west edge, where the ``op_`` and ``res_`` pins are
placed on M4.

Tile outline
~~~~~~~~~~~~

The tile is an L, about twice as wide as it is tall, whose north-east part is
notched out for the node router. Every space at the top level is a channel of
at most 12 um, and the top's own logic is placed in those channels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Derivation
   * - West arm, 180 x 172 um
     - 84 + 12 + 84 um wide (two units and the channel between them), and
       80 + 12 + 80 um tall (two rows and the band between them)
   * - East arm, 200 x 94 um
     - 12 + 176 + 12 um wide (west channel, ``u_lock``, east channel), and
       as tall as ``u_lock``
   * - Bounding box, 380 x 172 um
     - 180 + 200 um wide
   * - Notch, 200 x 78 um
     - above the east arm, 172 - 94 um tall
   * - Outline area, 49,760 um\ :sup:`2`
     - 65,360 of bounding box less 15,600 of notch
   * - Channel area, 6,336 um\ :sup:`2`
     - outline less 4 x 6,720 and 16,544 of partitions. The top's 2,040
       um\ :sup:`2` of cells fill about 32% of it.

``u_access0`` and ``u_access1`` sit along the north edge of the west arm in
R0, and ``u_access2`` and ``u_access3`` along its south edge in MX, so every
copy has its ``core_`` pins on the die edge. A 12 um channel separates the
two units of each row, and a 12 um band runs between the rows. ``u_lock``
fills the east arm between its two channels. The notch holds no cells, wires
or straps.

The request and response switches sit where the band crosses the channel
between the units. Every copy's top-facing pins are in the middle of its inner
edge, so each copy is about 50 um (42 um along the band plus half the channel
and band) from the switches, whichever corner it occupies. The copies see the
same context at their ports, and one set of budgets serves all four. The
different distances to the lock partition and to the network port lie between
top registers and never reach a partition port.

The register block, its copy of the configuration values and the
``clk_reg`` reset synchronizer sit at the band's west end. A second copy of
the configuration values for ``u_access1`` and ``u_access3`` sits in the band
east of the crossing, beside their ``cfg_`` pins, and takes every write from
the register block's write bus on the same ``clk_reg`` edge. The memory
request's register stage sits in the band between the crossing and the east
channel. The network port, the lock-facing switch logic and the ``clk`` root
sit where the band meets the lock partition's west channel, at the inner
corner of the notch. The network pins run along the notch's south edge from
that corner, the receive side first, and reach the port over ``u_lock`` on
M7. Receive pins up the notch's west edge brought every receive wire down
over ``u_access1`` into the corner (run K36). The
AXI4 master and the AXI4 port registers sit in the east channel. Messages
between the network port and the AXI4 master cross ``u_lock`` on M6 in one
registered hop of about 190 um. A memory completion crosses in the same way,
and only its remote entry number is registered beside the 32 remote entries,
which answer it a cycle later through a registered one-hot select. The
remote entries therefore answer at most one memory completion every three
cycles.

Layers, power and clock
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signals
     - Supply
   * - partitions
     - M1 to M5
     - rails on M1 and M2, straps and supply pins on M5
   * - ``gmu_tile``
     - up to M7
     - M6 and M7 straps to the partitions' M5 pins and the top's own rows,
       M8 and M9 mesh from the bumps

The specification allows a static drop of 3% per rail, flat. Because the drops
of the two levels add, the limit is shared out as 2.5% for the top grid and
0.5% inside each partition. At the typical corner's 0.7 V that is 17.5 mV and
3.5 mV. The partition share is kept above 0.3% because a partition's supply
enters only on M5 straps, which also run over its SRAMs.

Each SRAM is taken as 3 mW, so an access unit carries 6 mW of SRAM power and
the lock partition 24 mW. The bank row draws those 24 mW in about
176 x 42 um, about 3.2 W/mm\ :sup:`2`, which is the densest load in the
tile. Its drop is checked on the floorplan-stage grid before placement. The
bumps are at most 50 um apart and are modelled as sources of their pad's
footprint, not as points. They are placed more densely over the bank row if
its drop needs it.

SLVT cells are at most 32% of the cells at each level.

Each partition builds its own clock tree from its ``clk`` pin. The top builds
a tree from the ``clk`` port to its own registers and to each partition's
``clk`` pin, and drives each such pin early by that partition's own insertion
delay. Take the insertion delay from the partition's clock tree report, or
from timing views written without a driving cell on the clock, one corner per
session, because a view written with the driving cell counts it into every arc
(about 25 ps). Port registers on both sides of every boundary then see the
same mean arrival. ``clk_reg`` has a small tree of its own that reaches both configuration
copies, each balanced to the mean arrival of ``clk`` at the access units'
port registers, so the paths between the two clocks see the same edges as
the port budgets assume.

Port budgets
------------

Every partition port is registered within 10 um of its pin, and budgets count
from the mean clock arrival at the port registers. The first budget set gives
the outside 0.706 ns (60% of the ``clk`` period) on every top-facing port,
because that side carries the top register and about 50 um of wire while the
partition side is one register next to the pin. ``core_`` keeps the
specification's 470 ps, because those pins lead straight to the tile's own
``core_`` ports.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 18 20

   * - Partition
     - Ports
     - Clock
     - Outside, in and out
     - Left inside, after 35 ps
   * - ``gmu_access``
     - ``core_``
     - ``clk``
     - 0.470 ns
     - 0.671 ns
   * - ``gmu_access``
     - ``req_``, ``rsp_``, ``rst_n``
     - ``clk``
     - 0.706 ns
     - 0.435 ns
   * - ``gmu_access``
     - ``cfg_``
     - ``clk_reg`` launch, ``clk`` capture
     - 0.706 ns
     - 0.435 ns
   * - ``gmu_lock``
     - ``op_``, ``res_``, ``rst_n``
     - ``clk``
     - 0.706 ns
     - 0.435 ns
   * - both
     - ``scan_``
     - both, in ``shift``
     - 4 ns
     - 5.965 ns

The ``cfg_`` inputs are launched by ``clk_reg`` registers in the top and
captured on ``clk``, so their budget is set against a ``clk_reg`` clock with
its phase, and the capture follows the launch by one ``clk`` period. A budget
of 60% of the ``clk_reg`` period (1.411 ns) would be longer than the
1.176 ns between launch and capture. Note that ``gmu_lock`` has no ``cfg_``
port, because the lock table needs no configuration value.

The tile is then assembled and timed flat, with extracted parasitics across
both levels. That result sets the second budget set, once. Each port's new
budget comes from its worst slack over every placed instance at both corners,
and each change carries a written reason. The second set must hold in all
four placed contexts of ``gmu_access`` with no per-instance constraint, and
the flat timing report lists each port's budget against its flat slack for
every instance.

The second set, made from flat timing of the first (run X1), and the reason
for each change stand in the Punakha-GMU integration notes, "Budget set 2".

Lock table
----------

The lock partition takes two operations per cycle on two op lanes. Units 0
and 1 use lane 0, and units 2 and 3 and the network's lock requests use lane
1. Results leave on three result lanes, each decided op on the lowest free
one, so up to three results leave per cycle against two offered, and the
backlog that a bank conflict leaves drains. A result no longer leaves on the
lane of its op. Because ``res_`` has no ready, the tile reserves room for
every result before it sends the op: a place in the response switch's queue
for the access unit, or an entry of the network port's response buffer for a
network op, whose request flit otherwise waits in the receive buffer. Each
bank row holds one set of two 32-bit ways {valid, owner 16, tag 15}. The
lock window is the lowest 2\ :sup:`25` doublewords (256 MiB) of each node's
memory. For a local doubleword address *a* in the window, the row is
``a[7:0]``, and the quotient *q* = ``a[24:8]`` gives the bank
(*q* mod ``LOCK_BANKS``) and the tag (*q* div ``LOCK_BANKS``). The lookup is
exact for 6, 7 and 8 banks. The rules for every answer are in "Punakha-GMU
interface, Lock table".

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - ``LOCK_BANKS``
     - Capacity (locks)
     - Largest tag
     - Bank port use at 2 ops per cycle, all writing
     - Macro area (um\ :sup:`2`)
   * - 6
     - 3,072
     - 21,845 (15 bits)
     - 2/3
     - 4,213
   * - 7
     - 3,584
     - 18,724 (15 bits)
     - 4/7
     - 4,916
   * - 8
     - 4,096
     - 16,383 (14 bits)
     - 1/2
     - 5,618

``LOCK_BANKS`` is the partition's sizing parameter. It is 8 for now. After the
first synthesis it is set to the value from 6 to 8 that brings ``gmu_lock``
nearest 21,000 cells. Throughput does not change with it, and capacity scales
with the banks. A value below 8 changes the bank row, the partition outline,
the tile's east arm and its SRAM count, and all of them are derived again
before RTL freeze.

A lock op is a read of its set, a compare, and a write when it changes the
set. Each bank has an input queue with two enqueue ports. An op that finds its
queue empty and the bank idle goes straight to the read. The compare takes the
newest value of the set from the one-entry write buffer, or from the op
deciding ahead of it. The write buffer drains in a cycle with no read. When a
deciding op must write and the buffer is still full, the next read waits one
cycle, so a bank starts one op per cycle while ops do not write and one
writing op every two cycles. The partition reaches two ops per cycle because
the ops spread over the banks. Queue depth is set from the ``lock_rate`` run
at 6 and 8 banks.

Scan
----

The design has full scan with clock gating. ``scan_mode`` forces every clock
gate on, and the scan ports are declared in the RTL. Every level has eight
chains of at most 700 flops, so the tile has 48, numbered as in "Punakha-GMU
interface, Test ports". All chains reach the tile's west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Chains
     - Flops (estimate)
     - Flops per chain (estimate)
   * - ``gmu_access``, each copy
     - 8
     - 4,600
     - 575
   * - ``gmu_lock``
     - 8
     - 4,000
     - 500
   * - ``gmu_tile`` own logic
     - 8
     - 3,490
     - 436

No chain mixes ``clk`` and ``clk_reg``, so the top keeps its ``clk_reg`` flops
on chains of their own. A synchronizer's first stage is stitched directly
ahead of its second stage and never ends a chain, so its output drives
nothing but the second stage.

Test and sign-off
-----------------

The sign-off configurations are ``signoff/gmu_access.toml``,
``signoff/gmu_lock.toml`` and ``signoff/gmu_tile.toml``. Each includes its
locked ``signoff/NAME.limits.toml``. The partitions are signed off whole at
their own level first, and then the tile with both as hardened blocks.

The tile's self-checking testbench is written from the interface
specification. Its runs print the figures below, which sign-off reads with a
``bench_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 16 50 16

   * - Figure
     - Run
     - Definition
     - Bound
   * - ``access_rate``
     - ``+test=workload``
     - requests accepted per cycle by one access unit while only its eight
       cores offer a request every cycle and no lock retry waits, the lowest
       over the four copies and over a remote and an all-local mix
     - at least 1.0
   * - ``lock_rate``
     - ``+test=workload``
     - operations accepted per cycle by the lock partition while both lanes
       are offered one every cycle, with lock addresses spread at random over
       the window, at 6 banks and, in the testbench's 8-bank build, at 8
     - at least 2.0
   * - ``ready_latency``
     - ``+test=latency``
     - cycles from a response flit at ``noc_rx`` to its thread on
       ``core_next_tid``, uncontended, the worst over every core of every copy
     - at most 7
   * - ``grant_latency``
     - ``+test=latency``
     - cycles from the acceptance of a LOCK of a free local lock to its
       GRANTED response, uncontended, the worst over every core of every copy
     - at most 11

Because a link holds one request in flight, eight links give one request per
cycle only while each request's response is transferred, on average, within
seven cycles of its acceptance. Remote requests, which the thread table
answers DEFERRED at once, meet this, while local loads and locks, which wait
for memory or the lock table, do not. The workload therefore measures
``access_rate`` with a remote mix of loads, stores and yields and with an
all-local mix of yields, and its router model must return credits fast
enough for one flit per cycle. A local load or store holds its link for at
least 6 cycles to the memory port, the memory's own latency and 5 cycles
back, so one unit's eight links cannot offer one per cycle with them. The
AXI4 master's rate of one access per cycle is checked instead with all 32
cores sending local loads and stores, which offers it about two per cycle. The testbench's 8-bank build
(``make -f tb/bench.mk BANKS=8``, which sets ``GMU_LOCK_BANKS``) repeats
every run at 8 banks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``+test=workload``
     - sustained traffic on every core, ``access_rate`` over both mixes,
       ``lock_rate``, the memory port's rate with every core sending local
       accesses, and the activity for power
   * - ``+test=latency``
     - one uncontended response, grant, local load and local store per core
       of every copy, against the latency limits and the memory latency
   * - ``+test=locks``
     - back-to-back ops on one set and one bank, a set filled until FULL,
       retries, denials and yields
   * - ``+test=remote``
     - remote stores of every size at every offset, an address beyond a
       node's 32 GiB, reissues while PENDING, mismatched reissues, remote
       lock denials with a count of responses per request, and 24 remote
       requesters on one lock set beside every core, with credits returned
       after random delays, in which every request flit must get exactly one
       response flit within a bound
   * - ``+test=errors``
     - every ERROR outcome of the interface specification
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic with the router and memory models reset
       with it, the reset lags, a lock held across the reset, a delayed
       router release, and an access in the first cycle after the reset ends
   * - ``+test=reset_regs``
     - ``regs_rst_n`` alone in mid-traffic with register accesses around it,
       an access in the first cycle after the reset ends, and key mask writes
       that meet the reset's assertion while the master, reset with it, drops
       its valids and drives another payload, after which every other
       register must be unchanged and all four units must place an address
       that the write moves at one node
   * - ``+test=limits``
     - zero credits, the whole thread table PENDING, every remote transaction
       entry taken, retries under load, long backpressure, and a stream of
       remote lock ops while the router returns no response credit, each
       answered exactly once after credits return
   * - ``+test=config``
     - key mask writes in mid-traffic, partial writes of ``KEY_MASK3``, a
       write of every key mask register and of ``NODE_ID``, ``NODE_BITS`` and
       ``BACKOFF``, each checked from all four access units. Then LOADs
       from all 32 cores accepted in the cycle in which a key mask write is
       offered, once with memory held off, each placed with the old value,
       the same addresses placed with the new value and a check LOAD placed
       with it 8 cycles after the write's response. Last, two READY slots and
       a PENDING slot whose response arrives after a key mask write that
       moves their granules, each reissue answered from the slot, and a
       reissue at another global address with the old scrambled place
       answered ERROR
   * - ``+test=retry_wait``
     - a remote LOCK on every unit denied 20 times while threads 0 to 14 of
       every core lock and unlock locks of their own in the banks of their
       op lane, about two lock ops per cycle. Each retry must leave within
       ``BACKOFF`` + 40 cycles of its denial and each lock op must be
       answered within 66 cycles. The run is listed in ``tb/bench.mk`` only,
       because the sign-off bench takes twelve runs at most

Random runs with mixed ops on every core add to these. The lock partition
also has a bench of its own, which tests the bank mapping, the pipeline and
the three result lanes (``+test=lanes``) at 6, 7 and 8 banks. ``make model`` runs two Murphi models
with Rumur, outside CI. One covers the messages between slots, lock table and
network, and the other the lock bank's pipeline, cycle by cycle. What they
find goes into the interface specification, and each counterexample becomes
a testbench run.

The project's own scripts cover what the ``signoff`` command does not: a
scan shift simulation through every chain, a short four-state simulation in
Icarus in which no control output is unknown after reset, flat timing across
the three levels, a static drop check on the floorplan-stage grid of
``gmu_lock`` and of the tile, and a CI check of the placed design against the
floorplan and scan targets (utilization, keep-outs, pin sides, channel widths,
macro orientation, chains and routing layers). Run results are kept in the
project's run records, and which review finding each run covers is listed in
the Punakha-GMU design review.
