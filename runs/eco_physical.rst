ECO revision on the routed partitions
=====================================

The ECO revision is built on the base's routed tile and head. The patched RTL
is synthesized with the base's own synthesis settings, only the file list
pointing at the patched tree. ``flow/eco/eco_patch.py`` then matches the
patched netlist against the base's routed database: registers, ports and SRAM
pins by name, every other net by its simulated function. Each register whose
next state changed gets new logic, either a small function of its old input
and one or two nets of the patched netlist, or the patched netlist's own
cone, cut wherever the database already carries the same function. ABC maps
the new logic again for delay and proves every register, SRAM input and
output of the patched database equal to the patched netlist before the edit
is written out. ``flow/eco/eco.tcl`` applies the edit on the base's database
in one OpenROAD session: new cells go to the mean of the cells that they
connect to, into room made by removing fill and decap there, with every
other cell locked around the legalizer; new flip-flops take a leaf of their
partner register's clock and join the nearest scan chain; only the nets
whose pins changed, and held nets over new cells, are routed again (below).

Patches
-------

.. list-table::
   :header-rows: 1

   * - level
     - registers with a new input
     - new registers
     - added by the patch
     - added by repair
     - removed
   * - head
     - 22 (``u_finalize.bc_data``, all but the sign bits)
     - none
     - 120
     - 6 buffers, 1 threshold swap at global route, 1 after route
     - 12
   * - tile
     - 120 (72 Booth digit registers of the two lanes, 48 ``u_step.step_y``)
     - 3 (``u_step.context_active_q``)
     - 141
     - none
     - 0

In the tile every changed register takes a two-input gate behind its old
input: the lanes' Booth digits are ANDed with the step's layer-active bit,
since the digits of a zero Gram entry are all zero, and ``step_y`` takes
``y & (active | ~load)``. The two base registers that synthesis had left
unnamed (``_37382_``, ``_37383_``) were matched to ``u_step.start_context_q``
by their next state. The head's clip has no such form, so its cone is copied
from the patched netlist.

Each new flip-flop of the tile is clocked like the context register that it
is written with (``u_step.context_y_q`` of the same context), on the ungated
register tree, from its nearest leaf buffer:

.. code-block:: text

   [INFO FLW-0909] ECO: u_step.context_active_q\[0\]$_DFFE_PP_ clocked from clknet_leaf_187_clk_regs, 1.6 um from its leaf buffer, like u_step.context_y_q\[0\]\[0\]$_DFFE_PP_
   [INFO FLW-0912] ECO: u_step.context_active_q\[0\]$_DFFE_PP_ joins the scan chain ahead of u_step.context_gram_q\[2\]\[79\]$_DFFE_PP_, next to u_step.context_gram_q\[2\]\[52\]$_DFFE_PP_

All three join chain 2, which grows from 915 to 918 flip-flops. Because
SDFHx1 has only QN, the chain's output now has the opposite polarity to the
base's, so patterns written for the base must be written again for chain 2.
``make check-eco-flops`` shows each new flip-flop on a leaf net that the base
had, behind the same clock gates as its partner, and on one chain.

Timing of the head
------------------

The first head run copied the clip cone as synthesis had mapped it, 15 cells
deep and mostly RVT, and missed setup at the slow corner by 450.7 ps:

.. code-block:: text

   [INFO FLW-0915] ECO: setup WNS -450.7 ps, hold WNS 8.5 ps, slew violations 0, capacitance violations 0

The patch is now mapped again by ABC for delay (120 cells 9 deep, against
136 cells 15 deep as copied), and repair at global route may change only new
cells and nets, with the base's held by dont-touch. The second run repaired
nine endpoints with six buffers and ended at +3.6 ps once routed and
extracted, 8 ps below its figure at global route, so repair now aims 15 ps
above the flow's margin.

.. code-block:: text

   [INFO FLW-0916] ECO at global route: paths through new cells setup -84.6 ps, hold 28.8 ps; design setup -84.6 ps, hold -16.4 ps
   [INFO FLW-0916] ECO after repair at global route: paths through new cells setup 11.8 ps, hold 22.0 ps; design setup 11.8 ps, hold -16.4 ps
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup 3.6 ps, hold 13.9 ps; design setup 3.6 ps, hold 8.8 ps

