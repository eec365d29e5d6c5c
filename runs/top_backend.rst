Clock tree, routing and views of the top
=========================================

The top's back end (``flow/top.mk``, ``flow/mud_top``) places ``mud_top``
again in ``build/backend/mud_top`` against the partitions' routed views, then
builds the clock tree, routes, fills and writes the merged GDS and the top's
own views. The run below used the head's routed views and, since the tile was
still in detailed routing, a tile abstract written from the tile's
global-route database. Every figure that involves the tile therefore rests on
that abstract and is an estimate. Nothing here was judged by ``signoff``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``top-be-place``
     - synthesis, floorplan and placement with scan chains stitched
   * - ``top-cts``
     - register trees, trunk, partition branches, setup and hold repair
   * - ``top-grt``
     - global route, repair, antenna repair
   * - ``top-route``
     - detailed route and filler cells
   * - ``top-final``
     - density fill, extraction, final reports and the GDS merged with the
       partitions' GDS
   * - ``top-views``
     - LEF, Liberty for each corner, netlist and SPEF in ``views/``
   * - ``top-report``
     - timing, clock arrivals and clock slew for each mode and corner
   * - ``top-routed-png``
     - ``runs/mud_top_routed.png``

Each stage depends on the previous one and on its own scripts, and the
database depends on the partitions' LEF and Liberty, so new partition views
restart the top from its database.

Scan
----

