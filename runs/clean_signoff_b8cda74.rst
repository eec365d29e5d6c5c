make signoff from a clean checkout of b8cda74
=============================================

``make signoff`` ran in a fresh clone of b8cda74 with an empty build folder,
from 01:25 UTC on the 15-core machine with other runs beside
it for most of the time (a DRT trial, the ECO route trials and a CI run).
The partitions ran on eleven (tile) and four (head) threads, the top on
twelve. The commit holds the fixes recorded in "Closure of the base after
the clean-checkout run": the partitions' SRAM clock buffers sized to the
register mean, port registers padded to 12 ps, the core reset copied beside
each partition, the top's trunk every 50 um with a sizing pass at its tree
stage, and the top's tree balanced against the mean clock latency of each
partition's port registers that the views step now writes. The ``lock``
item reads N/A in the clone, which has no locked limits beside it; ``signoff
lock`` passes in the project's own checkout.

Stage times
-----------

From ``scripts/stage_times.py`` on the run's logs (end time, duration).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to global route
     - detailed route
     - ECOs after routing
     - final, GDS, views
     - done
   * - tile
     - 01:25 to 01:41 (16 min)
     - 2 h 19 min
     - none
     - 4 min
     - 04:04
   * - head
     - 01:25 to 01:45 (20 min)
     - 48.6 min
     - none
     - 3 min
     - 02:37
   * - top
     - 04:04 to 04:46 (42 min, of which CTS 19 min)
     - 25.4 min
     - timing ECO 27.3 min, electrical ECO 77.0 min (two rounds)
     - 5 min
     - 07:01

The tile's detailed route is still the long pole. It ran with about six of
its eleven threads busy for most of each iteration: the router waits on its
slowest workers, which lie in the estimate file, where the tree's gate
copies and their buffers raise the local density from 48% to 87%. A trial
of its first iteration with the clock nets allowed on M2 to M6 (M4 to M6 in
the flow) kept the same profile and was stopped; a trial that spread the
cells by two sites of padding before global route overflowed and was
stopped too. Neither is in the flow.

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
     - SIGNOFF FAIL
     - +14.2 ps
     - +0.8 ps at FF
     - ``ir``: VSS drop 0.543% against 0.5%, 3.8 mV at ``clkbuf_sram_1``
       (108.2, 129.6 um). ``electrical``: 5 pins over 320 ps at SS, worst
       ``u_estimates.g_entry[0].u_gate.u_cell_copy5/ENA`` 322.9 ps
   * - head
     - SIGNOFF PASS (34 checks)
     - +9.2 ps
     - +12.9 ps at FF
     - none
   * - top
     - SIGNOFF FAIL
     - -31.8 ps
     - +7.2 ps
     - ``slack``: setup at SS -31.8 ps, ``u_seq/do_pass`` to
       ``u_seq/head_cmd_slot[1]``, 19 of 11,982 endpoints. ``electrical``:
       3 pins over 320 ps at SS, worst
       ``u_regs/g_link[0].u_stale_count/wire1118/A`` 500.2 ps. ``levels``:
       the tile's run fails. ``record``: setup and wire length off the
       recorded run

