Mutant survivors after L22r and L23
====================================

The sign-off runs L22r and L23 left three survivors in control logic, two in
``gmu_lock`` and one in ``gmu_access``. The lock partition's control score by
the tile bench alone was 70.0%, exactly the release bar. Run U8 repeats the
lock partition's mutant check with a new test in its own bench.

Result room of a lock bank (107)
--------------------------------

Mutant 107 holds ``room`` at 1 where bank 5 reads an op from its queue
(``rtl/lock/gmu_lock_bank.sv:138``), so the bank starts a read while its
result queue in the merge has no slot for the answer. No bench filled a
bank's result queue while that bank kept deciding. Random traffic and bursts
reach ``room`` low in a bank with a queued op (10 to 40 times in 3,000 cycles
of ``+test=mixed``), but the queue only overflows when the bank loses the
result lanes three times in one unbroken run of decisions, and neither the
mixed nor the rate traffic does that.

The lock bench's new run ``+test=room`` does it for every bank in turn. Both
op lanes first queue granted locks in the next two or three banks, whose
writes make them decide in every second cycle. Op lane 0 then streams 48
UNLOCKs of free locks (ERROR, no write) into the bank under test, which
decides in every cycle, while op lane 1 grants locks in the other banks, four
or six cycles on each. More than three results are ready in many cycles, and
every op must still be answered once with its own status. On the RTL the run
passes with 37 cycles of three results for each bank. With the mutation
applied by hand to a copy of the RTL outside the repository (bank 5 only,
RTL assertions left out as in the mutant check), the run fails at bank 5::

    ERROR cycle 1823: result lane 0 returned tag 24 that is not in flight
    ERROR cycle 2322: result room: 2 ops never answered
    BENCH FAIL

The same mutation on bank 0 fails at bank 0.

Round-robin pointer of the result merge (109)
---------------------------------------------

Mutant 109 holds ``granted[0]`` at 0 in the merge's arbiter
(``rtl/lock/gmu_lock_arbiter.sv:69``), so the round-robin start does not move
in a cycle in which exactly one bank is served. The change is visible at the
ports, because the next cycle in which more than three results are ready
serves a different three banks. The interface specification leaves that
choice free: it asks that results take the lowest free lanes, that the rest
wait, and that each bank's results leave in the order of its ops. A bank that
waits is served in the next cycle with or without the mutation, because a
waiting bank means three grants in that cycle, and those move the start as
before. A test that catches 109 would have to fix the order of service among
banks, which the specification does not give, so none was written. The
mutation applied by hand passes every run of the lock bench, ``+test=room``
included.

Table store from an idle slot (103)
-----------------------------------

Mutant 103 holds the stored-record write enable at 1 in the IDLE branch of
the table's decision (``rtl/access/gmu_access_table.sv:243``, read from the
mutated netlist of L22r), so a local LOAD or STORE also writes its op and
address into the slot's record. The record is read only in two places: the
same-request compare of a READY slot and the address of a LOCK_WAIT slot's
retry. A slot reaches READY or LOCK_WAIT only from a decision that writes the
record itself (a remote request, a local lock op or a YIELD), and a local
LOAD or STORE leaves the slot IDLE. A link holds one request in flight, so no
request of the same thread comes between a lock op and its answer. The record
a local access writes is therefore always written again before it is read,
and no legal stimulus shows the mutation at the ports. This was argued from
the RTL and not proved, and the access bench was not changed.

Figures
-------

========================================= ============= ==============
``gmu_lock`` mutants                      L23           U8
========================================= ============= ==============
over all modules, every bench             30 of 30      30 of 30
control logic, every bench                18 of 20      19 of 20
over all modules, tile bench alone        86.7%         86.7%
control logic, tile bench alone           70.0%         70.0%
survivors                                 107, 109      109
========================================= ============= ==============

U8 ran ``signoff run signoff/gmu_lock.toml --only mutants`` in 168 s. The
catch of 107 comes from the partition's own bench, which is an extra bench,
so the score that binds at a release stays at 70.0%. The tile bench already
has the twelve runs that sign-off allows, and no tile run was extended to
reach a full result queue in the lock partition, so that margin is still
nil. ``make -C tests/lock`` passes at 6, 7 and 8 banks with the new test in
its ``all`` run. The ``gmu_access`` mutant check was not run again, since its
benches did not change.

Tile survivors after M4
=======================