With the 15 ps target, repair stopped the head's ECO three times. Holding
every base net stopped it on a pin swap of a new cell, and holding only the
unchanged nets on a buffer ahead of a base register:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm eco_cell_436/A of dont_touch net _05828_
   [ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance u_llr.quarter_order\[0\]$_DFF_P_

This version of ``repair_timing`` checks neither hold when it swaps pins or
moves loads, so pin swaps are now off, and a base net is held when it is
unchanged or reaches an input of a base cell. Past its first eleven
endpoints the repair then went on to rebuffer a held register's output, whose
global-route tree reached one of its three pins, and stopped there with its
moves kept:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_finalize.bc_data\[13\]$_DFF_P_/QN' and net '_19264_' at grid (5985, 61275): found route to 1 pins, expected 3
   [INFO FLW-0916] ECO after repair at global route: paths through new cells setup 20.6 ps, hold 22.0 ps; design setup 18.9 ps, hold -16.4 ps

A full global route ahead of the repair did not avoid it. The script takes
that stop with a warning and fails if the paths through new cells are then
below the flow's margins at global route.

Routing of the changed nets
---------------------------

The first ECO runs routed each partition again in full, since this
OpenROAD's detailed router routes every net that has a guide once it runs in
a new session, and the base databases carry a guide for every net. The
head's route took 20 min 53 s on four threads. The tile's stopped in its
third iteration, 2 h 10 min in, on a pin of the estimate file that no new
cell touches, and its retry, which routed that net again, stopped the same
way:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimates.g_entry\[0\].entry_q\[5\]$_DFF_P_/D does not have access point

The route stage now routes only the nets whose pins changed
(``flow/eco/route_nets.tcl``). The design is written as DEF and read into a
scratch session (``route_scratch.tcl``), in which every other signal net is
made special, its wire shapes becoming special wiring (patches are taken
from the DEF, since the wire decoder gives Tcl no patch rectangles). The
router keeps special wiring fixed and routes the listed nets from the guides
of the ECO session's incremental global route. Their routing is read from
the scratch DEF and encoded into the ECO session's database with the calls
of OpenROAD's own DEF reader, because ``read_def -incremental`` takes
components and pins only; on the tile the 285 spliced nets wrote back to
DEF exactly as the scratch session had them. A checksum of the raw wire
encoding of every other net is compared before and after, and ``eco.tcl``
compares every net that was not routed with the base's wires from the start
of the session.

Held nets of at most eight pins with a wire on M1 or M2 over a new cell are
routed with the changed nets, since the new cell's pins need those tracks.
The first round stops after five iterations. After each round the routed
nets' 30 um windows are checked with every net regular again, each window in
a session of its own (the whole head took 22 GB), and violations that the
base has in the same place are set aside. The routed nets in the rest are
routed again in the next round, together with the held net of a short, and
the other nets in them get the violation's box as a keep-out shape in the
scratch session. The stage stops after eight rounds if violations remain,
and at once if a held wire meets a new cell. It never falls back to a full
route.

Held wires in the scratch session
---------------------------------

On the base of b8cda74 (below) the scratch route ended clean, and sign-off's
router check still found 61 violations on the tile and 40 on the head, most
of them corner spacings between a rerouted net and a held one. The held
wires were copied into the scratch session as special wires of shape NONE.
The router reads such a shape as a path and extends it by half its width at
both ends, while the shapes that the wire iterator gives for a regular wire
already hold that extension. Every held line end therefore stood 9 nm
further out on M2 and M3 than in the layout, and the corner-spacing and
end-of-line rules were measured from corners that the layout does not have.
One window of the tile's ECO database, 4 um square around (64.6, 33.0) um,
shows it. ``_01732_`` is a held net, and the new M3 patch of the rerouted
``g_lane[1].u_lane.gram[1]`` ends 3 nm below the corner of ``_01732_``'s
via enclosure, 18 nm to its side:

.. list-table::
   :header-rows: 1

   * - held nets in ``drt::check_drc``
     - markers between the two nets
   * - regular nets, as sign-off checks them
     - Corner Spacing on M3, (64.602, 32.968) - (64.620, 32.971)
   * - special wires of shape NONE, as in the scratch session
     - none
   * - special wires of shape COREWIRE
     - Corner Spacing on M3, the same box

Held wires, their patches and the keep-outs are now special wires of shape
COREWIRE, which the router takes as drawn. In a window of 16 x 24 um of the
same database the converted copy gave 22 of the 23 corner-spacing and
end-of-line markers between a routed and a held net that the all-regular
check gave, and the 23rd with a box 9 nm wider, at a held patch that the
in-session copy lacked (the scratch session takes patches from the DEF).
The router still reports nothing between two fixed shapes, such as a held
wire over a new cell's pin, which is what the check after each round is
for.

New cells under held wires
--------------------------

The lvs shorts, and the shorts and end-of-line violations at the new
flip-flops, had another cause. SDFHx1 has metal on M2 in its D and SI pins
and in its obstructions, and the legalizer had put ``u_step.context_active_q[0]`` and ``[1]``
under M2 wires of ``net3616`` (30 pins), ``net3660`` (35 pins) and
``_06101_`` (10 pins), and beside a line end of ``_16969_``. Nets of more
than eight pins keep their wires, and a held wire against a pin is a pair of
fixed shapes that no route can mend:

.. code-block:: text

   Short/M2: _06101_ and inst:u_step.context_active_q[1]$_DFFE_PP_ at 76.815 57.591 um
   Short/M2: _00446_ and net3616 at 76.885 57.663 um
   lvs shorts: _06101_ to net3660 to the inside of u_step.context_active_q[1]$_DFFE_PP_, _00446_ to eco_net_40 to net3616, _06027_ to the inside of u_step.context_active_q[0]$_DFFE_PP_

(``_00446_`` is the scan net on the SI pin.) After each
legalization a new cell whose metal on M1, V1 or M2 comes within a layer's
spacing of a wire that stays now goes to the nearest clear site within three
rows and 15 um. On M2 a wire on the next track may run alongside, but no line
end may come within the end-to-end spacing (31 nm) or the corner spacing
(20 nm). Wires of nets whose pins change do not count, since they are
removed before the route.

.. code-block:: text

   [INFO FLW-0924] ECO: u_step.context_active_q\[0\]$_DFFE_PP_ moved 0.65 um to keep its metal clear of the wires that stay
   [INFO FLW-0924] ECO: u_step.context_active_q\[1\]$_DFFE_PP_ moved 1.19 um to keep its metal clear of the wires that stay
   [INFO FLW-0924] ECO: u_step.context_active_q\[2\]$_DFFE_PP_ moved 0.05 um to keep its metal clear of the wires that stay

The head's new cells have metal on M1 only and none moved. A first version
counted the wires of the changed nets as well, and it stopped the tile's ECO
on ``u_step.context_active_q[2]``, which found no clear site within two rows
and 10 um:

.. code-block:: text

   [ERROR FLW-0923] ECO: no site within two rows and 10 um of u_step.context_active_q\[2\]$_DFFE_PP_ keeps its metal clear of the wires of other nets

The route stage's own stop for a held wire against a new cell (FLW-0956)
has not fired in a flow run. Its condition, applied in a small session to
the check report of the old tile layout around ``context_active_q[1]``,
names the shorts and end-of-line violations of ``_06101_``, ``net3660`` and
``_16969_`` against the flop.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - result
   * - tile, changed nets, 64 iterations
     - 285
     - one short from the fifth iteration to the end, 26 min
   * - tile, 5 iterations, the whole set again with the nets in violations
     - 285, 287, 289, 290
     - 2, 5, 1 violations, each round in new places
   * - tile, with every held net over new cells on M1 to M3
     - 477, 557, 620
     - 10, 11 violations around the estimate-file selects (28 to 46 pins)
   * - head, the same
     - 374
     - clean in one round, 6 min
   * - tile, make eco-tile, nets of up to 8 pins over new cells, no check
     - 353
     - clean in one round, 7 min 5 s (whole ECO 12 min 24 s)
   * - head, later rounds with the neighbours of each violation
     - 269, 51, 99, 166
     - 32, 15, 17 violations in the check
   * - head, later rounds with keep-outs and the neighbours
     - 269, 26, 83, 169
     - 32, 14, 20 violations in the check
   * - tile, held wires of shape COREWIRE, new cells clear of held wires
     - 346, 4
     - router 380, 30, 16, 5, 5 violations; check 6, five at one line end
       of ``eco_net_96`` against the held ``_01716_`` and one corner spacing
       between two rerouted nets; clean in round 2, 1128 s
   * - head, the same
     - 275, 3
     - router 238, 11, 10, 2, 2 violations; check 2 (shorts of ``_06067_``
       with the held ``_15508_`` and ``_05985_``); clean in round 2, 864 s

In the first seven trials the router measured corner spacing and end of
line against held line ends that stood 9 nm too far out, so each round left
the check new violations elsewhere. With the held wires as drawn, the
router's own count after the first round nearly matched the check's (5 against 6 on the tile, 2 against 2 on the head). The one
that the router missed, a corner spacing on M3 between ``_00133_`` and
``eco_net_294``, lies between two of its own wires, and the second round
mended it.

Results on the base of b8cda74
------------------------------

The base is the one built by the clean-checkout ``make signoff`` of b8cda74
(run record "make signoff from a clean checkout of b8cda74"), whose tile
fails its own sign-off run on IR drop and slew. The ECO revision was built on
it with the script of 4fd8a83 and run through the whole sign-off command
with ``-D variant=eco``.

.. list-table::
   :header-rows: 1

   * - level
     - route of the changed nets
     - cells added, moved
     - setup at SS
     - hold
     - verdict and failing items
   * - tile
     - 347 nets (62 held nets again), one round, 452 s, 0 violations
     - 141, 0 (goal at most 213)
     - +12.1 ps
     - +0.8 ps
     - SIGNOFF FAIL: routing (61 corner-spacing, end-of-line and short
       violations beside the new flip-flops ``u_step.context_active_q``),
       drc (9 corner spacings on M2 and M3), lvs (3 shorts at the new
       flip-flops), ir and electrical as on the base, record
   * - head
     - 275 nets (92 held nets again), one round, 392 s, 0 violations
     - 126, 0 (goal at most 209)
     - -0.5 ps (``u_finalize.final_order[0]`` to ``bc_data[17]``)
     - +13.1 ps
     - SIGNOFF FAIL: routing (40 corner spacings on M2 and M3), drc (10),
       slack, record

The frozen check (ports, pins, pin order, outline, clock tree) and the goal
on cells added and moved pass at both levels. The scratch route reports no
violation, while the sign-off router check finds corner spacings and shorts
next to the rerouted nets, for the two causes in the sections above.

.. code-block:: text

   [INFO FLW-0939] ECO route: 347 nets routed (62 of them held nets routed again) in 1 rounds and 452 s, 0 violations, the wires of every other net unchanged
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup 116.8 ps, hold 19.5 ps; design setup 4.9 ps, hold -2.1 ps
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup -0.5 ps, hold 14.8 ps; design setup -0.5 ps, hold 11.6 ps

The partitions were then built again on the same base with the held wires
as drawn and the new cells clear of them (``make eco-tile`` and ``make
eco-head``, four threads each, side by side), and sign-off's routing, drc
and lvs items were run on them with ``-D variant=eco``:

.. list-table::
   :header-rows: 1

   * - level
     - item
     - script of 4fd8a83
     - held wires as drawn, new cells clear
   * - tile
     - routing
     - FAIL, 61 violations
     - PASS, 6 of 6 items
   * - tile
     - drc
     - FAIL, 9 (M2.S.6, M3.S.6)
     - PASS, 3 of 3 items, 40 of 196 windows; a second draw (``--seed 2``)
       passes too
   * - tile
     - lvs
     - FAIL, 3 shorts
     - PASS, 7 of 7 items
   * - head
     - routing
     - FAIL, 40 violations
     - PASS, 6 of 6 items
   * - head
     - drc
     - FAIL, 10 (M2.S.6, M3.S.6)
     - PASS, 3 of 3 items, 36 of 78 windows; a second draw (``--seed 2``)
       passes too
   * - head
     - lvs
     - PASS
     - PASS, 7 of 7 items

The tile's route and sign-off lines, then the head's:

.. code-block:: text

   [INFO FLW-0939] ECO route: 347 nets routed (62 of them held nets routed again) in 2 rounds and 1128 s, no violation of theirs in the checked windows, the wires of every other net unchanged
   PASS  lvs          7 of 7 items passed, 89 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  drc          3 of 3 items passed, 384 s

   [INFO FLW-0939] ECO route: 277 nets routed (94 of them held nets routed again) in 2 rounds and 864 s, no violation of theirs in the checked windows, the wires of every other net unchanged
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  drc          3 of 3 items passed, 634 s

``make eco-tile`` took 24 min 50 s (the ECO session 20 min 37 s, of it
18 min 48 s for the route and its checks) and ``make eco-head`` 20 min 3 s,
with the patch and synthesis current. The frozen check passes at both
levels with no base cell moved (``cells_moved`` 0, ``nets_rerouted`` 346 and
281), and the goal on changed cells with 141 and 126. The head's setup
through the clip, measured in the ECO session after extraction, is now
-4.1 ps on the same path as before (``u_finalize.final_order[0]`` to
``bc_data[17]``, -0.5 ps before), 24 ps below its figure at global route
after repair, so the 15 ps that repair aims above the flow's margin is not
enough. Sign-off's slack and its other items, the ECO top and the own
checks of the ECO revision were not run on these layouts.

Setup of the head after route
-----------------------------

With the held wires as drawn, the head's ECO session read +20.2 ps through
the new cells after repair at global route and -4.1 ps once routed and
extracted, both on ``u_finalize.final_order[0]`` to
``u_finalize.bc_data[17]``. The path runs from the order register through
two base cells, a BUFx2 with 27 loads and an INVx1 with 19 (seven of them
new), into the clip. The session was replayed up to the end of its repair
and the path reported beside the extracted one:

.. list-table::
   :header-rows: 1

   * - part of the path
     - at global route
     - extracted
     - change of slack
   * - launch clock at ``final_order[0]/CLK``
     - 262.4 ps
     - 315.7 ps
     -
   * - capture clock at ``bc_data[17]/CLK``, with the pessimism removed
     - 247.4 ps
     - 293.3 ps
     -
   * - clock tree, both together
     -
     -
     - -7.4 ps
   * - ``final_order[0]/QN`` and ``place4678`` (net ``_02628_`` at 2.0 and 6.1 fF)
     - 153.5 ps
     - 187.2 ps
     - -33.7 ps
   * - ``_25722_`` and the new cells to ``bc_data[17]/D``
     - 657.5 ps
     - 642.1 ps
     - +15.4 ps
   * - library setup time
     - 35.8 ps
     - 34.4 ps
     - +1.4 ps
   * - slack
     - +20.2 ps
     - -4.1 ps
     - -24.3 ps

``_02628_`` is a base net that the ECO leaves alone (the same four pins in
both databases), so its wires are the base's and the route did not make it
worse. The estimate at global route left nearly all of its wire out (2.0 fF,
about the load of its three input pins). A fresh global route of the same
placement gives the net 7.1 fF and the path -36.6 ps, and placement
estimates give -3.0 ps. The same kind of tree stopped the repair at global
route (RSZ-0074, a route to 1 of the 3 pins of the held net ``_19264_``).
The tile moved further still, from +249.1 ps through its new cells at global
route to +120.5 ps extracted. Estimates that scatter from -36.6 to +20.2 ps
around the extracted -4.1 ps justify no fixed margin at global route, so the
15 ps stays as it was and the rest is closed on the extracted layout.

The ECO session now writes the routed database, extracts it in a session of
its own (``flow/eco/extract.tcl``, since an extraction in the ECO session
drops the router's patches) and reads the SPEF back. When the paths through
new cells miss the flow's setup margin (5 ps on the head), new cells on the
worst such path are swapped to a faster threshold voltage, one cell at a
time. Each candidate is timed on the extracted parasitics, and the swap that
helps most is kept only where neither that path nor the design's worst slack
gets worse. The kit's R, L and SL flavours of a cell have the same pins and
obstructions in their LEF and differ only in the implant layer, so no wire
changes and nothing is routed again. The script then checks that every
routed wire is unchanged (FLW-0928), extracts again, and stops the flow if
setup or hold through the new cells is below zero (FLW-0918).

A first version called ``repair_timing -sequence vt_swap`` here, with the
global router in its incremental mode as the resizer needs when cells
change. It estimated the swapped cells' nets again from placement instead
of keeping their extracted values, ended at -3.8 ps with five endpoints
below the margin, and changed the wires of 28 nets, which the new check
stopped:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR FLW-0928] ECO: repair after route changed the wires of 28 nets: _02744_ _02745_ _02746_ _02747_ _02748_ _03280_ net9537 net9536 _05822_ _06067_

The head's run with the swap step (``make eco-head``, four threads):

.. code-block:: text

   [INFO FLW-0916] ECO after repair at global route: paths through new cells setup 20.2 ps, hold 22.0 ps; design setup 18.9 ps, hold -20.5 ps
   [INFO FLW-0939] ECO route: 277 nets routed (94 of them held nets routed again) in 2 rounds and 797 s, no violation of theirs in the checked windows, the wires of every other net unchanged
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup -4.1 ps, hold 14.0 ps; design setup -4.1 ps, hold 11.6 ps
   [INFO FLW-0929] ECO: repair after route swapped 1 new cells: eco_cell_383 NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL
   [INFO FLW-0916] ECO repaired after route and extracted: paths through new cells setup 8.8 ps, hold 14.0 ps; design setup 3.6 ps, hold 11.6 ps

``eco_cell_383`` is the clip's first gate on the INVx1's net. The design's
worst path after the swap (+3.6 ps in the session) is the base path from
``u_finalize.bc_data[13]`` to the port ``bc_data[13]``, which holds no new
cell and read +5.9 ps on the base in the same kind of session. The tile's
session does not enter the step (+120.5 ps) and gives the same database as
before, byte for byte (``6_final.odb``, DEF and netlist). Its GDS differs
only in the write time that KLayout stores in it.

Sign-off of the ECO revision on the base of b8cda74
---------------------------------------------------

The tile and the head were built again with the swap step (``make eco-tile``
and ``make eco-head`` side by side, four threads each), the ECO top was
built on them (``make eco-top``), and ``make signoff-eco-level`` ran at
every level on four cores. The base columns are the b8cda74 base's own
sign-off runs (run record "make signoff from a clean checkout of b8cda74").

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, base
     - setup at SS, ECO
     - hold, base
     - hold, ECO
     - cells added, moved, removed (goal)
   * - tile
     - +14.2 ps
     - +14.1 ps
     - +0.8 ps at FF
     - +0.8 ps at FF
     - 141, 0, 0 (at most 213)
   * - head
     - +9.2 ps
     - +7.0 ps
     - +12.9 ps at FF
     - +13.0 ps at FF
     - 126, 0, 12 (at most 209)
   * - top
     - -31.8 ps
     - -31.8 ps
     - +7.2 ps
     - +7.2 ps at FF
     - none, the base's routed database kept as it is

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failing items
   * - tile
     - SIGNOFF FAIL, 26 checks pass
     - ``ir``: VSS drop 0.543% against 0.5%, 3.8 mV at ``clkbuf_sram_1``, and
       ``electrical``: 5 pins over 320 ps at SS, worst
       ``u_estimates.g_entry[0].u_gate.u_cell_copy5/ENA`` 322.9 ps, both as
       on the base. ``record``: runs/signoff.csv has no row for
       ``mud_tile-eco``
   * - head
     - SIGNOFF FAIL, 28 checks pass
     - ``record`` alone: runs/signoff.csv has no row for ``mud_head-eco``
   * - top
     - not finished (below)
     - ``frozen`` and ``power`` and ``ir`` cannot run (below). ``slack``:
       setup at SS -31.8 ps, ``u_seq/do_pass`` to ``u_seq/head_cmd_slot[1]``,
       23 of 11,982 endpoints. ``electrical``: 3 pins over 320 ps at SS,
       worst ``u_regs/g_link[0].u_stale_count/wire1118/A`` 500.2 ps. Both
       on the base's paths (19 endpoints missed there)

The top's run passed 21 checks in its first 52 min (among them design,
equiv, rtl, crossings, bench, coverage, gatesim, routing, lvs, parasitics,
clocks and sdc) and was still in its drc and mutant checks, with 44 drc
windows done, when this record was written 59 min after its start. Its
verdict cannot be a pass because of the items in the table.

