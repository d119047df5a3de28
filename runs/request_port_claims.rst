Held-back decisions at the access unit's request port
=====================================================

The interface specification gives the unit's request path two rules, in
"Lock retry" and in the row for the request path under "Requests that
meet": a retry uses the path only in a cycle in which no link offers a
request, or in one cycle of eight while it has waited, and a request that
finds the path full is sent before any other once the path has space.

The thread table decides one granted request or retry a cycle after the
grant. A decision that needs the path and finds it full is dropped, and its
link asks again. Until now only the first decision dropped while no turn
was held took the port's turn. Every other decision that needed the path
was dropped while the turn was held, even with space, and kept nothing, and
a retry dropped that way started its count of lost cycles again. Under the
tile's full lock load, with each unit's path free about every other cycle,
the retry's decision kept landing behind a link's turn.

The tile bench's new run ``+test=retry_wait`` reproduces that load: thread
15 of core 0 of every unit locks a lock that node 1 denies 20 times, 2
cycles after each request flit, while threads 0 to 14 of all 32 cores lock
and unlock locks of their own. Each retry flit must leave within
``BACKOFF`` + 40 cycles of its DENIED flit. On the RTL before the change
(22627f4)::

    [   1562] retry_wait: retry of slot 15 sent 115 cycles after its denial, more than 56
    [   1576] retry_wait: retry of slot 399 sent 159 cycles after its denial, more than 56
    BENCH FAIL: retry_wait: loaded lanes: unit 0 sent 6 retries more than BACKOFF + 40 = 56 cycles after their denials, the worst after 115

The change
----------

Every decision that is dropped now keeps a claim, in a queue of one entry
for each link and one for the retry engine (``gmu_access_claims``), in the
order in which the decisions were first dropped. The oldest claim holds the
port's turn, and no other decision may send a request until it has gone.
While the port has space, the arbiter grants the claim after the holder in
the cycle in which the holder decides, so that claims can go in consecutive
cycles. While the port is full, the other links are granted in the holder's
gaps as before, so that an answer that needs no request is still given. A
slot that enters LOCK_WAIT restarts the retry's backoff, and the retry then
gives up its claim, so that a retry in backoff never holds the turn.

Four other forms were tried on the benches on the way and not kept:

============================================ =====================================================
form                                         result
============================================ =====================================================
the oldest claim alone served first          retry under load 2,668 cycles in the access bench's
                                             ``+test=fairness``: with claims always waiting, the
                                             retry was never granted to take a claim
the same, others granted in the holder's     tile bench ``lock_rate`` 1.966 and ``+test=locks``
gaps                                         failing (0.767 ops per cycle of a bank stream, at
                                             least 0.90): a claim could go only every other cycle
the decision held in its stage until the     the access bench's backpressure case fails 245
port has space, no claims                    checks: answers that need no request waited behind
                                             the held decision
claims skipping the retry's backoff          the tile bench's workload under the coverage check
                                             (U13) sent a retry 18 cycles after a denial with
                                             ``BACKOFF`` 24
============================================ =====================================================

Figures
-------

All nine sign-off runs of the access bench and all thirteen runs of the
tile bench pass on 0644eb5.

====================================== ================== ==================
figure                                 before (22627f4)   after (0644eb5)
====================================== ================== ==================
``retry_wait``, worst wait per unit    115, 87, 79, 159   41, 39, 41, 43
``retry_wait``, retries over the bound 19 of 80           0 of 80
access bench, retries on a shared lane 61 (bound 45)      31
``+test=fairness`` retries under load  32, 32, 32         32, 32, 32
``lock_rate`` (workload, seed 1)       2.000              1.970
``lock_rate``, seeds 2 to 8            1.990 to 2.002     1.976 to 2.002
====================================== ================== ==================

The ``lock_rate`` figures for seeds 2 to 8 were read from the workload run
with ``+seed=N`` on both RTLs, outside the sign-off runs. On the change the
sign-off figure misses the specification's 2.0, and the old RTL also reads
below 2.0 on four of the eight seeds.

