make signoff from a clean checkout of 485e922
=============================================

``make signoff`` ran in a fresh clone of 485e922 with an empty build folder
from 15:32 UTC, base and ECO revision together. Before the top's build
started, the clone was moved forward to 0402478, whose changes touch only
the top's ECO stage (the timing ECO's edits in the electrical ECO's first
round, and a slew target for nets into a partition), the own checks (sta
sessions four at a time, the ECO reserves on the ECO revision) and
records; the partitions' sources and scripts are those of 485e922. So this
is not a clean-checkout run of one commit, and it does not stand for the
done-when run. Trials ran beside it on four threads from 15:47 to 18:38
(``runs/trials_after_485e922.rst``), so the machine was oversubscribed
while the partitions routed. The ``lock`` item reads N/A in the clone,
which has no locked limits beside it.

Stage times
-----------

From ``scripts/stage_times.py`` and the files' times.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to global route
     - detailed route
     - ECOs after routing
     - final, GDS, views
     - done
   * - tile
     - 15:32 to 15:44 (12 min)
     - 2 h 18 min (11 threads, 15 h 35 min CPU)
     - none
     - 3 min
     - 18:05
   * - head
     - 15:32 to 15:49 (17 min)
     - 37.5 min
     - none
     - 3 min
     - 16:31
   * - top
     - 18:05 to 18:35 (30 min, of which the tree 12.9 min)
     - 22.8 min
     - the new ECO stage, both rounds, 42.3 min (the timing ECO and the
       electrical ECO took 104.3 min in the run of b8cda74)
     - 4 min
     - 19:44

The ECO revision of the tile and the head was built from 18:15 to 18:42,
beside the top, and the ECO top from 19:44 to 19:45. Sign-off runs: tile
and head 18:05 to 18:15, their ECO revisions to 18:54, both tops from
19:45. The ECO top's run ended at 20:17. The base top's run was ended by
the kernel for memory at 19:50 (``Out of memory: Killed process ...
(python3) ... anon-rss:13355996kB``): the two tops' runs went side by side,
with about 20 GB each, beside the own checks' tools. ``make signoff`` now
runs them one after the other. The base top's run was started again alone
at 20:47 (below). The own checks ran from 20:17, the views from about
20:35, and ``make signoff`` ended at 20:46:45 with status 2, 5 h 14 min 41 s
after its start. With the two tops' runs one after the other it would have
taken about 50 min more (the ECO top's run took 32 min, the base top's 53
min in the run of b8cda74), about 6 h 5 min.

The top was done 4 h 12 min after the start, against 5 h 36 min in the run
of b8cda74, mostly from the shorter ECO stage (-62 min); the tree stage took
12.9 min against 19.2 min there.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold
     - failing items
   * - tile
     - SIGNOFF PASS (28 checks)
     - +12.9 ps
     - +0.1 ps at FF
     - none
   * - head
     - SIGNOFF PASS (28 checks)
     - +8.5 ps
     - +13.1 ps at FF
     - none
   * - ECO tile
     - SIGNOFF FAIL
     - +14.2 ps
     - +0.4 ps
     - ``record`` alone: ``runs/signoff.csv`` had no ECO row. Run again
       with ``--record`` on the same results: SIGNOFF PASS (28 checks,
       record N/A while recording), 141 cells added, none moved
   * - ECO head
     - SIGNOFF FAIL
     - +6.0 ps
     - +13.3 ps
     - ``record`` alone, as the tile. With ``--record``: SIGNOFF PASS, 126
       cells added, none moved
   * - ECO top
     - SIGNOFF FAIL
     - -33.1 ps
     - +9.0 ps
     - ``slack``: ``u_tile3/lnk_ready`` to ``u_link3``'s last skid stage,
       143 of 11,982 endpoints; ``clocks``: port skew 53.1 ps at SS
       against 45.45 ps at ``u_rst_head/rst_n_out`` (the core reset's copy
       beside the head, 608 ps against a mean of 555 ps); ``levels``: the
       ECO partitions' runs of ``make signoff`` failed record; ``goals``:
       ``eco_cells_changed`` has no figure, since the frozen item cannot
       run on the ECO top (a new ``tool:`` row); ``record``: no ECO top row;
       ``frozen`` open as its ``tool:`` row
   * - top
     - SIGNOFF FAIL (run again alone from 20:47 to 21:24, after the
       first was killed for memory at 19:50)
     - -32.9 ps
     - +9.0 ps
     - ``slack``: the ``lnk_ready`` paths, 142 of 11,982 endpoints;
       ``clocks``: port skew 53.1 ps at ``u_rst_head/rst_n_out``, as the
       ECO top; ``record``: setup, cell area (4,815 um2 against 4,688 um2)
       and wire length (425,005 um against 390,849 um) off the recorded
       run. Electrical, levels, IR (1.855%), DRC, LVS and routing pass

