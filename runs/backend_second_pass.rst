Second pass of the partitions' back end
=======================================

The tile and the head were synthesized and placed again by ``make
tile-place head-place`` and taken on by ``make tile-final head-final
tile-views head-views``, four threads each, side by side. Timing of the head
was read with ``make head-report``, one session for each mode and corner on
the extracted layout, and the head's layout checks with ``signoff run
--only``. The tile did not finish detailed routing in this pass.

Tile congestion
---------------

The first pass placed all 64 clock gates of the estimate file in one spot of
about 7 x 8 um at x 44 to 51, y 19 to 27 um. Each entry's 24 flip-flops lie
bit by bit beside the two read selects, so every gate's sinks spread over
about 35 x 40 um and all 64 gates share one centre. The tree builder hung a
subtree under each gate there, the wide-leaf split added about 400 buffers on
the same nets, and the congestion report named these clock nets and the gate
enables in every overflowing cell:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_estimates.g_entry\[39\].entry_clk ... net:u_estimates.g_entry\[32\].u_gate.enable ... net:clknet_split_247
     comment: capacity:17 usage:19 overflow:2
     bbox = (53.0100, 19.9500) - (53.5800, 20.5200) on Layer -

At a local density of 0.65 the standard cells, which fill only 27% of the
core outside the macros, were packed into less than half of it. Global
routing needed more than 29 extra iterations and dropped the non-default rule
of seven estimate clock nets.

Two changes were made. Before the tree, every clock gate whose sinks span
more than 16 um (half perimeter) is copied once for each group of nearby
sinks and placed at the group's centre (``flow/backend/pre_cts.tcl``), which
gave 820 copies in the tile. The tile's placement density went from 0.65 to
0.50. Both were tried at global route, the last three rows on the present
RTL:

.. list-table::
   :header-rows: 1

   * - placement density
     - gate groups
     - gates after copying
     - extra global-route iterations
   * - 0.65 (first pass)
     - whole
     - 64
     - over 29
   * - 0.65
     - 16 um
     - 792
     - over 25, stopped
   * - 0.50
     - 32 um
     - 415
     - 7
   * - 0.50
     - 16 um
     - 884
     - 2

The head keeps its 26 gates whole. Copied at 16 um they gave 301 gates and
their balancing buffers, and took the head from 58% to 61% at global route,
while the head had routed clean without them.

Scan enable
-----------

The placement reads the functional constraints, which hold ``scan_en`` at
0. The back end now reads ``constraints/mud_tile_flow.sdc`` and
``constraints/mud_head_flow.sdc``, the functional constraints with
``scan_en`` free and an eleven-cycle setup from it, because it only changes
between shift bursts at 10 ns. With the enable free, ``repair_timing``
repairs hold on the scan paths (Q to SI) with the functional paths. The
placement leaves ``scan_en`` on its port with all 4,452 loads in the tile,
which read -2.8 ns of setup after the tree, so ``repair_design`` now runs
after the tree, ahead of the timing repair.

In shift mode the held scan enable keeps every clock gate open, and OpenSTA
then passes no clock through the gates, so the shift report leaves the gated
flip-flops untimed. The flow mode times them against the same hold check.

Head
----

The head was synthesized again after the LLR FIFO gained an output register,
so the 40 ps setup margin that the first pass kept for ``llr_data`` was
dropped. Two earlier runs of this pass found two more faults. Repaired to the common 10 ps
hold margin, the routed head held +2.7 ps at the fast corner, at the
reciprocal table's address pins from the ring ports, after +10.0 ps at
global route. Hold inside a block reads 4 to 6 ps worse when the hierarchy
is timed flat, so the head now repairs to 18 ps. Sign-off also found 30 pins
over the 320 ps slew limit, all on one 106-load net from a placement buffer:

.. code-block:: text

   fail slew/func/SS: 30 pins over; worst _30640_/A 0.3337 ns (at most 0.32), _30643_/A 0.3336 ns (at most 0.32)

Repairs now aim 20% below the slew limits. The last run also
placed the head on the grid with M5 straps over the SRAM, which passes the
drop limit.

