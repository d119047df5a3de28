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
below 2.0 on four of the eight seeds. Per-cycle probes of each unit's
``req_`` port over the window of seed 1 (a copy of the bench with a bound
probe, not committed) show the units sending 989 ops in 500 cycles against
1,000 before. The lanes lost 17 cycles, 15 of them in the 50 cycles from
cycle 3,867. In 14 of them a unit of the lane offered an op that was not
taken, and in 3 neither unit offered one; on the old RTL the lanes lost 6.
Why those ops were not taken was not traced. The figure stays open, and
neither the RTL nor the run's window was changed for it.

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
