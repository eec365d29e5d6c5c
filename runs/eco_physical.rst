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
     - 6 buffers, 1 threshold swap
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

Routing of the changed nets
---------------------------

The tile's first run routed the whole tile again, since this OpenROAD's
detailed router routes every net that has a guide once it runs in a new
session, and stopped in the third iteration, 2 h 10 min in, on a pin of the
estimate file that no new cell touches:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimates.g_entry\[0\].entry_q\[5\]$_DFF_P_/D does not have access point

The ECO script now routes only the nets whose pins changed and the held nets
that run over a new cell (``flow/eco/route_nets.tcl``). The design is
written as DEF and routed in a scratch session (``route_scratch.tcl``) in
which every other signal net is a special net with its wires as special
wiring, so that the router keeps them. The new wires are read back, and the
wire of every other net is compared with its checksum from before the
route. Nets in or beside a violation are routed again in further rounds,
and the stage fails when violations remain; it never falls back to a full
route.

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
next to the rerouted nets, so the scratch session does not see every rule
against the special wiring of the held nets. That check, and a repair of
what it finds, are not in the flow yet. The ECO top, the own checks of the
ECO revision and its views were not run on this base.

.. code-block:: text

   [INFO FLW-0939] ECO route: 347 nets routed (62 of them held nets routed again) in 1 rounds and 452 s, 0 violations, the wires of every other net unchanged
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup 116.8 ps, hold 19.5 ps; design setup 4.9 ps, hold -2.1 ps
   [INFO FLW-0916] ECO routed and extracted: paths through new cells setup -0.5 ps, hold 14.8 ps; design setup -0.5 ps, hold 11.6 ps
