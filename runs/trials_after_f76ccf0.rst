Trials after the fourth clean-checkout run: the fixes of d7ce2c5 to f648fcc
===========================================================================

The fourth clean-checkout ``make signoff`` (``runs/clean_signoff_00530c1.rst``)
failed the tile's IR drop, flat setup from ``scan_in[2]``, the clock window at
SS and the hand-off SDC check. These trials build the levels that the fixes
change, from that run's placements, with the scripts of the fixes, on this
15-core, 47 GB machine, several runs at a time. They are not a clean-checkout
run: no ``make signoff`` of one commit from an empty ``build/`` has been run
with these fixes.

What was built, and from what
-----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - input
     - scripts
     - threads
   * - tile
     - the fourth run's placement; tree and global route of the trial of
       9b067c3 (``runs/trials_after_00530c1.rst``)
     - 9b067c3 (SRAM clock buffer: the smallest size within 20 ps of the
       register mean); no back-end script of the tile changed since
     - tree and global route 4, detailed route and final 11 (the count of
       ``make signoff``)
   * - ECO tile
     - that tile's routed database
     - ``make eco-tile`` of 9b067c3 (same ECO scripts as 5fc2435)
     - 4, as in ``make``
   * - head, ECO head
     - the fourth run's results, unchanged (no input of the head changed)
     - 00530c1
     - as in that run
   * - top ("faithful" top)
     - RTL of 5fc2435, the trial tile's views, the fourth run's head views
     - 5fc2435, by the commands of ``flow/top.mk`` from synthesis to views
     - 12, as in ``make signoff``
   * - ECO top
     - that top's routed database, the ECO partitions' views
     - the commands of ``make eco-top``
     - 4
   * - first top trial
     - the fourth run's placed top (``3_place.odb``) and partition views
     - 97eb907's tree stage and 5fc2435's clock ECO (changed while it ran)
     - 4

The sign-off runs read the same folders as ``make signoff`` in a worktree
that holds these builds; the own checks ran there by ``make check-signoff``
and ``make check-signoff-eco``.

Tile with the SRAM clock buffer rule
------------------------------------

The tree stage took BUFx8, BUFx4 and BUFx4 for the three SRAM clock pins
(the fourth run: BUFx12 at ``clkbuf_sram_1``). Detailed route: 04:19 to
05:51 UTC, 1 h 32 min on 11 threads (1 h 50 min in the fourth run, beside
other runs), 0 violations, 195,655 um.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth clean-checkout run
     - this trial, base
     - this trial, ECO revision
   * - sign-off verdict
     - FAIL (ir)
     - **SIGNOFF PASS** (28 passed; record within 2%)
     - **SIGNOFF PASS** (29 passed)
   * - IR drop, VDD / VSS
     - 0.584% / 0.350%
     - 0.448% / 0.350%
     - 0.448% / 0.351%
   * - setup at SS
     - +8.9 ps
     - +9.7 ps
     - +9.6 ps
   * - hold at FF
     - +3.7 ps
     - +0.5 ps, ``u_rx.gram_data[37]`` into the SRAM ``g_bank[0]``
     - +0.5 ps
   * - cell area, wire
     - 4,095.9 um2 (row), 193,864 um (row)
     - 4,127.4 um2, 195,655 um
     - 4,140.8 um2, 198,460 um
   * - ECO cells added and moved
     -
     -
     - 141 (limit 213), 3 new flip-flops on chain 2

The hold at FF into the lower SRAM's data pins is now 0.5 ps: its clock
buffer is a BUFx4 where the fourth run had a larger one, so the SRAM clock
arrives a little later. It passes, and flat timing reads the same 0.5 ps
(below); it is the thinnest margin of the block.

Top: the tree stage and the clock ECO
-------------------------------------

The tree stage (97eb907) moved 5 register clock pins off branch nets of
their region's tree onto the nearest leaf, ``u_link0/g_stage[2].u_stage/
out_data[28]`` among them (15.0 um from its branch buffer, now 3.0 um from a
leaf), and 6 far pins (5 in the first trial) as before.