The head's worst setup path at sign-off is the base path from
``u_finalize.bc_data[13]`` to its port (+7.0 ps), and the clip path that
the swap repaired reads +8.8 ps. The tile's worst path (+14.1 ps) runs from
``ring_in_data[18]`` to ``u_ring.ring_out_data[29]``, outside the ECO.
Coverage is 100% of lines and branches at both partitions, and the mutant
runs catch 29 of 30 and 18 of 20 (tile) and 29 of 30 and 19 of 20 (head).

The ECO top's ``frozen`` check cannot judge its database. ``make eco-top``
copies the base top's routed database unchanged, since both ECOs stay inside
the partitions and the partitions' ECO LEF views equal the base's byte for
byte, so the start and the final layout are one file:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself

Its ``power`` and ``ir`` checks read each partition's power from the report
that the top's configuration names for that macro, which is the base run's
(``build/signoff/mud_tile/report.json``), also with ``-D variant=eco``. That
report does not exist in this build, and in a full ``make signoff`` it would
be the base partition's and not the ECO one's:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1090 s
           error run: macro.report: there is no file build/signoff/mud_tile/report.json

The top's configuration now takes those reports from a variable, and the
ECO top's run reads the ECO partitions' runs (``-D
reports=build/signoff-eco`` in ``flow/signoff.mk``). The frozen item stays
open as a tool row in ``signoff/pending``, and ``make check-eco-top-frozen``
stands in: it passed on this ECO top (``6_final.odb equal to the base top's
6_final.odb``) and failed on the base top's database before fill. An
OpenROAD session that read the ECO top's database and wrote it again gave
the same bytes, so no rewrite of the database gives the item a different
start.