Tile: port skew 18.6 ps, clock slew 17.8 ps at TT, IR 0.54% (VSS), 33.0 mW,
26,624 placed cells, 51.0% utilization. Head: port skew 21.3 ps, clock slew
24.1 ps at TT, IR 0.27%, 9.5 mW, 26,581 placed cells, 60.1% utilization.
Top: port skew 32.7 ps, clock slew 57.1 ps at TT, IR 1.86%, 157.7 mW, 23,138
cells of its own. The top's sign-off run took 53 min, its DRC ending last
(3,175 s after the run's start), and ended at 07:54, 6 h 29 min after the
start of ``make signoff``.

Causes and fixes
----------------

The tile's tree script now tries the SRAM clock buffer at five sizes and
keeps the one nearest the register mean. For the north SRAM it chose a
BUFx16f (294.4 ps against a mean of 289.6 ps), where the clean-checkout run
of 19db2a0 had a BUFx8, and the drop at that buffer, one row from the die's
north edge, went from 0.44% to 0.543%. The tile's SRAM clock buffers now stop
at BUFx12 (301.6 ps there, 12 ps after the mean). The five enable pins are
the gate copies of estimate entry 0, whose enable net repair at global route
had held under 320 ps. The tile now repairs 20% below the slew limits, as
the head does, and repairs hold to 20 ps, because its hold at FF came out at
+0.8 ps after repair to 10 ps at global route. These changes are in
56c6864 and adf9848 and have not been run yet.

The top left its timing ECO at +1.3 ps of setup, and its electrical ECO
took it to -41.9 ps in its first round and -31.8 ps after its second,
which repairs only slew and hold. On the worst path a weak AND2x2 in
``u_seq`` now drives the BUFx8 inputs of two slew buffers (29.0 fF, 242.5 ps
of slew), and the first of them takes 174.8 ps. The electrical ECO's second
round now repairs setup as well (d22c7d2). The link counter's net runs from
its driver west of ``u_tile3`` to a load in the channel east of it: only M7
crosses a partition, and it runs north and south, so the wire goes round
through the channels, and one buffer halfway cannot mend it. The electrical
ECO now puts a chain of buffers along the way through the channels, one
every 80 um (3d261f1). A dry run of it on the timing-ECO database of the
earlier top placed 465 buffers, the farthest load 87.3 um from its buffer.
Neither change has run on a whole build.

.. code-block:: text

   [INFO FLW-0881] timing ECO after: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps, slew violations 85, capacitance violations 0
   [INFO FLW-0891] electrical ECO after its first route: setup WNS -41.9 ps, TNS -104.2 ps, hold WNS 6.4 ps, TNS 0.0 ps, slew violations 20, capacitance violations 0
   [INFO FLW-0891] electrical ECO after its second round: setup WNS -31.8 ps, TNS -90.5 ps, hold WNS 9.9 ps, TNS 0.0 ps, slew violations 3, capacitance violations 0

Clock tree of the top
---------------------

At the tree stage the trunk's sinks lay from 609.4 to 621.7 ps against a
target of 618.4 ps, with the partitions counted at their port registers'
mean latency (tile 291.7 ps, head 297.8 ps at SS, from the views).

.. code-block:: text

   [INFO FLW-0863] clock sinks from 607.3 to 630.0 ps after 162 pads, target 618.4 ps
   [INFO FLW-0864] clock sinks from 609.4 to 621.7 ps after 0 fine pads

Routed and extracted, the clock ECO read them from 609.7 to 634.9 ps after
40 whole pads (target 621.7 ps). The fine sizing pass runs only at the tree
stage.

.. code-block:: text

   [INFO FLW-0885] clock ECO: sinks from 609.7 to 634.9 ps after 40 pads, target 621.7 ps

The top's sign-off ``clocks`` check passes (16 items).

Not run or not shown
--------------------

Own checks
----------

``make check-signoff`` ran four checks at a time after the top's run, and
``make signoff`` ended after 6 h 42 min (402 min). The clock window of the
inter-partition registers, 33.8 ps at SS and 31.3 ps at FF in the first
clean-checkout run, is now 30.1 ps at SS (0.1 ps over), 25.0 ps at TT and
25.1 ps at FF, and no tree pin exceeds 60 ps of slew at TT (worst 58.7 ps;
6 pins over in the first run).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock window, 30 ps
     - FAIL at SS (30.1 ps), pass at TT (25.0 ps) and FF (25.1 ps)
   * - tree slew at TT, 60 ps
     - pass, worst 58.7 ps at ``clkbuf_leaf_20_clknet_tap_1/A``
   * - flat setup and hold
     - FAIL: setup -31.8 ps at SS (the top's path above); hold +10.5 ps at
       SS and +0.8 ps at FF (inside the tile)
   * - flat slew
     - FAIL: 24 leaf pins over 320 ps at SS, 3 at FF, on the top's link
       counters
   * - IR share
     - FAIL: the tile's VSS 0.543% against its 0.5%; together 2.32% VDD,
       2.23% VSS against 3%
   * - scan shift
     - pass, 23,397 flip-flops on 24 chains
   * - reset unknowns, loop, utilization, SLVT
     - pass (tile 51.0% and head 60.1% final; SLVT 0.7% of the design)

The run is not the one that the closure asks for. The tile and the top fail
sign-off, the own checks judge levels that are not signed off, and the fixes
above need a new run. The margin of the core reset path was not read out of
the flat timing reports for this record. The
run time includes the load of other runs beside it and is not a figure for
an idle machine. The ECO revision is not part of this run: ``make signoff``
of b8cda74 builds the base only, and the ECO layouts on this base are in
"ECO revision on the routed partitions".