The tile's mutant check has left two survivors since the release run M4,
10 in the draw over all modules and 90 in the draw in control logic. Run U9
repeats the check on 28e3839 with the same draw: 29 of 30 caught over all
modules and 19 of 20 in control logic, with mutants 10 and 90 surviving.
The locks run now catches 10. Mutant 90 changes no output of the tile, and
a proof of the access unit's part of that argument was run (C13).

One-op overflow verdict of the lock partition (10)
--------------------------------------------------

Mutant 10 inverts bit 1 of the loop constant ``parked`` in the verdict for a
cycle in which exactly one op is parked (``rtl/lock/gmu_lock.sv:90``).
Yosys narrows that sum to a few signed bits, so the constant 01 becomes 11,
which is −1. The verdict then counts two ops fewer than the overflow queue
will hold, and ``op_ready`` stays or goes high with five or six entries
queued. The ops taken in that cycle still arrive, the six-entry queue takes
a seventh, and its write wraps onto the oldest entry. One op is lost and
another is answered twice.

This needs the overflow queue at four or five entries while its head's
bank is full, a cycle in which one lane alone delivers an op, and both
lanes delivering in the next cycle in which ``op_ready`` is high. No tile
run did that. "Every core on one bank" starts all 32 cores at once, so both
lanes deliver together, and the two-op verdict, which is correct, decides.
The other runs did not reach it either.

The locks run has a new phase in which lane 0 (units 0 and 1) sends a LOCK
and an UNLOCK of its own lock from each of 14, 15 or 16 cores into one
bank. Every op writes, so the bank starts one op in two cycles and the
queues in front of it fill. Five cores of units 2 and 3 join on lane 1
after a delay that is swept from 16 to 23 cycles, which gives 24 bursts.
Each op must be answered once with the lock table's outcome (GRANTED, then
OK), the reference model judges every response, and each burst must bring
exactly as many lock answers as it sent ops. The phase adds 2,184 cycles,
the locks run now takes 8,051 cycles and 0.85 s, and its watchdog grows by
3,000 cycles.

On the RTL all 12 runs pass. With the mutation applied by hand to a copy of
the RTL under ``build/``, the locks run fails in its fourth burst and the
other 11 runs pass::

    [   1725] locks: CHECK FAILED: core 18: UNLOCK of lock 0000000000138825 by owner 032a by its holder answered ERROR, expected OK

A temporary copy of the bench that starts the sweep at each burst in turn
found three bursts that fail on the mutation: 14 cores with lane 1 after 19
and after 23 cycles, and 16 cores after 19. The margin is thin. Which burst
meets a full queue depends on the cycle timing of the access units and the
switches, so a change there can move every catching burst out of the
sweep. The sweep over eight delays and three lane 0 sizes is there to keep
some burst on it.

Load enable of a unit's response register (90)
----------------------------------------------

Mutant 90 holds unit 0's network grant at 1 in the load enable of unit 0's
response register (``rtl/tile/gmu_tile_response_switch.sv:264``), and
nowhere else. The register then loads in every cycle, and in a cycle with
no lock answer, memory grant or network grant it loads zeros instead of
holding. ``response_valid[0]`` is loaded from the same three terms without
the mutation, so the register differs from the RTL's only in cycles in
which ``response_valid[0]`` is low. The register drives only ``u_access0``'s
``rsp_`` fields.

The access unit registers ``rsp_valid`` and the fields on every edge, and
every reader of the registered fields is qualified by the registered valid:
the links' direct answers, and the thread table's take, drop count,
LOCK_WAIT entry and data write. The interface specification gives the
fields no meaning while ``rsp_valid`` is low. Therefore the mutation
changes no output of the tile from any common start state, and no test can
catch it.

The access unit's part of this was proved (C13). Two copies of
``gmu_access`` from the RTL were flattened in Yosys, with the register files
mapped to flip-flops and every flip-flop turned into an input for its state
and an output for its next state (``expose -dff -evert-dff``). In the
second copy every reader of the six response field registers sees a free
input instead while ``rsp_valid_q`` is low. The first copy has the same
input behind a multiplexer whose select is held at 0, so that both copies
keep the same register names. ``miter -equiv`` over every output port and
all 27,251 state bits, then ``sat -prove-asserts``, found no difference for
any state and input (``SUCCESS``, 1.1 million variables, 24 min with
minisat). The switch's part, that the two registers differ only while
``response_valid[0]`` is low and that nothing else reads them, and the
induction over cycles that joins the two parts, were argued from the RTL
and not run through a tool.

