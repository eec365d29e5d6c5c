make signoff from a clean checkout of 00530c1
=============================================

``make signoff`` ran in a fresh clone of 00530c1 with an empty build folder
from 22:14:44 UTC, base and ECO revision together. At 23:16, while the
tile was in its detailed route and before the top's build had started, the
clone was moved forward to aefa101, whose changes touch only the top's
tree stage (register clock pins far from their leaf buffer move to a nearer
leaf) and its threshold-voltage repair. The partitions' sources and scripts
are those of 00530c1. So this is not a clean-checkout run of one commit,
and it does not stand for the done-when run. Trials ran beside it on four
to six threads (``runs/trials_after_00530c1.rst``); two of them were ended
by the kernel for memory, not the run's own tools. The ``lock`` item reads
N/A in the clone, which has no locked limits beside it.

Stage times
-----------

From ``scripts/stage_times.py`` and the files' times (UTC).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to global route
     - detailed route
     - ECO after routing
     - final, GDS, views
     - done
   * - tile
     - 22:14 to 22:25 (11 min)
     - 1 h 50 min (11 threads; 2 h 18 min in the run of 485e922)
     - none
     - 3 min
     - 00:18
   * - head
     - 22:14 to 22:28 (14 min)
     - 34.0 min (4 threads)
     - none
     - 3 min
     - 23:05
   * - top
     - 00:18 to 00:46 (28 min, of which the tree 11.6 min)
     - 30.6 min (12 threads)
     - the merged ECO stage, 41.4 min, and the threshold-voltage repair,
       0.6 min
     - 3 min
     - 02:01

The top was done 3 h 47 min after the start (4 h 12 min in the run of
485e922). The ECO revision of the tile and the head was built beside the
top, and the ECO top from 02:01. Sign-off runs: tile and head when the
partitions were done, their ECO revisions beside the top's build, the base
top from 02:02 to 02:50 and the ECO top from 02:50 to 03:17; the own checks
of both revisions from 03:17 to about 03:30, then the views. ``make
signoff`` ended at 03:48:06 with status 2, 5 h 33 min 22 s after its
start.