Tile: IR drop 0.392% VDD (at ``clkbuf_3_7_0_clk_regs``) and 0.354% VSS
(``clkbuf_sram_1``, 0.543% in the run of b8cda74, now a BUFx4 against a
BUFx16f), port skew 17.5 ps, clock slew 17.8 ps at TT, 26,727 placed
cells, 51.1% utilization, 33.0 mW. Head: IR drop 0.268%, port skew
20.3 ps, clock slew 24.5 ps at TT, 26,582 placed cells, 60.1%, 9.5 mW. Both
passed their record items against the rows in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS mud_tile-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_head-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mud_top-eco (not signed off): 25 passed; failed: slack, clocks, levels, goals, record; open: frozen; not applicable: lock, antenna, faults
   SIGNOFF FAIL mud_top-base (not signed off): 27 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, faults

The top's ECO stage
-------------------

.. code-block:: text

   [INFO FLW-0891] electrical ECO before: setup WNS -47.0 ps, TNS -2079.3 ps, hold WNS -26.0 ps, TNS -359.8 ps, slew violations 326, capacitance violations 0
   [INFO FLW-0885] clock ECO: sinks from 598.8 to 621.7 ps after 37 pads, target 609.5 ps
   [INFO FLW-0893] electrical ECO: 659 nets over 256 ps of slew (180 ps behind a partition's output, 200 ps into a partition's input)
   [INFO FLW-0891] electrical ECO after the timing repair, wires of the changed nets estimated: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, slew violations 102, capacitance violations 0
   [INFO FLW-0898] electrical ECO: 13 cells removed, 422 upsized, 545 buffers added, 3423 nets changed, 0 nets left
   [INFO FLW-0891] electrical ECO after its first route: setup WNS -955.8 ps, TNS -27004.5 ps, hold WNS -5.3 ps, TNS -8.2 ps, slew violations 42, capacitance violations 1
   [INFO FLW-0891] electrical ECO after its second round: setup WNS -56.0 ps, TNS -2558.1 ps, hold WNS 9.5 ps, TNS 0.0 ps, slew violations 3, capacitance violations 0
   [INFO FLW-0865] threshold-voltage repair: 1 cells swapped, setup WNS -32.9 ps, hold WNS 9.6 ps, every wire unchanged

The first round's route failed badly: the chain buffers that it had put in
the channel between the tile rows (around x 220 to 310 um, y 151 to
161 um) got routes far longer than their way. ``eco_slew1_net_145623``,
from a BUFx8 at (262.9, 160.4) um to ``u_tile2/bc_data[4]`` at (217.7,
151.0) um, 54 um apart, came out with 107 fF and 15.3 kohm and 131 guide
boxes; the net into ``u_head/ring_in_data[46]``, 69 um apart, with 124 fF
and 22.8 kohm, 3.2 ns of slew. The whole route was 447,844 um against
420,033 um after the first round of the run of b8cda74. The round changed
3,423 nets at once (the two ECOs of the run of b8cda74 changed 653 and
1,146), and they were all routed again by one incremental global route
through a channel that the first route had filled. The second round put
649 buffers on the 225 nets left over 288 ps and repaired setup to
-56.0 ps. The threshold-voltage repair took one step: the worst paths
left, from ``u_tile3/lnk_ready`` through a buffer tree to the 128 enables
of ``u_link3``'s last skid stage, are SLVT already, so it stopped.

