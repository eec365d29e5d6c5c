Top: electrical ECO on the routed database
==========================================

The runs below came before ``make signoff`` was run from a clean checkout.
The results that the project records now are that run's
(``runs/clean_signoff.rst``), whose top went through the electrical ECO's second version again, from its own timing ECO.

Cause
-----

The whole sign-off run of the routed top of commit 62fadb8 failed only
``electrical``: 70 pins over the 320 ps slew limit at SS. A probe of that
run's layout with its SS parasitics (OpenROAD, SS views, the functional
SDC) read every slew in the design, the partitions' pins included, and
found 361 nets over 256 ps:

- 196 whose driver is an INVx1 or INVx2 of the link front ends' last skid
  stage or of the command delay line: 40 to 100 um of wire to a tile's link
  input, 442.8 ps at worst. These made most of the 70 misses.
- 62 nets of SDFHx1 QN pins of the link front ends whose scan hop to the
  next SI pin runs 90 to 110 um.
- 52 nets driven by a partition's output (the head's ``bc_*`` broadcast to
  all four tiles, up to 641.2 ps at a tile's pin, and the tiles'
  ``sts_arrive_tag`` and ring outputs). Sign-off holds only cell pins to
  the limit, and a partition's pin has none in its view, so these were not
  among its 70; the tile's input buffer sees that slew all the same.
- 12 nets of BUFx16f repair buffers over 160 to 210 um, 7 scan outputs
  from BUFx2 port buffers, 2 scan inputs from their ports and 2 others.

The same probe followed the clk port's net: besides the trunk's root it
drove a tree of 14 repair buffers (``wire1588`` to ``wire1601``,
``max_length1592`` to ``max_length1598``) whose last nets reach no pin.
Placement's repair had buffered the clk net as a long wire, and the clock
tree later moved every sink to its trunk. The dead tree loaded the clk port
(111.7 ps of slew there at SS) and made the 14 flat clock-tree pins over
60 ps at TT that ``make check-clock-tree`` reported.

Stage
-----

``flow/mud_top/electrical_eco.tcl`` runs on the timing ECO's database
(kept as ``5_2_timing_eco.odb``), on four threads:

