Trials beside the clean-checkout run of 00530c1
===============================================

These runs went on beside the fourth clean-checkout ``make signoff``
(started at 22:14 UTC from 00530c1), in a worktree of their own on this
15-core, 47 GB machine, with the kernel told to stop them first if memory
ran out. The tile's detailed route ran on eleven threads beside them, so
the machine was oversubscribed (up to 21 threads) and their elapsed times
are longer than alone.

The top from its tree to sign-off, with far clock pins moved to a nearer leaf
-----------------------------------------------------------------------------

Input: the placed top (``3_place.odb``) and the partitions' views of the
clean-checkout run of 485e922 (``runs/clean_signoff_485e922.rst``), and the
top's scripts of 489f3f5, in which the tree stage moves every register
clock pin more than 40 um from its leaf buffer to the nearest other leaf
that is at most half as far. Tree and global route on four threads, the
rest on six; the threshold-voltage repair was the one before aefa101.

The tree stage moved 10 pins, among them the three ``u_seq`` arrival
registers under the head (100.0 to 102.1 um from their leaf, now 4.2 to
6.3 um) and the core reset's copy beside the head, ``u_rst_head`` (80.1 um,
now 26.3 um). The latency report of the tree stage is the same as the
clean run's (308.0 to 631.8 ps), and the sinks lie from 600.6 to 612.6 ps
after padding (600.3 to 612.6 ps before).

.. list-table::
   :header-rows: 1

   * - stage
     - this trial
     - clean-checkout run of 485e922 / 0402478
   * - tree, elapsed
     - 14.7 min (4 threads)
     - 12.9 min (12 threads)
   * - global route, setup
     - -5.3 ps, no overflow, 460,172 um
     - +0.4 ps
   * - detailed route
     - 31.5 min (6 threads), 0 violations, 405,257 um
     - 22.8 min (12 threads)
   * - ECO stage, before
     - -39.6 ps (TNS -1,649.9), hold -27.3 ps, 397 slew misses
     - -47.0 ps, hold -26.0 ps, 326 slew misses
   * - clock ECO
     - 40 pads, **no** clock pin split
     - 37 pads, 5 clock pins over 60 ps split (``u_rst_head`` among them)
   * - ECO first round, after its route
     - -56.2 ps (TNS -138.5), 632 buffers, 328 upsized, 3,560 nets changed
     - -955.8 ps with the 200 ps partition-input target (run of 0402478);
       -574.5 ps without it (trial)
   * - ECO second round
     - -86.6 ps (TNS -174.9), hold +10.0 ps, 2 slew misses
     - -56.0 ps; -35.7 ps in the trial without the target
   * - threshold-voltage repair
     - 3 swaps, -1.6 ps (``u_seq/_2495_`` AND2x2 to SLVT: -86.6 to -15.4 ps)
     - 1 swap, -32.9 ps
   * - ECO stage, elapsed
     - 58 min (6 shared threads)
     - 42.3 min (12 threads)

``signoff run signoff/mud_top.toml --only clocks,timing`` on the trial's
final layout: **clocks passes** (16 of 16 items): port skew 31.5 ps at SS
against 45.45 ps (53.1 ps in the clean run), clock slew 37.1 ps at TT.
Slack fails at -1.6 ps, 3 of 11,982 endpoints, all from
``u_tile2/lnk_ready`` to ``u_link2``'s last skid stage: the partitions'
views of this trial still give ``lnk_ready`` 300 ps outside the tile; the
tile of 00530c1 gives it 350 ps. Hold +10.3 ps at FF.

The threshold-voltage repair of aefa101, run again on this trial's routed
database, set aside 42 endpoints under 5 ps, all at ``u_link2`` or
``u_link3``'s last skid stage behind ``lnk_ready``, where no swap raised
the path's slack (in the trial of the session before, on the same class of
path, 550.6 ps of it was the tile view's arc from ``clk`` to
``lnk_ready``). It swapped two cells on two other paths (``u_llr``,
``u_seq``) and left the worst slack at -1.6 ps.

The second round made setup worse (-56.2 to -86.6 ps) on ``u_seq``'s
``do_pass`` path, where an AND2x2 drives a chain buffer after the route,
as in the run of b8cda74; the threshold-voltage repair takes it back.
This is not mended at its cause.