A copy of the bench with probes bound to the request switch and the lock
partition (not committed) shows where seed 1's window loses its ops. The
lanes carry two ops a cycle until cycle 3,877, when one bank's queue of six
fills and takes an op only every other cycle. Ops for that bank then park in
the lock partition's overflow queue, which releases them in order, so the
ops behind them wait as well. With four ops parked, the partition lowers
``op_ready`` on both lanes in cycles 3,888, 3,890, 3,892 and 3,894, which
costs 8 lane cycles, and 2 more follow with no op offered. The claims change
only the order in which the units offer their ops, and so which bank a burst
falls on. Over seeds 1 to 40 the old RTL (22627f4) reads a mean of 1.9971,
21 seeds below 2.0 and the lowest 1.976, and the claims (0644eb5) read
1.9963, 24 seeds below 2.0 and the lowest 1.968, as does 711daba. The
shortfall is therefore the lock partition's own, with six banks and an
in-order overflow queue under random bank use. The figure stays open, and
neither the RTL nor the run's window was changed for it.

A held retry and a raised BACKOFF
---------------------------------

On 0644eb5 the retry engine asked only while its count of cycles since the
last retry or LOCK_WAIT entry stood at ``BACKOFF`` or more, also while it
held a claim. A write that raised ``BACKOFF`` above the count while the
retry was held back therefore stopped it asking, and since the turn holder
is served only while it asks, every request held behind it waited until the
count reached the new value, up to 1,023 cycles, with the path free.

A claim holder can stop asking in three ways. A link does so only in the
cycle in which its decision is in the stage, and asks again if the decision
is dropped. The retry engine does so in the cycle after its grant, likewise,
and while its count is below ``BACKOFF``. Its candidate cannot vanish while
it holds a claim, because a slot leaves LOCK_WAIT only through a retry that
goes, and that removes the claim. So the retry engine now asks whenever it
holds a claim, whatever its count (6a53009), and the interface's row for
the request path states that a write of ``BACKOFF`` moves no held request
and that a held retry gives up its place only when a slot enters LOCK_WAIT.

Checking that last rule showed a hole in it. A retry granted in the very
cycle in which a slot enters LOCK_WAIT was still decided and sent a cycle
later, without its backoff, and on 6a53009 a retry dropped in that cycle
before the path opened took its claim back and left right after the
opening. Such a retry is now voided in the stage (711daba): it sends
nothing and keeps no claim, and the retry goes ``BACKOFF`` cycles later.

The access bench's retry run has two new cases. ``test_held_backoff``
holds back a LOAD, the retry and, after ``BACKOFF`` is raised from 24 to
1000, two more LOADs at a full path, then opens it. Cycles from the opening
to each held request leaving:

============= ========================= ===== =======
RTL           LOAD, retry, LOAD, LOAD   bound verdict
============= ========================= ===== =======
0644eb5's     3, 925, 926, 927          16    FAIL
6a53009       3, 4, 5, 6                16    PASS
============= ========================= ===== =======

``test_retry_late_denial`` holds a retry at a full path with ``BACKOFF``
24 and delivers a second slot's DENIED at offsets of -4 to +8 cycles from
the opening, in two phases. A monitor that now watches every retry of every
run checks that none leaves between 3 and ``BACKOFF`` + 3 cycles after the
last DENIED that put a slot in LOCK_WAIT. 0644eb5's RTL sent a retry 3
cycles after the DENIED at 2 of the 26 offsets, 6a53009 at 5 (3, 5 and 7
cycles), and 711daba at none; 711daba passes the whole retry run (104,843
checks).

The tile bench's ``+test=retry_wait`` now also runs at the end of
``+test=locks``, so that the sign-off runs, which may be at most twelve,
check the retry bound. The folded run fails on 22627f4 (4 retries over 56
cycles after their denials, the worst 79) and passes on 711daba with 43,
37, 38 and 39 cycles.

Mutant 90
---------

The sign-off's mutant check on 0644eb5 (U14) left mutant 90, which takes
``~decision_dropped`` out of the claim's removal
(``rtl/access/gmu_access_claims.sv``), so a claim dropped again is lost.
The traffic run's new case holds the request port full, offers remote loads
on links 6, 1, 4, 0, 7, 2 and 5 three cycles apart, keeps the port full for
60 cycles and checks that they leave in that order. With the mutation
applied by hand, the run fails::

    FAIL cycle 242: held load 2 sent from core 5, expected core 4
    FAIL cycle 242: held load 3 sent from core 7, expected core 0

The case does not cover a request held back only because claims wait
while the path has space, nor a retry among the held requests.