The top's own chains use the port pairs that reach no partition, found by
query (``scan_in[23:20]``). Both stages of every synchronizer stay plain
flip-flops. The second stage takes its name from the wrapper's output, so the
skip pattern is ``*_sync/*``. Chains never mix clocks. The 5,465 ``clk``
flip-flops form chains 20 to 22 (1,822, 1,822 and 1,821 flops) and the 34
``reg_clk`` flip-flops of the register port form chain 23, whose ports are
constrained on ``reg_clk`` in both modes.

Clock tree
----------

The top's 5,469 ``clk`` registers lie in a ring of strips and channels
around the partitions. One H-tree from the tree builder over all of them,
with the partitions' clock pins on its macro tree, spread the register
arrivals at SS over 230 ps, and over 458 ps with 100 um between trunk
buffers. The tree is therefore built in two levels.

Before the tree, the registers are split into square regions of 80 um (22
regions). Each region gets a tap buffer at the register nearest its centroid,
and the tree builder grows a local tree under every tap and a separate small
tree for ``reg_clk`` (``-clk_nets``). The partitions' clock pins are taken
off ``clk``. After the trees, a trunk of ``BUFx16f`` repeaters 80 um apart
feeds the taps and the five partition clock pins. Its paths are rectilinear
and keep off the partitions, up the column channel, along the south edge or
through the north strip. Paths share repeaters until they fork, and their
corners snap to whole repeater steps, so a fork drives few long wires.

Every trunk sink is then evened out at SS with ``BUFx4`` buffers right ahead
of it, until it lies within 12 ps of the latest sink. A tap counts with the
mean arrival at its registers. A partition counts with the arrival at its
clock pin plus the late insertion delay of its view (``max_clock_tree_path``
of the ``clk`` pin), because its port registers are leaves at the late end of
its own tree. The tiles set the target, since their abstract gives 356 ps.
The top has no SRAM of its own, so no macro clock pin hangs on its trees.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``).

.. list-table:: Clock tree at SS, before timing repair
   :header-rows: 1

   * - tree
     - register arrival
     - spread of the trunk sinks
   * - one H-tree, 10 sinks in 20 um clusters
     - 556 to 785 ps, mean 635 ps
     - not applicable
   * - one H-tree, 100 um between buffers
     - 298 to 757 ps
     - not applicable
   * - 22 regions and a trunk, before padding
     - not applicable
     - 233 to 615 ps
   * - 22 regions and a trunk, 186 pads
     - see the results
     - 603 to 628 ps

The flow times ``clk`` with ``scan_en`` free (``constraints/mud_top_flow.sdc``),
so hold repair at SS and FF covers the shift paths from each scan flip-flop to
the next. The sign-off modes still hold ``scan_en`` by case analysis.

Global route
------------

The first global route overflowed where the centre channel meets the column
channel and along the channel's east half, on M4 and M6 (1,178 overflowed
edges, M6 1,111):

.. code-block:: text

   M6             2283992         79040            3.46%             8 /  0 / 1111
   Total         17147893        869544            5.07%            11 /  2 / 1178
   [ERROR GRT-0116] Global routing finished with congestion.

A soft blockage over the crossing and the first 24 um of the centre channel
east of it kept the sequencer's cells out of the crossing, where the four
tiles' ring, broadcast and command pins meet. With it and layer adjustments of
0.4, 0.25 and 0.1, global routing still overflowed after 15 of its 30 extra
iterations. At 0.3 on M2, 0.2 on M3 and 0.05 on M4 to M7 it ended without
overflow after 27, but only by routing nets around the partitions (see the
open items). A soft blockage over the whole channel up to the head made global
placement diverge (GPL-0307) and was dropped.

Against the routed views, timing-driven global placement also diverged: the
main region stayed at an overflow of 0.91 for 400 iterations and the LLR
output region's overflow rose. The top is now placed for wire length only
(``GPL_TIMING_DRIVEN = 0``) and its timing is repaired after the tree and at
global route.

Results
-------

The figures below are from ``make top-report TOP_REPORT_STAGE=5_1_grt``, one
session for each mode and corner on the global-route database, with wires
estimated from the placement and clock wires on M5. They show the tree and
the repairs, not the routed top (see the open items). The partitions' arrival
is their clock pin's arrival plus the late insertion delay of their view.

.. list-table:: Timing after global route, placement parasitics
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS / TNS, func
     - -121.1 / -5,628 ps
     - +47.3 ps
     - +110.8 ps
   * - hold WNS, func
     - +9.0 ps
     - +13.5 ps
     - +9.1 ps
   * - hold WNS, shift
     - +9.0 ps
     - +13.5 ps
     - +9.1 ps
   * - setup WNS, shift
     - +577.2 ps
     - +684.1 ps
     - +743.9 ps
   * - ``clk`` registers (5,469), min / mean / max
     - 579 / 619 / 653 ps
     - 431 / 462 / 493 ps
     - 346 / 373 / 402 ps
   * - partition-path registers (966), min / mean / max
     - 604 / 617 / 653 ps
     - 446 / 461 / 493 ps
     - 349 / 371 / 401 ps
   * - tiles, pin + view
     - 250 + 356 = 606 to 613 ps
     - 188 + 280 = 468 to 474 ps
     - 154 + 236 = 390 to 395 ps
   * - head, pin + view
     - 301 + 306 = 607 ps
     - 227 + 226 = 453 ps
     - 186 + 180 = 366 ps
   * - partition-path registers against the partitions' mean
     - -5.4 to +43.3 ps
     - -20.9 to +25.4 ps
     - -38.6 to +13.7 ps
   * - worst clock slew
     - 118.4 ps
     - 110.3 ps
     - 107.7 ps

The setup misses at SS are ``rst_n`` (-121 ps) and ``llr_ready`` (see the
open items). Hold is repaired at SS and FF to the flow's 10 ps margin, with
1,931 hold buffers. The partition-path registers miss the 30 ps window at SS and FF by up to 13 and 9 ps: the head's
insertion scales from SS to FF by 1.70 and the tile's by 1.51, so sinks
evened out at SS drift apart at FF by about 25 ps, and the local trees add
their own spread. Six clock pins exceed 60 ps of slew at TT, all on three
leaf nets of one local tree (``clknet_tap_12``, the third link stage of link
2). They are not diagnosed yet.

.. list-table:: Run times on 4 threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0.7 min
   * - floorplan
     - 1.2 min
   * - placement
     - 7.6 min
   * - clock tree, trunk, padding and repair
     - 4.5 min
   * - global route, without repair
     - 10.3 min
   * - detailed route, first pass (12,158 violations)
     - 19 min, then stopped

Open items
----------

The top is not routed. Global routing reached zero overflow only by taking
nets out of the centre channel around the partitions. With global-route
parasitics the worst setup slack at SS fell from -124 ps after the tree to
-2,424 ps, on the sequencer's own paths. A sequencer net read 84 fF and
1,556 ps of slew:

.. code-block:: text

     8   89.0  212.4   76.2 1026.7 v u_seq/u_arrival/_7584_/Y (BUFx2_ASAP7_75t_L)
     3   84.0 1555.9 1828.1 2854.8 ^ u_seq/u_arrival/_7698_/Y (NAND2x1_ASAP7_75t_R)
                            -2423.6   slack (VIOLATED)

The centre channel carries the ring hops from tile 1 to tile 2 and from tile
3 to the head (74 wires each), the broadcast from the head to all four tiles
(31 wires), and the tiles' command and status pins, while the sequencer's
cells sit in it. Its 12 um are not enough for this traffic
with the sequencer placed there. The sequencer needs its own area outside the
channel (south or north of the head), or the channel needs a layer or pin
plan for the ring and broadcast groups, before the top can route. This is a
floorplan decision for the plan, not a setting of the route.

A second run with the blockage over the first 120 um of the channel
(``MUD_CROSSING_EAST=120``, in ``build/mud_top_b/trial_channel``) placed
without divergence and routed globally without overflow after 11 extra
iterations, with 23% less wire. Its detours are gone: with global-route
parasitics and no repair, the worst setup slack at SS is -151 ps (``rst_n``),
then -129 ps on the synchronized core reset to the sequencer and -83 ps on
``llr_ready``, and hold is +0.2 ps. 120 um is now the default. Its detailed
route was not reached, and the figures in the results are from the 24 um run.

.. list-table:: Blockage east of the crossing
   :header-rows: 1

   * - figure
     - 24 um
     - 120 um
   * - setup TNS at SS after the tree
     - -6,030 ps
     - -2,447 ps
   * - overflowed gcells after 10 extra iterations
     - 1,811
     - 202
   * - global-route wire demand
     - 860,443
     - 664,981
   * - setup WNS at SS, global-route parasitics, no repair
     - -2,424 ps
     - -151 ps

Detailed routing was started on this global route, with the repairs at
global route skipped (``SKIP_INCREMENTAL_REPAIR=1`` on the command line,
because repair had not moved -719 ps in 15 minutes). Its first pass took 19
minutes and ended with 12,158 violations, and it was stopped there. No GDS,
final report, views or layout picture of the routed top exist yet, so the
GDS merge with the partitions' layouts and ``views.tcl`` are untested.

Other misses, each with its cause:

* ``rst_n`` to its synchronizer misses its 909 ps bound by 118 to 149 ps at
  SS. The bound ignores clock latency, but its input delay counts from the
  mean register arrival (about 615 ps), which leaves 294 ps for the 364 ps
  budget. The top's mean arrival is set by the tiles' insertion delay plus
  the trunk to their pins (about 250 ps). The bound or the budget of this
  asynchronous input needs a decision in the constraints.
* ``llr_ready`` to the LLR stage's 96 output registers misses by 43 to 74 ps
  at SS after the tree. Its 450 ps budget leaves about 400 ps for a select
  that fans out to every output register, and the clock's 5% derate on a
  615 ps insertion takes the rest.
* The tile's figures come from an abstract of its global-route database,
  written one corner a session, since the tile was still in detailed
  routing.
* No ``signoff`` group, IR drop, DRC or LVS was run on the top.