1. repeaters whose output net has no other pin are removed, again until
   none is left (the tree's dummy loads have no output net and stay);
2. every net over 256 ps at either corner (80% of the limit, extracted
   wires), and every net driven by a partition over 180 ps, is mended: an
   INV or BUF driver below x4 is upsized one step at a time while its path
   keeps 30 ps of hold slack and the slew is still over; otherwise a BUFx8
   is put between the driver and each load more than 30 um from it and
   drives that load;
3. new and resized cells are legalized with all others locked, and the
   stage reports how far each new buffer moved from its point and how far
   it stands from its load; every signal wire is removed and the design is
   routed again from its guides;
4. extracted again; if a cell pin breaks the slew limit, a net reads over
   320 ps at any pin (180 ps behind a partition), or setup or hold misses,
   a second round in the same session mends nets over 288 ps (180 ps behind
   a partition) and repairs hold below the flow's 10 ps margin, and the
   router routes again.

A buffer's point is searched on a 2 um grid over the box of its driver and
load, widened by 20 um, outside every partition (with a 2 um margin), and
is the point that splits the Manhattan way most evenly. The stage's first
version took the first free point on the straight line from driver to
load, and fell back to the driver's own place when there was none; the
lower target for nets driven by a partition, and the count of every pin
for the second round, came with the second version (below).

Two trials that kept the unchanged wires were stopped: with their guides,
and with the guides removed from every unchanged net (32,388 nets), the
router's first iteration reached 400,000 violations a third of the way in.
This router, in a new session, routes every net with a guide beside the
wires it already has, so the stage routes every net again; within a
session it then routes only what changed.

First version
-------------

Run (tree of commit 23d0104 with the stage script; a copy of the top's
folder, whose database then took the place of the top's; four threads,
1 h 30 min):

.. list-table:: Electrical ECO, own summaries (flow's extraction, flow constraints, SS and FF)
   :header-rows: 1

   * - point
     - setup WNS
     - hold WNS
     - slew misses
     - edits
   * - before
     - +24.8 ps
     - +3.4 ps
     - 70
     -
   * - first round
     - +23.8 ps
     - +1.1 ps
     - 6
     - 14 dead repeaters removed, 230 drivers upsized, 288 buffers; route
       9,442, 1,134, 657, 6, 3, 0 violations, 37 min
   * - second round
     - +23.7 ps
     - +10.0 ps
     - 0
     - 6 upsized, 17 buffers (11 of them behind first-round buffers to
       ``u_tile0``'s ``bc_data`` pins, which the legalizer had placed far from
       their points), 34 hold buffers; route 1,136, 14, 11, 0 violations,
       37 min

The fill, finish, GDS and views were then made by the flow's own stages
(``do-5_3_fillcell do-5_route`` and ``make top-views``).

Sign-off of the first version
-----------------------------

``signoff run signoff/mud_top.toml --out build/signoff/mud_top --record`` on
that layout (tree of commit ec9b2e4, the stage committed after the run with
the same content) failed only its pending row ``mud_top:electrical``, which
had nothing left under it. The row was removed, and ``signoff run
signoff/mud_top.toml --out build/signoff/mud_top`` on the same layout ended
in **SIGNOFF PASS**, 31 checks passed (frozen, antenna and faults not
applicable), ``record`` within 2% of the first run's figures. Excerpts::

  PASS  electrical   slew/func/SS 0 pins over; worst eco_slew1_buf_436058/A 0.2825 ns (at most 0.32)
                     slew/func/TT worst u_seq/u_arrival/_8115_/A2 0.2561 ns; capacitance/func/SS worst 13.26 fF (at most 23.04)
  PASS  slack        setup/func/SS 0.023693 ns, u_tile1/lnk_ready to u_link1/g_stage[2].u_stage/out_data[30]$_DFFE_PP_/D
                     hold/func/FF 0.010746 ns; hold at SS +23.1 ps, at TT +17.4 ps; setup at TT +148.9 ps, at FF +208.4 ps
  PASS  clocks       port_skew/func/SS/clk 0.030105 ns (at most 0.04545), 0 of 1234 port registers over
                     slew/func/TT 50.808 ps (at most 60), 0 of 5438 pins over
  PASS  ir           drop/VDD 1.8379 % (at most 2.5), drop/VSS 1.6703 %
  PASS  power        155.8 mW on the run test=workload, mode func, corner TT
  PASS  size         23120 cells (at most 27000), buffers and ties aside
  PASS  routing      0 of 33314 signal nets open, 0 violations, 0 shorts
  PASS  drc, lvs, crossings, macros, gatesim, rtl, equiv, structure, bench, coverage, mutants,
        placement, grid, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals
  SIGNOFF PASS mud_top-base: 31 passed; not applicable: frozen, antenna, faults

Against the run before the ECO, setup fell by 2.6 ps, hold at FF rose by
6.7 ps, cell area rose from 4,629.5 to 4,685.0 um2 and wire length from
381,594 to 392,335 um. The clk port's net lost its 14 dead repeaters, and
the flat mean arrival at the top's registers at SS fell from 572.7 to
519.1 ps (``make check-clock-tree``).

The picture ``mud_top_routed.png`` was of this layout until the second
version (below).

Slew at the partitions' pins
----------------------------

The probe of the cause section, run again on that layout with the sign-off
run's SS parasitics, found 43 nets over 256 ps at some pin and 7 over
320 ps, all of them into ``u_tile0``'s ``bc_data`` pins (683.2, 469.5,
451.1, 418.5, 368.6, 331.7 and 322.1 ps). ``make check-flat-timing``, which
now holds every leaf pin across the hierarchy to its slew limit, found 19
pins over at SS: seven of ``u_tile0``'s input buffers behind these pins (up
to 684.5 ps), and the top's ``u_seq`` pins on the tiles' status nets (up to
373.6 ps). Sign-off does not see either kind: a partition's pin has no limit
in its view, and the top's run reads the status nets through the tile's
view, at 262 ps where the flat check reads 373.6 ps.