Own checks of the ECO revision
------------------------------

``make check-signoff-eco`` ran the nine own checks on the three sign-off
folders in 17 min, four at a time. The top's folder was read while its
sign-off run went on, after its layout export and extraction had ended, so
``check-eco-ir-share`` found no report of the top yet.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco-xstate``
     - pass, no unknown control output after reset in three starts
   * - ``check-eco-loop``
     - pass, longest spacing 12 cycles against 16
   * - ``check-eco-scan-shift``
     - pass, 23,409 flip-flops on 24 chains. Chain 2 of each tile (918
       flip-flops) now shifts true where the other tile chains invert
   * - ``check-eco-slvt-final``
     - pass, tile 0.1%, head 2.6%, top 0.9%, design 0.7%
   * - ``check-eco-flops``
     - pass, the tile's three new flip-flops on ``clknet_leaf_187_clk_regs``
       like ``u_step.context_y_q``, all on chain 2; none in the head
   * - ``check-eco-flat-timing``
     - FAIL, setup at SS -31.8 ps (TNS -154.5 ps) on the top's
       ``u_seq`` path of the base, 24 pins over 320 ps of slew at SS (worst
       403.2 ps at ``u_regs/g_link[0].u_corrupt_count/eco_slew1_buf_1246029/A``),
       3 at FF. Hold +11.8 ps at SS and +0.8 ps at FF, core reset margin
       +82.9 ps and +16.5 ps pass
   * - ``check-eco-clock-tree``
     - FAIL, inter-partition registers 30.3 ps from the flat mean at SS
       against 30 ps (24.7 ps at TT, 24.9 ps at FF); tree slew at TT at most
       58.7 ps passes
   * - ``check-eco-utilization``
     - FAIL as run: the check looks for the partitions' placed databases in
       ``build/mud_tile`` and ``build/mud_head``, which a full ``make
       signoff`` makes and this build does not hold (it has the base's
       back-end folders only). Run by hand on the
       base's placed databases in ``build/backend``: tile 46.0% placed,
       51.1% final; head 52.4% placed, 60.2% final; outline 2.000 and
       channels 11.88 um pass
   * - ``check-eco-ir-share``
     - FAIL, tile VSS 0.543% against its 0.5%; head 0.260% and 0.268%
       pass; no top figure (above)

