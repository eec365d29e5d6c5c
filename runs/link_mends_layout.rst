Layout of the link receiver and sequencer mends
===============================================

The receiver mends (``mud_tile_link_rx``) and the sequencer mends
(``mud_re_sequencer``, ``mud_seq_arrival``), with the shift mode that times
``scan_en``, were laid out in four builds on 15-core, 47 GB machines, by the
targets of ``make signoff`` run one at a time, not as one clean-checkout
``make signoff``. The latest build is recorded first.

Fourth build
------------

A new machine with an empty ``build/`` folder, from 18:45 UTC, on 511f960
(the sequencer's tail register, below) and the top's scan-chain change of
408c294. The partitions' RTL, constraints and flow are those of the third
build, so they were built again to the same results.

.. list-table::
   :header-rows: 1

   * - stage
     - tile (11 threads)
     - head (4 threads)
   * - synthesis to global route
     - 18:45 to 18:57; setup +3.1 ps, hold +10.0 ps at global route
     - 18:45 to 18:59; setup +3.5 ps, hold +18.0 ps at global route
   * - detailed route
     - 18:57 to 21:10, seven iterations: 11,208, 2,127, 1,756, 131, 41, 15
       and 0 violations, the same counts as the second build's
     - 18:59 to 19:29; views at 19:32
   * - fixes on the routed tile (``make tile-fix``)
     - the same two fixes, 7 nets routed in one round of 243 s with no
       violation; paths through the new cells +587.9 ps setup, +15.2 ps hold
       once routed and extracted, as in the third build; views at 21:22
     -
   * - ECO revision
     -
     - views at 20:03

The tile's detailed route took 2 h 13 min; in the second build its first
iteration alone took 68 minutes and its second 1 h 46 min, beside a load of
up to 41. Here only the trial tops, the function runs and the landing
checks ran beside it, under ``nice``.

Sign-off runs of the fourth build:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (SS)
     - hold
     - cell area, wire
   * - tile, base (fixed)
     - SIGNOFF PASS, 29 items
     - +11.5 ps
     - +1.1 ps
     - 4,477.3 um2; 205,720 um
   * - tile, ECO revision
     - SIGNOFF PASS, 30 items (141 cells added, 0 moved)
     - +13.2 ps
     - +1.3 ps
     - 4,490.7 um2; 208,540 um
   * - head, base
     - SIGNOFF PASS, 29 items
     - +8.5 ps
     - +13.1 ps
     - 3,550.5 um2; 86,826 um
   * - head, ECO revision
     - SIGNOFF PASS, 30 items (123 cells added, 0 moved)
     - +6.1 ps
     - +13.4 ps
     - 3,561.7 um2; 88,568 um

Each run's bench is that of 511f960 (paced latency 261 cycles).

The slot-tail register
~~~~~~~~~~~~~~~~~~~~~~

511f960 keeps a slot complete from its first tail step (``hol_tail`` in
``mud_re_sequencer``). The directed test ``tail_wrap`` fails on the sequencer
before it (Verilator, the same bench: ``BENCH FAIL unexpected llr beat
000200000000000000000000 (tag 0 user 0)`` at cycle 452,343) and passes on it
(8,084 REs checked). With it, ``--only lock,design,bench,coverage,mutants``
passes at every level (top: bench 15 of 15, lines 100%, branches 99.557%,
mutants 30 of 30 and 20 of 20), and ``-D variant=eco --only
lock,design,bench`` at every level; the landing checks passed on 511f960 in
1,117 s.

Trial tops on the partitions' global-route views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in the second build, the tile's and head's views were written from their
global-route databases into a folder outside ``build/``, and ``make
top-grt`` ran on them with its own ``TOP_BE_WORK``, under ``nice`` beside the
tile's route. They are trials, and nothing of them is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial (511f960)
     - second trial (with 408c294)
   * - synthesis (sign-off's size item on the trial's netlist)
     - 36,675 cells, passes against 37,500
     - the same netlist
   * - floorplan repair
     - no setup violation
     - no setup violation
   * - after the tree (SS, flow SDC)
     - core clock -287.4 ps into ``scan_out[22]``; next -10.9 ps
       (``llr_ready`` into ``u_llr/count[1]``), sequencer +1.0 ps
     - core clock -12.7 ps (``llr_ready`` into ``u_llr/count[1]``),
       sequencer -0.1 ps
   * - global route and its repair
     - core clock -468.3 ps into ``scan_out[22]``; next +0.8 ps
       (``u_seq/arrive_tag_q`` into the held records); hold +9.3 ps;
       42% utilization
     - core clock -29.3 ps (``u_seq/cur_bank_n`` through the words-left
       and drop logic into the free bits and the take registers), -29.2 ps
       (``u_tile3`` into ``u_link3``'s stage); hold +10.0 ps

The registered take of 9ae22a8 took the sequencer's miss at global route
from -192.8 ps (third build, 2cda1b4) to within 30 ps of the clock in both
trials. The first trial's miss was of the scan chains: chain 22 ended on
``u_llr/g_entry[1].data[7]`` at the east edge (634 um, 105 um), whose
output buffer stood beside that flop and drove 550 um of wire to
``scan_out[22]`` on the south edge (189 um): 103.5 fF, 2,578 ps of slew at
the port and 855 ps of wire delay. A port has no slew limit, so neither the
placement's repair nor the ECO after the route (which reads slew at cell
pins) buffered that wire. 408c294 puts each chain's output buffer beside its
port, so that the long wire ends at the buffer's input pin; on the first
trial's placed database that change and repair_design took the path from
-366.7 ps to -16.6 ps with ideal clocks, and the second trial no longer
shows it.

Top
~~~

``make top-views`` on the fixed tile's views and the head's, on 12 threads,
from 21:23 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis (21:24)
     - 36,675 cells (sign-off's ``--only size``; passes against 37,500)
   * - floorplan repair
     - no setup violation
   * - placement (21:38), tree and repair (22:03, 24 min 47 s)
     - core clock -8.2 ps (``llr_ready`` into ``u_llr/count[1]``), +0.9 ps in
       the sequencer (``u_seq/cur_bank_n`` into the free bits); hold +10.0 ps
   * - global route and its repair (22:11)
     - core clock -28.2 ps into ``scan_out[22]``, next +0.5 ps
       (``u_seq/arrive_tag_q`` into the arrival records); hold +10.0 ps;
       42% utilization
   * - detailed route (22:12 to 22:44)
     - seven iterations: 16,025, 2,506, 1,797, 79, 9, 9 and 0 violations
   * - ECO rounds after the route
     - first start (22:45): OpenROAD stopped with signal 11 in OpenSTA's
       arrival search (``sta::ArrivalVisitor::enqueueRefPinInputDelays``, on
       12 threads) right after the extraction, before any change. Started
       again at 00:52 on the same database, it passed that point: before
       the ECO, setup -77.3 ps (TNS -12,164.6 ps), hold -13.3 ps, 379 slew
       violations at SS from extracted wires. After its first route:
       setup -8.1 ps, hold +1.9 ps, 5 slew violations; after its second
       round: setup +7.5 ps, hold +9.9 ps, 0 slew violations
   * - threshold-voltage repair (``vt_setup.tcl``)
     - stopped with signal 11 (make's Error 139) before 02:38 UTC; not
       started again, since the session ended. No fill, final stage, views
       or sign-off run of this top or of the ECO top exists

The path into ``scan_out[22]`` at global route: the chain's last flop
``u_llr/g_entry[1].data[7]`` at the east edge, eight repeaters that the
placement's repair put on the wire to the output buffer beside the port
(408c294), the last two segments 80.0 ps and 134.1 ps; arrival 1,170.0 ps
against 1,141.8 ps required.

Third build
-----------

The third build took the tile's routed database of the second build (RTL
and constraints of 0c21750, whose inputs did not change since; its route
ended after seven iterations with 0 violations, and its final stages and
views were written after that record was closed), the head and ECO head of
the second build, and the top from the sequencer of 2cda1b4 with the top
SDCs of f6607bc.

Tile: the sign-off run (``--record``) of the flow's routed tile failed two
items, ``electrical`` (``port_buffers``: ``scan_en``'s port net drove the SE
pin of ``u_estimates.g_entry[54].u_gate.u_cell_copy3`` beside the port's
buffer) and ``slack`` (hold at FF -3.2 ps and -0.5 ps from
``u_rx.gram_data[97]`` and ``[126]`` into ``g_bank[0].u_gram.u_macro``
write data, in both modes). ``make tile-fix`` (``flow/mud_tile/route_fix.tcl``
in the functional ECO's session) moved the SE pin behind the port's buffer
and put a BUFx2 ahead of each of the two pins: 2 cells added, 7 nets routed
in one round of 345 s with no violation, paths through the new cells at
+587.9 ps setup and +15.2 ps hold once routed and extracted. The ECO tile
was then built again on the fixed tile. Its first build in this session
started from the flow's unfixed tile, because the functional patch came out
byte for byte equal and kept its date, so make took the ECO session's older
result as current; its sign-off run failed the same two items as the
unfixed base. The ECO session's result now also depends on the base's
database (715de8b).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (SS)
     - hold
     - cell area, wire, IR drop
   * - tile, base (fixed), ``--record``
     - SIGNOFF PASS, 28 items
     - +11.5 ps
     - +1.1 ps
     - 4,477.3 um2; 205,717 um; 0.268%
   * - head, base, ``--release`` (bench of 2cda1b4)
     - SIGNOFF PASS, 29 items
     - +8.5 ps
     - +13.1 ps
     - 3,550.5 um2; 86,826 um; 0.268%
   * - head, ECO revision, ``--release`` (bench of 2cda1b4)
     - SIGNOFF PASS, 30 items (123 cells added, 0 moved)
     - +6.1 ps
     - +13.4 ps
     - 3,561.7 um2; 88,568 um; 0.268%
   * - tile, ECO revision, ``--record``
     - SIGNOFF PASS, 29 items (141 cells added, 0 moved)
     - +13.2 ps
     - +1.3 ps
     - 4,490.7 um2; 208,536 um; 0.268%

The tile's die is 134.46 x 133.92 um (18,007 um2, within the locked 17,827
to 18,186). Its sign-off run counted 21,924 cells against 44,000 planned.

Top
~~~

``make top-views`` on the fixed tile's views and the head's, on 12
threads, from 16:28 UTC, beside the partitions' sign-off runs. A first start
from the sequencer of 9eebcee was stopped at its floorplan, whose repair read
-82.0 ps before repair on the word counts' not-zero flags; 2cda1b4 makes the
arrival only a select there, and the build was started again.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 36,629 cells, buffers and ties aside (sign-off's size item; passes
       against 37,500)
   * - floorplan repair
     - -19.5 ps before repair, +0.8 ps after one resize
   * - after the tree and repair (SS, flow SDC)
     - setup -55.1 ps in the core clock, +4,137.5 ps in ``reg_clk``;
       hold +10.0 ps. The tree stage took 56 minutes, most of it evening
       out the trunk's sinks.
   * - global route and its repair (39 minutes)
     - setup -192.8 ps (TNS -114,315 ps), hold +10.0 ps; 43% utilization
   * - detailed route
     - 16,594 violations after the first iteration; still running at
       19:30 UTC, when this record was written

The worst path at global route:

.. code-block:: text

   u_seq/cur_bank$_SDFFE_PN0P_/QN                         661.1
   ... four buffers on cur_bank, the count flags' select,
   switch_slot, the drop decision
   u_seq/_3655_/Y (INVx2_ASAP7_75t_SL), the take          1300.2
   ... the entry decode
   u_seq/u_arrival/g_tile[0].held[39]$_SDFF_PP0_/D        1582.3
   data required time                                     1389.5
   slack                                                  -192.8

After the tree the same kind of path read -55.1 ps into a word count
(``g_tile[0].count[10]``); the global route's parasitics and the repair's
rebuffering made it worse, and the repair did not converge (about 2,600
iterations at -192.3 ps). The take itself arrives at 1,300 ps against
1,389.5 ps required, so a take registered for the held bits, counts and
progress would end 89 ps inside the cycle at global route, and a copy of
``cur_bank`` for the decision would remove most of its 230 ps of buffering.
Both were then made (9ae22a8, below). With the flow SDC of f6607bc, ``scan_en`` into the
``reg_clk`` flip-flops no longer appears among the misses (``reg_clk``
+3,914.0 ps at global route).

The build was stopped in the detailed route's second iteration at 19:39
UTC, since its layout could not pass and no sign-off run of it would have
ended within the session.

9ae22a8 registers each tile's take, so that the held bit, the word count
and the progress follow a cycle after the decision (the words-left test of
the current bank also counts a take in flight), and gives the decision, the
words-left select and ``cur_runs`` an inverted copy of ``cur_bank``. On it
the bench (all eleven runs, Verilator), the top's coverage and mutants,
and the reset-unknown and loop checks pass; the paced latency is 261
cycles. A top build on it started at 19:42 UTC; its floorplan repair found
nothing to mend (the build on 2cda1b4 read -19.5 ps there before repair).
It had not reached the tree when this record was written.

The ECO top was not built, and no top has a sign-off run on this RTL.

Second build
------------

The second build took the tile and the head from the RTL and constraints
of 0c21750 (no input of either changed after it) and the sequencer of
f48d9b4, with the bench of 4a4eb27. Partitions: tile on 11 threads and
head on 4, side by side, from 03:40 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - head
   * - synthesis to global route
     - 03:40 to 04:05; setup +3.1 ps, hold +10.0 ps at global route
     - 03:40 to 04:20
   * - detailed route
     - from 04:05; 11,208 violations after the first iteration (05:13),
       2,127 after the second (06:59) and 1,756 after the third (08:16);
       the fourth was still running when this record was written (08:40 UTC)
     - done at 05:30
   * - views
     - not reached
     - 05:34

The tile's route is the same as in the first build, iteration for
iteration, since its inputs and thread count are the same. Its second
iteration took 1 h 46 min and its third 1 h 17 min while the head's two release runs, the ECO head
and CI ran beside it (a load of up to 41 on 15 cores).

Sign-off runs of the second build:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (SS)
     - hold
     - cell area
   * - head, base, ``--release``
     - SIGNOFF PASS, 29 items, record included
     - +8.5 ps
     - +13.1 ps
     - 3,550.5 um2
   * - head, ECO revision, ``--release``
     - SIGNOFF PASS, 30 items (123 cells added, 0 moved)
     - +6.1 ps
     - +13.4 ps
     - 3,561.7 um2

The first release run of the ECO head failed bench, coverage, mutants and
gatesim with ``BENCH FAIL unknown test late_burst``: its ECO tree had been
patched from the bench before the directed tests were merged, while the
design description already listed them. ``make eco-tree`` patched the
current bench, and the second run passed. The base head's release run was
repeated for the same reason on the final bench (``--out`` of its own);
both base runs pass with the same figures.

Trial top on the tile's global-route views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the new sequencer in the top before the tile was routed, the tile's
views were written from its global-route database (``views.tcl`` with the
stage ``5_1_grt``, placement parasitics, one session a corner) into a
folder outside ``build/``, and ``make top-grt`` ran on them with its own
``TOP_BE_WORK``. It is a trial: the views differ from the routed tile's,
and nothing of it is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top synthesis (sequencer of f48d9b4)
     - 36,293 cells, 33,099 without buffers and ties
   * - setup after the tree (SS, flow SDC)
     - -575.2 ps from ``scan_en``, -301.7 ps in the core clock
   * - hold after the tree
     - +9.8 ps

Two causes show in the tree stage's worst paths:

.. code-block:: text

   Startpoint: u_seq/cur_bank$_SDFFE_PN0P_
   Endpoint: u_seq/u_arrival/g_tile[3].held_high[2][6]$_DFFE_PP_
   ...   u_seq/_3646_/Y (OR4x1_ASAP7_75t_SL) ... u_seq/u_arrival/_18560_/Y (BUFx2_ASAP7_75t_L)
   -301.7   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs/reg_rdata[24]$_SDFFE_PN0P_ (clocked by reg_clk)
   Path Group: path delay
   -575.2   slack (VIOLATED)

The first is the write enable of the new RE number records: the decision
whether an arrival is taken (the late-word and slot-end tests, which read
``cur_bank`` and the head-of-line state) runs through the entry decode into
twelve record bits per tile and entry, about 1,100 ps at SS. The records'
data could be written on every arrival and only the held bit on a taken
one, since a receiver never puts a word into an entry whose record is
live; the held bit's enable would still need the decision a cycle earlier.
Not changed here.

The second is a constraint fault of the top's shift and flow SDCs:
``scan_en`` has its input delay on ``clk``, and the bound of one core cycle
between ``clk`` and ``reg_clk`` (``set_max_delay 909`` between the clocks)
then applies to its path to the register port's scan flip-flops. In the
shift mode, with an input delay of 4,000 ps, that path cannot meet the
bound, so the top's shift mode will fail until ``scan_en`` to the
``reg_clk`` flip-flops gets a bound of its own. Not changed here.


First build
-----------

The first build took the head and ECO head from the constraints of
340166a and the tile from the RTL of 3e23ebb, with the sequencer's jump
register in place of the RE number records.

Sizes
~~~~~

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
~~~~~~~~~~~~~~~~~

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
third one routes that net (268 nets in its first round, 24 min in all).

Sign-off runs with ``--record`` on 0d6c4ce (``runs/signoff.csv`` renewed
for both):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (SS)
     - hold
     - cell area
   * - head, base
     - SIGNOFF PASS, 28 items
     - +8.5 ps
     - +13.1 ps
     - 3,550.5 um2
   * - head, ECO revision
     - SIGNOFF PASS, 29 items (123 cells changed)
     - +6.1 ps
     - +13.4 ps
     - 3,561.7 um2

``--release`` was not run on them: a release run compares with the record
and cannot write it, and the record had to be renewed first.

Tile
~~~~

Tile build from 19:54 UTC on 11 threads: placement done at 20:10, tree at
20:18, global route at 20:26 with setup +3.1 ps and hold +10.0 ps at the
flow's corners. Detailed route started at 20:27 and left 11,208 violations
after its first iteration, 2,127 after the second, 1,756 after the third
and 131 after the fourth (01:37 UTC, 5 h 10 min in); it ran beside the
head's route, the ECO head, the head's sign-off runs, CI and the
testbench's mutant runs. The earlier trial's tile routed in 1 h 32 min. The
tile was not finished, so it has no sign-off run on this RTL.

CI
~~

The first CI run of the mends failed the four-state check, which Icarus
could not elaborate (a part-select of ``arrive_tag_q[k]`` in a procedural
loop of the sequencer); 0d6c4ce selects the field by a generate loop. The
run of 0d6c4ce passed every group but the top's function items, whose
output folder held a traceback of the killed earlier run (``holds files
that signoff did not write``); that group was not run again.