``make views`` wrote all 9 files of every level and revision, and its
check of the stand-alone SDCs failed: each SDC names one register as the
reference of the clock's port budgets, and no register of the base tile
lies within 0.5 ps of the committed SDC's picks at both slow and fast
(0.59 ps, so all 371 ports' slacks differ by 0.59 ps), nor of the top
(1.57 ps, ``u_seq/llr_beat_q``; 1,330 port slacks more than 0.5 ps
apart). The ECO tile's SDC is within 0.27 ps and passes. The check's
tolerance stands; the way the SDC picks its reference is not mended.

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
     - +8.9 ps
     - +3.7 ps at FF
     - ``ir``: VDD 0.584% against 0.5% at ``clkbuf_sram_1`` (108.4,
       129.9 um), a BUFx12 (below)
   * - head
     - SIGNOFF PASS (28 checks)
     - +8.5 ps
     - +13.1 ps at FF
     - none; the head's figures equal those of the run of 485e922, whose
       head sources are the same
   * - ECO tile
     - SIGNOFF FAIL
     - +8.9 ps
     - +3.9 ps
     - ``ir`` as its base (0.584%); 141 cells added, none moved (goal:
       at most 213)
   * - ECO head
     - SIGNOFF PASS (29 checks)
     - +6.0 ps
     - +13.3 ps at FF
     - none; 126 cells added, none moved (goal: at most 209)
   * - top
     - SIGNOFF FAIL
     - +10.5 ps
     - +8.4 ps at FF
     - ``levels`` (the tile's run failed) and ``record`` (cell area
       4,802.9 um2 against 4,688.4 um2 and wire length 425,113 um
       against 390,849 um recorded from an older top). Slack, clocks,
       electrical, IR drop (1.858%), DRC, LVS and routing pass
   * - ECO top
     - SIGNOFF FAIL
     - +10.5 ps
     - +8.4 ps at FF
     - ``levels`` (the ECO tile's run failed) and ``record`` (no ECO top
       row yet); ``frozen`` and ``goals`` open as their ``tool:`` rows,
       with the same stop as before ('frozen.start is the final layout
       itself'). IR drop 1.861%

.. code-block:: text

   SIGNOFF FAIL mud_tile-base (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_head-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mud_tile-eco (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_head-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mud_top-base (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, antenna, faults
   SIGNOFF FAIL mud_top-eco (not signed off): 27 passed; failed: levels, record; open: frozen, goals; not applicable: lock, antenna, faults

The top
-------

The tree stage moved 7 register clock pins that the tree builder had hung
more than 40 um from their leaf buffer, among them the core reset's copies
beside ``u_tile0`` (104.1 um, now 9.2 um) and beside the head (80.8 um, now
24.1 um). The clock ECO on the routed top split no clock pin (5 in the run
of 485e922).

.. code-block:: text

   [INFO FLW-0891] electrical ECO before: setup WNS -30.0 ps, TNS -30.0 ps, hold WNS -29.1 ps, TNS -753.2 ps, slew violations 314, capacitance violations 0
   [INFO FLW-0885] clock ECO: sinks from 593.9 to 615.5 ps after 29 pads, target 603.9 ps
   [INFO FLW-0887] clock ECO: 0 register clock pins over 60.0 ps of slew split
   [INFO FLW-0898] electrical ECO: 13 cells removed, 336 upsized, 565 buffers added, 3511 nets changed, 0 nets left
   [INFO FLW-0891] electrical ECO after its first route: setup WNS -95.0 ps, TNS -284.9 ps, hold WNS 3.8 ps, TNS 0.0 ps, slew violations 14, capacitance violations 0
   [INFO FLW-0891] electrical ECO after its second round: setup WNS -95.6 ps, TNS -185.7 ps, hold WNS 10.0 ps, TNS 0.0 ps, slew violations 0, capacitance violations 0
   [INFO FLW-0863] threshold-voltage repair: u_seq/_2495_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL, path to u_seq/head_cmd_slot[1]$_SDFFE_PN0P_/D -32.5 ps, setup WNS -32.5 ps, hold WNS 10.0 ps
   [INFO FLW-0863] threshold-voltage repair: u_seq/eco_slew2_buf_27016 BUFx8_ASAP7_75t_R -> BUFx8_ASAP7_75t_SL, path to u_seq/head_cmd_slot[1]$_SDFFE_PN0P_/D 10.5 ps, setup WNS -1.8 ps, hold WNS 10.0 ps
   [INFO FLW-0863] threshold-voltage repair: u_llr/hold3195 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL, path to u_llr/count[1]$_SDFF_PN0_/D 18.2 ps, setup WNS 10.5 ps, hold WNS 10.0 ps
   [INFO FLW-0865] threshold-voltage repair: 3 cells swapped, setup WNS 10.5 ps, hold WNS 10.0 ps, every wire unchanged

Sign-off of the base top agrees: setup +10.5 ps on ``u_seq/do_pass`` to
``u_seq/head_cmd_slot[1]``, hold +8.4 ps at FF; port skew 20.7 ps at SS
(53.1 ps in the run of 485e922), clock slew 34.3 ps at TT; worst slew
288.1 ps at SS against 320 ps; IR drop 1.858% VDD and 1.687% VSS. The
``lnk_ready`` paths, which failed by 32.9 ps in the run of 485e922, are no
longer the worst: the tile now gives ``lnk_ready`` 350 ps outside, and
its own path to it meets that (the tile's worst output slack is +16.6 ps,
at ``ring_out_data[8]``).

Both ECO rounds leave the ``do_pass`` path 95 ps short, where an RVT
AND2x2 drives a chain buffer of the ECO; the threshold-voltage repair
takes it back with one swap, as in the runs before. That is not mended at
its cause.

The tile's IR drop
------------------

The tile's tree script had made the buffer of its upper SRAM's clock pin a
BUFx12, since that size came 0.6 ps nearer the registers' mean arrival
(289.9 ps against 289.3 ps) than the others. The buffer stands at the
north edge beside that SRAM, where the tile's grid is weakest, and it was
the worst instance of the drop: 0.584% VDD. In the run of 485e922 the
same buffer was a BUFx4 (0.392%), in that of b8cda74 a BUFx16f (0.543%
VSS), and in the density trial of ``runs/trials_after_485e922.rst`` a
BUFx12 (0.586%). The routed tile of this run, with that one buffer
swapped to a BUFx4 in a copy of its database and nothing else changed,
reads 0.442% VDD (at ``hold5304`` beside it) and 0.350% VSS
(``signoff run signoff/mud_tile.toml --only ir``). The tree script now
keeps the smallest size whose SRAM pin arrives within 20 ps of the mean
(9b067c3): on this run's placement that gives BUFx8, BUFx4 and BUFx4 for
the three SRAM buffers (BUFx12, BUFx12, BUFx4 here), and global route
then reads +2.0 ps (-0.4 ps here). The tile with that change was not
routed to the end: its detailed route beside this run's top sign-off runs
was ended twice by the kernel for memory.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat setup at SS, functional mode
     - **-26.7 ps, fails**: ``scan_in[2]`` to ``u_tile0``'s
       ``u_estimates.bc_data_q[2]`` scan input, through
       ``eco_slew2_buf_57019`` (176.8 ps with its wire) and four hold
       buffers inside the tile
     - **-27.8 ps, fails**
   * - flat hold
     - +8.6 ps at SS, +3.7 ps at FF
     - +9.0 ps, +3.9 ps
   * - core reset paths
     - setup +78.0 ps at SS, hold +13.6 ps at FF
     - the same
   * - flat slew
     - 0 pins over at SS and FF, both modes
     - the same
   * - clock window of the inter-partition registers
     - **38.8 ps at SS, fails** (``u_link0``'s last skid stage 38.8 ps
       before the flat mean of 590.8 ps); 23.5 ps at TT, 27.9 ps at FF
     - **39.0 ps at SS, fails**; 23.5 ps, 28.1 ps
   * - tree pin slew at TT
     - worst 58.4 ps at ``u_tile3/clkbuf_sram_2/Y`` (a BUFx4 at an SRAM
       clock pin), none over 60 ps
     - the same
   * - IR sharing
     - **tile 0.584% against its 0.5% share, fails**; together 2.442% VDD,
       2.139% VSS against 3%
     - the same (2.444%, 2.142%)
   * - scan shift
     - 24 of 24 chains, 23,397 flip-flops
     - pass, with the tile's 3 new flip-flops
   * - utilization, outline
     - tile 46.1% placed, 51.1% routed; head 52.5%, 60.1%; 629.10 x
       314.55 um, channels 11.88 um, west strip 25.0 um
     - tile 51.2%, head 60.3% routed
   * - SLVT share
     - tile 0.2%, head 2.6%, top 0.3%, design 0.6%
     - the same
   * - reset unknowns, loop
     - pass (loop 12 cycles against 16)
     - pass
   * - ECO only
     -
     - new flip-flops on existing leaves and chains (3 in the tile, on
       chain 2); ECO top equal to the base top; ECO 1 stage +9.3 ps, ECO 2
       lane operand path +103.9 ps at SS

The flat setup path is not seen by the top's sign-off run, which reads
the tile's timing view and passes with +10.5 ps; in the run of 485e922 the
flat check failed on the ``lnk_ready`` paths (-36.5 ps), which now pass.

Head release run
----------------

``signoff run signoff/mud_head.toml --release`` on this run's head: SIGNOFF
PASS (release bars, 28 checks). The other levels fail their normal runs
and were not run with ``--release``.

Rows recorded after the run
---------------------------

``signoff run signoff/mud_top.toml --record`` on this run's base top, in
the clone: ``SIGNOFF FAIL mud_top-base (not signed off): 28 passed; failed:
levels; not applicable: lock, frozen, antenna, faults, record``. Its row in
``runs/signoff.csv`` replaces the older top's (cell area 4,802.87 um2,
wire length 425,113 um, setup +10.5 ps, hold +8.4 ps). The same run on the
ECO top had not ended when this record was written.