``make check-eco-flops-bad`` fails the check on both planted faults, a new
flip-flop hung behind a clock gate of the estimate file and one taken off
its chain, with the fault's own message.

Reserves at the ECO sites
-------------------------

``scripts/checks/eco_reserve.tcl`` was run by hand on the ECO sign-off
folders (four threads). It holds the base's reserves, so on the ECO layouts
its figures are the slack that the ECOs leave, and the head's 320 ps bar no
longer applies:

.. code-block:: text

   eco_reserve mud_head ECO 1 setup at SS into u_finalize.bc_data*/D: 24 pins, worst +8.8 ps at u_finalize.bc_data[17]$_DFF_P_/D, against 320 ps   FAIL
   eco_reserve mud_tile ECO 2 setup at SS into g_lane*.u_lane.digits_*/D, u_step.step_y*/D: 120 pins, worst +120.5 ps at g_lane[0].u_lane.digits_a[7]$_DFF_P_/D, against 60 ps   pass
   eco_reserve mud_tile   u_step.step_y*/D: worst +221.0 ps at u_step.step_y[25]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - site
     - base of 7c60af5 (run record "ECO reserves on the signed-off base")
     - ECO on the base of b8cda74
   * - head, cycle-12 stage into ``bc_data``
     - +514.7 ps
     - +8.8 ps
   * - tile, lane operand path (Booth digits)
     - +158.2 ps
     - +120.5 ps
   * - tile, ``step_y``
     -
     - +221.0 ps