The first kind was first put down to the legalizer. A probe of the routed
database (OpenROAD, every ``u_tile0`` ``bc_data`` pin and its driver) showed
otherwise: each driving BUFx8 stood within about 5 um of the point that the stage
had chosen, and that point was the head's output pin itself, at x = 312 um,
while the load sits on ``u_tile0``'s lower edge at x = 106 to 113 um and
y = 163.08 um. The straight line between them runs along ``u_tile3``'s lower
edge (y = 163.08 um), so every point on it lay inside that tile's 2 um
margin, and the stage fell back to the driver's place: the buffer then drove
205 um of wire. For the second kind, the two sessions differ in what
drives the net: the top's session has the tile view's output table at the
pin, the flat session the tile's BUFx2 port buffer and its wire inside the
tile. Which part of that makes the difference of 100 to 146 ps was not
analyzed; the tiles' ring outputs, driven by the same buffers into the
head, show no such difference in the flat check.

Second version
--------------

The stage's points are now searched on a grid off the partitions, the nets
that a partition drives are mended at 180 ps, and the second round counts
every pin (section Stage; commit 19db2a0). Run on the same input database
as the first version (a copy of the top's folder, whose database then took
the place of the top's; four threads, 1 h 34 min), then
``do-5_3_fillcell do-5_route do-5_route.sdc`` and ``make top-views``:

.. list-table:: Electrical ECO, second version, own summaries (flow's extraction, flow constraints, SS and FF)
   :header-rows: 1

   * - point
     - setup WNS
     - hold WNS
     - slew misses
     - edits
   * - before
     - +24.8 ps
     - +3.4 ps
     - 70
     - 435 nets over their target
   * - first round
     - +21.9 ps
     - +1.0 ps
     - 3 (36 nets over 320 ps at any pin, or 180 ps behind a partition;
       worst 394.7 ps)
     - 14 dead repeaters removed, 230 drivers upsized, 362 buffers, none
       moved over 20 um by legalization (worst 3.0 um), farthest load
       109.9 um; route 6,070, 905, 542, 1, 0 violations
   * - second round
     - +21.8 ps
     - +9.8 ps
     - 0 (2 nets behind a partition over 180 ps; worst 287.8 ps)
     - 3 upsized, 100 buffers (most of them on the head's ``bc_data``
       outputs, ahead of the first round's buffers, since these nets read
       205 to 248 ps at the head's pin), 33 hold buffers; route 1,365, 31,
       14, 0 violations

``signoff run signoff/mud_top.toml --out build/signoff/mud_top --record`` on
that layout (tree of commit 19db2a0): **SIGNOFF PASS**, 30 checks passed
(frozen, antenna and faults not applicable; record wrote its figures). A
first start of the same run was ended by the machine's out-of-memory killer
during drc, with a detailed route of another build beside it, and gave no
verdict. Excerpts::

  PASS  electrical   slew/func/SS 0 pins over; worst u_seq/cmd_entry[5]$_SDFFE_PN0P_/SI 0.2878 ns (at most 0.32)
                     slew/func/TT worst input636/A 0.272 ns; capacitance/func/SS worst u_seq/_2748_/Y 13.6 fF (at most 23.04)
  PASS  slack        setup/func/SS 0.02182 ns, u_tile1/lnk_ready to u_link1/g_stage[2].u_stage/out_data[30]$_DFFE_PP_/D
                     hold/func/FF 0.010687 ns; hold/func/SS 0.02702 ns; hold/func/TT 0.017858 ns
  PASS  clocks       port_skew/func/SS/clk 0.028725 ns (at most 0.04545), 0 of 1234 port registers over
                     slew/func/TT 51.353 ps (at most 60), u_seq/arrive_tag_q[53]$_DFF_P_/CLK; 0 of 5438 pins over
  PASS  ir           drop/VDD 1.8379 % (at most 2.5), drop/VSS 1.6706 %
  PASS  power        155.9 mW
  PASS  size         23120 cells (at most 27000), buffers and ties aside
  PASS  routing      0 of 33470 signal nets open, 0 violations, 0 shorts
  PASS  drc, lvs, crossings, macros, gatesim, rtl, equiv, structure, bench, coverage, mutants,
        placement, grid, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals
  SIGNOFF PASS mud_top-base: 30 passed; not applicable: frozen, antenna, faults, record

Against the first version: setup +23.7 -> +21.8 ps, hold at FF +10.7 ->
+10.7 ps, cell area 4,685.0 -> 4,712.3 um2, wire length 392,335 ->
391,054 um. The picture ``mud_top_routed.png`` was of this layout until
the clean-checkout run (``runs/clean_signoff.rst``) replaced it with its
own top, built with the same flow.