The clock ECO (5fc2435) evens out the trunk's sinks on the routed top, now
also by the size of their tap or pad:

.. list-table::
   :header-rows: 1

   * - run
     - after whole pads
     - after sizes
   * - fourth clean-checkout run
     - 593.9 to 615.5 ps (29 pads)
     - no sizing then
   * - first top trial
     - 594.7 to 616.5 ps (29 pads)
     - 599.8 to 606.8 ps (16 sizes, 0 new pads)
   * - faithful top
     - 600.1 to 621.3 ps (34 pads)
     - 603.4 to 615.2 ps (0 new pads)

Faithful top, stage by stage
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - figures
   * - synthesis, floorplan, placement
     - 05:57
     - 11 min
   * - tree
     - 06:08
     - 14 min; sinks 610.6 to 624.0 ps after 166 pads and 1 fine pad
   * - global route
     - 06:22
     - 4 min, no overflow, 460,290 um
   * - detailed route
     - 06:26
     - 20 min, 405,366 um, 0 violations
   * - ECO stage
     - 06:47
     - 37.5 min; before -41.5 ps, hold -20.6 ps, 352 slew misses; after the
       timing repair (estimated wires) +14.7 ps; after its first route
       **-1,591.9 ps**; after its second round +12.1 ps, hold +10.0 ps,
       0 slew misses
   * - threshold-voltage repair, fill, final, views
     - 07:24
     - 0 swaps; done 07:28, 1 h 31 min after the start

The first route's -1,591.9 ps: the ECO had put a chain of two buffers from
``u_head/bc_data[19]`` to ``u_tile0/bc_data[19]``, at (188, 160) and
(268, 160) um, 80 um apart, and the router gave the wire between them
129.9 fF (1,244.5 ps of wire delay at SS, 3,736.7 ps of slew). The second
round buffered that wire at (228, 160) um and setup came back to +12.1 ps.
The fourth run's first route read -95.0 ps and the run of 485e922's
-574.5 ps. Why the router makes such a detour is not read; the second round
mends it each time so far, but the stage depends on it.