The clip uses about 506 ps of the head's stage, more than the 320 ps that
the design-in kept, because its first gates hang on the order register's
BUFx2 and INVx1 (about 250 ps before the clip begins) and the clip itself is
nine gates deep.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``make eco-head``, ECO session
     - 16 min 0 s, of it 797 s for the route of the changed nets and 31 s
       for the swap and its second extraction
   * - ``make eco-head``, whole
     - 19 min 53 s
   * - ``make eco-tile``, whole
     - 27 min 50 s, beside the head's build and sign-off
   * - ``make eco-top``
     - 2 min 54 s (GDS merge 26 s, three view sessions)
   * - ``make signoff-eco-level``
     - tile 23 min 13 s, head 19 min 6 s, top not finished after 59 min (drc and mutants)
   * - ``make check-signoff-eco``
     - 17 min

Open
----

- The ``record`` check fails at the tile and the head of the ECO revision,
  since runs/signoff.csv holds no rows for the ``-eco`` runs. A run with
  ``--record`` writes them.
- The top's ECO configuration needs the partitions' power reports of the
  ECO runs (``build/signoff-eco``) for ``power`` and ``ir``, and a
  ``frozen`` table that its unchanged database can pass, or the top's
  database must differ from its start.
- ``check-eco-utilization`` reads the partitions' placed databases from
  ``build/mud_tile`` and ``build/mud_head``, which a full ``make signoff``
  makes and this build lacks, so it did not run as written.
- The tile's ``ir`` and ``electrical`` items, the top's setup and slew, and
  the clock window at SS fail as on the base of b8cda74.
- The top's ECO run had not ended its drc and mutant checks when this record
  was written, so its verdict line, its ``levels`` and ``goals`` items and
  the own IR share across the levels are not recorded.
- The stop below zero after the repair (FLW-0918) has not fired in a run.
  The wire check (FLW-0928) has, on the first version of the step.
