The tile's scan chains and its netlist
======================================

The plan gives every level chains of at most 700 flops, none of which mixes
the two clocks. The tile's own logic had eight chains (ports 40 to 47).

Since fa8c0ff, which commits register transfers only on their handshakes and
serves the remote entries' answers in turn, the tile synthesizes to 5,610
flops, 5,607 of them scan flops, against 5,576 on 7dce301. Eight chains of
700 hold at most 5,600, so the place stage of run K59 stopped at stitching::

    Error: place.tcl, 38 5607 scan flops do not fit 8 chains of 700

The runs K53 to K58 had started at the link stage or later and so took an
older synthesized netlist from their build folder: each of their logs reads
5,576 flops. Their records say which partition views they used, but their
tile logic is that of the RTL before fa8c0ff, and their congestion and
timing figures hold for that netlist alone. The logs of K50 to K52 are not
kept, so which netlist they used was not checked.

The tile now has nine chains of its own (ports 40 to 48, 49 ``scan_in`` and
``scan_out`` ports in all). Placement stitched them by clock, with no chain
that changes clock and no lockup latch:

=========== ============ ====================
chains      clock        flops per chain
=========== ============ ====================
40 to 46    ``clk``      694 or 695
47 and 48   ``clk_reg``  372 and 373
=========== ============ ====================

With eight chains, K37 to K58 had four chains that changed from ``clk`` to
``clk_reg`` through a lockup latch, which ``make check-layout`` counted as a
fault against the plan.

On K59's databases, ``make check-layout``'s script on the placement (C16)
passes every item, chains among them ("9 of 9 chains, 5607 flops"), where it
had counted the four mixed chains as a fault. The scan shift check at the
tile's tree stage with A22's and R20's final netlists (C15) reads::

    PASS scan_shift: 49 chains shift their pattern through 22920 flops and 0 lockup latches in order