.. code-block:: text

   u_tile3/clk (mud_tile)                       311.5
   u_tile3/lnk_ready (mud_tile)         34.2 fF  873.8  1185.3 v
   u_link3/g_stage[2].u_stage/_1130_/Y (OR2x6_ASAP7_75t_SL)     95.9  1281.2 v
   ... BUFx12f_ASAP7_75t_SL x3, OA211x2_ASAP7_75t_SL, AOI21x1_ASAP7_75t_SL
   u_link3/g_stage[2].u_stage/out_data[83]$_DFFE_PP_/D                 1415.4
   slack (VIOLATED)                                                     -32.9

The tile's constraints give ``lnk_ready`` 300 ps outside the tile ('one
mux before a flop'), but at the top it fans out to the skid stage's 128
enables through four levels of buffers. The same path was not the worst
in the run of b8cda74 (its top failed at ``u_seq``).

The merged stage saves an hour, and its first route needs what the two
stages had: fewer nets changed at once in the channels, or a route of the
changed nets that may move the unchanged ones. Both are open; this run's
first detailed route of the top (``5_2_detail_route.odb``) is kept on this
machine for the next trials.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing
     - setup -36.5 ps at SS (the ``lnk_ready`` paths), hold +2.8 ps at FF,
       0 slew pins over (388 ps at ``u_tile1/input116/A`` before), core
       reset +107.9 ps setup and +16.4 ps hold: FAIL on setup
     - the same figures: FAIL on setup
   * - clock tree
     - window 48.4 ps at SS, 37.6 ps at TT, 30.4 ps at FF against 30 ps;
       tree slew 59.4 ps at TT (pass): FAIL
     - 48.1, 37.4 and 30.3 ps: FAIL
   * - scan shift
     - pass (24 chains of the top, 23,397 flip-flops)
     - pass (23,409)
   * - IR share
     - FAIL in ``make signoff``, for want of the killed run's report; run
       again on the base top's second run: pass, 0.392% + 1.855% = 2.247%
       VDD, 2.039% VSS, against 3%
     - pass: 0.392% + 1.858% = 2.250% VDD, 2.041% VSS, against 3%
   * - utilization, outline, SLVT, reset unknowns, loop
     - pass
     - pass
   * - new flip-flops on clock leaves and chains
     - 
     - pass (tile 3, head 0)
   * - ECO top database equal to the base top's
     - 
     - pass
   * - ECO stages' setup on the ECO revision
     - 
     - head cycle-12 stage +9.3 ps, tile lane operand path +110.6 ps: pass

The clock window at SS went from 30.1 ps to 48.4 ps. Its cause is not read
yet; sign-off's own port skew of the ECO top names the core reset's copy
beside the head, 53 ps after the mean.

Since the run
-------------

``lnk_ready`` now keeps 350 ps outside the tile (300 before): the tile's
own path to it had +47.4 ps against 300 ps in this run's tile, and the
top needs about 33 ps more for the skid stage's enable tree. That change
needs a rebuild of the tile and the top, which has not been run.

The core reset's copies beside the partitions (``u_rst_head``,
``u_rst_tile0``) and a few registers of ``u_seq`` east of the head came out
of the tree far from their leaf buffers (85 to 88 ps of clock slew at SS),
and the clock ECO split each such pin with a BUFx8 halfway along its wire,
which delays it by about 27 ps. For ``u_rst_head`` the halfway point,
(357.3, 117.0) um, lies inside the head's outline. That register then sets
both the top's port skew (53.1 ps) and the flat clock window (48.4 ps at
SS). A fix, a nearer leaf for such pins, is not written.