Of the 4,340 hold buffers in the final head, 3,797 feed scan inputs. Scan-path
hold, which the first pass never repaired, is the main cost of the new flow
constraints, and the 18 ps margin roughly doubles it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - head, first pass
     - head, this pass
     - tile, first pass
     - tile, this pass
   * - stage reached
     - GDS
     - GDS and views
     - detailed route, stopped
     - detailed route, iteration 3 running
   * - setup WNS / TNS at SS
     - -43.9 / -109.8 ps
     - -0.7 / -0.7 ps
     - -10.3 / -96 ps (global route)
     - +1.1 / 0 ps (global route)
   * - hold WNS at FF, func
     - +6.1 ps
     - +7.4 ps
     - -54.7 ps (global route)
     - +10.0 ps (global route, flow mode)
   * - hold WNS at FF, shift
     - not timed
     - +7.4 ps
     - not timed
     - in the flow mode above
   * - mean clock arrival, SS / TT / FF
     - 298.5 / 219.0 / 173.9 ps
     - 301.9 / 221.3 / 175.4 ps
     -
     - 329.0 / 248.4 / 202.7 ps (estimate)
   * - arrival spread, SS / TT / FF
     - 70.6 / 53.4 / 43.6 ps
     - 67.9 / 52.2 / 43.5 ps
     -
     - 77.0 / 73.2 / 71.0 ps (estimate)
   * - worst clock slew at TT
     - 29.3 ps
     - 27.8 ps
     - 4 pins over 60 ps
     - 30.4 ps (estimate)
   * - utilization, placed / final
     - 52.5% / 57.2%
     - 52.4% / 60.1%
     - 46.1% / 48.2%
     - 46.0% / 51.0% (global route)
   * - hold buffers
     - 2,395
     - 4,340
     - 2,012 after the tree
     - 1,684 (global route)
   * - global-route overflow
     - 0
     - 0 (1 extra iteration)
     - 0 (over 29 extra iterations)
     - 0 (1 extra iteration)
   * - detailed-route violations
     - 0
     - 0 (7 iterations)
     - 16,565, 6,475 after iteration 2
     - 10,726, 2,064, 1,627 after iteration 2
   * - antenna violations
     - 0
     - 0
     -
     - 0 at global route

The head's run times were 5.6 minutes for synthesis and placement, 2.9 for
the tree, 5.0 for global routing, 33.9 for detailed routing, 1.7 for fill and
the final report, and 0.8 for the three views. The tile took 7.3 minutes to
place, 2.2 for the tree and 5.2 for global routing, and its detailed routing
took 45, 59 and 58 minutes for its first three iterations.

The head's slack, clocks, electrical, routing, placement, grid, IR, DRC and
LVS checks were run by ``signoff run --only``. All passed except setup at the
slow corner, which one path misses by 0.7 ps:

.. code-block:: text

   fail setup/func/SS: -0.000682 ns (at least 0), u_table.u_sram.u_macro/rd_out[1] to u_finalize.u_quadrature.partial[33]$_DFF_P_/D; 1 of 6727 endpoints miss, by 0.000682 ns in all

Open
----

The tile's figures marked as estimates come from ``make tile-report
REPORT_STAGE=5_1_grt``, which reads the global-routed database with
placement parasitics and the platform's clock-wire resistance, not the
flow's M5 setting. They read hold at the fast corner as -20.7 ps on link
inputs (``lnk_data[38]`` to ``u_rx.gram_data[38]``), where the flow's own
figure at global route was +10.0 ps. Only the extracted layout can settle
this.

The tile's detailed routing had not converged when this pass ended. Its
violations fell from 10,726 to 1,627 over three iterations, then to 61 and
to 9 in the fourth and fifth, and stayed at 9 in the sixth. The router was
still in its stubborn-tile iterations, about 15 minutes each, when the
record was written, so the markers' places are not known yet. The tile was also placed on
the grid without the SRAM straps, so it must be placed again before its
drop can be judged. Its views, timing per corner and mode, and layout
picture were not made.

The shift report leaves the 2,620 gated flip-flops of the head unclocked, as
explained above. The head's mean clock arrival at the slow corner read
324.0 ps on estimated wires after the tree, where the port buffers stopped,
and 301.9 ps on the extracted layout, 18 ps under the shared 320 ps target.
The tile has no figure on the routed layout yet to compare with it.

The head's 0.7 ps setup miss was closed by a 5 ps setup margin in repair,
and the head was built again from its clock tree. Its whole sign-off run
then passed (``runs/signoff_mud_head.rst``).