Sign-off runs and own checks on the faithful build
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - ``mud_top`` sign-off
     - every item passes but ``levels``, which fails only because
       ``signoff/pending`` still held a row for it ("nothing fails under the
       pending row mud_top-base:levels: remove the row"); the row is removed
     - the same for ``levels``; ``frozen`` and ``goals`` open as the tool rows
       (the same stop with signoff 1.6d)
   * - setup at SS, hold at FF (top)
     - +12.1 ps, +3.5 ps
     - +11.7 ps, +3.5 ps
   * - port skew (SS, TT, FF), clock slew at TT
     - 9.4, 13.1, 15.9 ps; 33.6 ps
     - the same
   * - IR drop, top
     - VDD 1.857%, VSS 1.687%
     - 1.860%, 1.689%
   * - cell area, wire (recorded with ``--record``)
     - 4,762.3 um2, 425,845 um; exceptions 19, excepted endpoints 276
     - the same database
   * - flat setup at SS / FF
     - +14.6 ps / +208.7 ps (``u_tile3/u_rx.gram_data[113]`` to
       ``u_link3``'s last stage)
     - +8.1 ps / +208.2 ps
   * - flat hold at SS / FF
     - +7.3 ps / +0.5 ps
     - +7.8 ps / +0.5 ps
   * - core reset, setup at SS / hold at FF
     - +130.0 ps / +16.1 ps
     - the same
   * - flat slew
     - 0 pins over at SS and FF
     - 0
   * - clock window (SS, TT, FF)
     - 23.6, 16.8, 23.3 ps against 30 ps
     - 23.4, 16.8, 23.5 ps
   * - tree pin slew at TT
     - 58.5 ps (``u_tile3/clkbuf_sram_2/Y``), 0 over 60 ps
     - the same
   * - scan shift, scan inputs, reset unknowns, loop
     - pass (24 chains, 23,409 flip-flops; 24 scan inputs, 24 SI pins with
       SE at 0)
     - pass; 3 new flip-flops on existing leaves and chain 2
   * - IR sharing
     - tile 0.448/0.350%, head 0.260/0.268%, top 1.857/1.687%
     - top 1.860/1.689%
   * - SLVT, outline, utilization
     - 0.6%; 2.000; tile 46.1% placed, 51.1% routed
     - 0.6%; tile 51.2%, head 60.3% routed
   * - ECO reserves used
     -
     - head cycle-12 stage +9.3 ps, tile lane operand path +122.4 ps

``make check-utilization`` failed at first in this worktree, which held no
front-end placement of the partitions ("no placed database"); with the
placements copied in it passes. A clean checkout builds them.

The first top trial, with the fourth run's tile views, passed the clock
window too (22.4, 16.3, 24.3 ps), but flat slew failed there: 6 pins over
320 ps at SS, up to 369.5 ps at ``u_tile2/hold6044/A`` (``lnk_data[21]``),
because its ECO had mended the nets into the tiles against the old tile's
views while flat timing read the new tile. The faithful top, built against
the new tile's views, reads 0 pins over. The ECO aims nets into a partition
at the slew limit itself (``MUD_ECO_BLOCK_INPUT_SLEW_TARGET`` 320 ps), so
this margin is thin.

The scan inputs' setup in the functional mode (d7ce2c5)
--------------------------------------------------------

``scripts/checks/scan_inputs.py`` on the fourth run's results: 24 scan_in
ports reach 24 endpoints, each the SI pin of an SDFHx1 whose SE is at 0 under
the functional case analysis, and SDFHx1's next state ignores SI while SE is
0: pass. With the shift constraints as its bad input it fails on 24
flip-flops with SE at 1. ``signoff run --only
sdc,constrained,exceptions,slack,crossings`` on the fourth run's top with the
new constraints failed ``crossings`` (20 scan-input crossings unlisted, since
a false path makes an input asynchronous to that check); with the
``static`` entry for ``scan_in`` in the functional mode all five pass
(exceptions 19, excepted endpoints 276).

Hand-off SDCs by corner (c787266)
---------------------------------

``make views`` with the per-corner files on the fourth run's results passes
for every level of both revisions, 25 minutes beside other runs; no slack
moved by 0.01 ps (table in ``doc/integration.rst``, "Stand-alone
constraints"). ``make check-views-sdc-bad`` fails on both of its bad inputs,
as it must (``bc_data[0]`` loses its hold check; the committed file needs
the sign-off procedures).

Thread count of the tile's tree and global route
------------------------------------------------

The tile's tree and global route of this trial ran on 4 threads; ``make
signoff`` runs them on 11. Run again on 11 threads from the same placement
(3 min and 4 min), both ``4_cts.odb`` and ``5_1_grt.odb`` are byte for byte
the 4-thread ones, with the same SRAM clock buffers. The trial's tile is
therefore the tile that ``make signoff`` builds from this placement, as far
as its detailed route (11 threads in both) repeats.

Release runs on the trial build
-------------------------------

Each ``signoff run --release`` into a folder of its own, on the trial build,
with ``signoff/pending`` holding only the ECO top's two tool rows:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - elapsed, beside other runs
   * - ``mud_tile``, base
     - SIGNOFF PASS, 28 passed, record within 2%
     - 598 s
   * - ``mud_tile``, ECO revision
     - SIGNOFF PASS, 29 passed
     - about 10 min
   * - ``mud_top``, base
     - **SIGNOFF PASS**, 30 passed (``levels`` and ``record`` pass; not
       applicable: lock, frozen, antenna, faults)
     - 38 min (DRC 2,274 s)
   * - ``mud_head``, base
     - SIGNOFF PASS in the fourth clean-checkout run (its inputs are unchanged)
     - 280 s
   * - ``mud_head`` and ``mud_top``, ECO revision
     - not run here; the ECO top cannot pass a release run while its two
       tool rows stand
     -

What this does not show
-----------------------

- A clean-checkout ``make signoff`` of one commit with these fixes, within
  6 hours, and its record; and the release runs (``SIGNOFF_FLAGS=--release``).
- The first route of the top's ECO stage (-1,591.9 ps here) is not
  understood.
