Layout of the link receiver and sequencer mends (partial)
==========================================================

The receiver mends (``mud_tile_link_rx``) and the sequencer mends
(``mud_re_sequencer``, ``mud_seq_arrival``), with the shift mode that times
``scan_en``, were laid out from an empty ``build/`` on this 15-core, 47 GB
machine, by the targets of ``make signoff`` run one at a time: the head and
ECO head from the constraints of 340166a, the tile from the RTL of 3e23ebb.
No input of the tile's or head's build changed after those commits. The run
did not reach the top, the ECO tile or the ECO top within the time, so no
level of either revision has a new sign-off pass from this build except
those listed below, and no clean-checkout ``make signoff`` of one commit was
run.

Sizes
-----

The receiver keeps a map of written Gram addresses per bank (2 x 192
flip-flops), a started mark and a stale record per bank. The sequencer keeps
each tile's group for every buffer entry and a jump register per tile and
bank. Synthesis by the flow (``make tile-place`` for the tile, ``make
top-synth-ci`` for the top, buffers and ties counted apart as sign-off's
``logic_cells`` does):

.. list-table::
   :header-rows: 1

   * - level
     - before (94b7cfd)
     - after
     - bar
   * - tile, synthesized cells
     - 21,436
     - 23,791
     - 33,000 (1.5 x 22,000)
   * - tile core at 46% placed utilization
     - 129.60 x 129.06 um
     - 133.38 x 132.84 um (die 134.46 x 133.92 um)
     -
   * - top, logic cells
     - 23,143
     - 28,092 (30,667 with buffers and ties)
     - 27,000 (1.5 x 18,000)

The top's figure is over the bar by 1,092 cells. The per-tile group records
take about 3,200 cells. Placing words by three RE bits per entry in place of
the jump register gave 31,537 cells; keeping only tile 0's group (the base
design) gives 27,480, which is inside the bar but does not compare the
groups of the four links. No exact scheme that stores less was found: a
shared group per entry needs a record per RE that the entry can hold, and
the tiles hold words of different REs in one entry after a gap on one link.

Head and ECO head
-----------------

The head's inputs changed only in its shift SDC (``scan_en`` free there,
with an input delay). Head build: 19:41 to 21:50 UTC on 4 threads, beside
the tile. Its sign-off run with ``--release`` failed only ``record``:

.. code-block:: text

   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 17058, recorded as 13714 (within 274)

Both follow from the shift mode: the case analysis on ``scan_en`` is gone
and its 3,344 endpoints at the scan enables are timed. Setup +8.5 ps, hold
+13.1 ps.

The first ECO head failed ``electrical``:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The ECO's patch hangs two gates (``eco_cell_399``, ``eco_cell_452``) on the
``scan_en`` port. While both modes held ``scan_en`` constant the rule did
not apply; it does now that shift leaves it switching. The ECO script now
moves the patch's loads of an input port behind the port's buffer (here
``hold5349``) and routes the port's net again. The second ECO head stopped
on its own wire check (``FLW-0919``, ``scan_en`` differed from the base's
wires without being routed), since the moves had cut the net's wire; the
third one routes that net.

Tile
----

Tile build from 19:54 UTC on 11 threads: placement done at 20:10, tree at
20:18, global route at 20:26 with setup +3.1 ps and hold +10.0 ps at the
flow's corners. Detailed route started at 20:27 and left 11,208 violations
after its first iteration, 2,127 after the second; it ran beside the head's
route, the ECO head and the testbench's mutant runs.