With the mutation applied by hand to a copy of the RTL under ``build/``,
all 12 tile runs pass.

Figures
-------

========================================= ============= ==============
``gmu_tile`` mutants                      U9            U10
========================================= ============= ==============
over all modules                          29 of 30      30 of 30
control logic                             19 of 20      19 of 20
survivors                                 10, 90        90
========================================= ============= ==============

U9 ran ``signoff run signoff/gmu_tile.toml --only mutants`` in 347 s and
U10 in 413 s, both at 4 jobs. The draw is the same in both, and in U10
mutant 10 is caught by ``test=locks``. The score in control logic stays at
95%, because 90 is the one survivor there and the check's own proof did
not finish within its time limit.

Access unit survivors after the arbiter change
==============================================

Runs U11 and U12 repeat the access unit's mutant and coverage checks on the
RTL with the arbiter's held count of lost cycles, before and after three new
bench cases. The draw is the same in both. U11 left mutants 24, 30 and 105;
U12 catches 24 and 30 and leaves 105.

Slot compare of a lock answer (24)
----------------------------------

Mutant 24 holds bit 3 of the response's slot at 0 in one slot's compare
(``rtl/access/gmu_access_table.sv:411``), so a DENIED answer or a fill for
thread *t* + 8 also changes thread *t* of the same core, or an answer for a
thread with bit 3 set never reaches its slot, depending on the slot drawn.
The table run now denies a lock on every one of the 128 slots in turn, while
the thread eight apart stays IDLE, and checks that the other thread answers a
YIELD as IDLE, that exactly one retry goes out for the waiting slot, and that
its reissue is GRANTED. With the mutation applied by hand to a copy of the
RTL for core 2 thread 5 (bit 3 clear) and for core 5 thread 12 (bit 3 set),
the run fails::

    FAIL cycle 5780: thread 5 named after its YIELD while thread 13 waits for its lock: core 2 next valid 0 thread 15
    FAIL cycle 8942: core 5 thread 12 retry after its denial: none sent

Retry order past slot 8 (30)
----------------------------

Mutant 30 holds ``after_last[8]`` at 1 in the retry engine
(``rtl/access/gmu_access_retry.sv:51``), so slot 8 counts as coming after
every slot and is retried again before the slots after the last one. The
retry run now puts all 128 slots into LOCK_WAIT with ``BACKOFF`` at 1023,
then checks 256 retries in slot order with wrap-around, the first round
denied and the second granted, and every reissue GRANTED. With the mutation
applied by hand::

    FAIL cycle 598: retry 0: slot 8 retry 1 dest 1 at 17c1ace0, expected slot 0 at 08983bd8

Record write of an idle slot's local access (105)
-------------------------------------------------

Mutant 105 is the mutation that the earlier draw numbered 103, read again
from U12's mutated netlist: the decision's record write enable is forced to
1 on the IDLE path, so that a local LOAD or STORE also writes its op and
address into the slot's record. The argument above stands for the current
RTL, whose record holds the global address: a slot leaves IDLE for PENDING,
LOCK_WAIT or READY only through a decision that writes the record itself,
and the link's one request in flight keeps other requests of the thread out
until then. No test can catch it, and it was not proved.

The table run's new case for READY slots offers each rejected request twice
(a LOAD at another address, a YIELD, a STORE and a LOCK) and then the
matching LOAD or YIELD, on one thread of every core. It does not reach
mutant 105, whose slot is IDLE, but it fails on a hand-made variant in which
a YIELD to a READY slot writes the record, which no earlier run caught.

========================================= ============= ==============
``gmu_access`` checks                     U11           U12
========================================= ============= ==============
lines, branches                           100%, 100%    100%, 100%
mutants over all modules                  28 of 30      30 of 30
mutants in control logic                  19 of 20      19 of 20
survivors                                 24, 30, 105   105
========================================= ============= ==============

U11 ran ``signoff run signoff/gmu_access.toml --only mutants,coverage -j 3``
on 4ae6349 in 18 min, and U12 the same on 9db8656 in 21 min, beside layout
runs. Both failed only on the pending rows for coverage and mutants, which
nothing failed under any more.

The sign-off run L34, on the RTL with the request port's claims and the
retry that keeps asking while it holds its claim, draws the same mutation
as number 106 (``rtl/access/gmu_access_table.sv:261`` there, the record
write enable forced to 1 on the IDLE path) and leaves it alone; the
argument above stands. Its other 49 mutants are caught, mutant 90 of U14
among them.
