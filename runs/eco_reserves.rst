ECO reserves on the signed-off base
===================================

The base keeps room for both ECOs: at least 320 ps of setup slack at SS in
the head's cycle-12 stage and at least 60 ps in the tile's lane operand path
(specification, section ECO design-in), and free placement for about 100
cells next to both sites. ``make check-eco-reserve``
(``scripts/checks/eco_reserve.tcl``) measures the three on the signed-off
layouts, and all three hold with margin.

The run read the sign-off output folders of the clean-checkout ``make
signoff`` recorded at commit 7c60af5 (run record "make signoff from a clean
checkout"), where the head and the tile each end in SIGNOFF PASS. For each
level the check opens one OpenROAD session on four threads with the run's
own inputs: ``layout/final.odb``, ``parasitics/SS.spef``, the SS Liberty
list that the run's ``timing/func/SS/sta.tcl`` reads (the kit's RVT, LVT and
SLVT libraries and the SRAMs' typical views) and ``constraints/LEVEL_func.sdc``,
with clocks propagated and on-chip variation on. The head took 20 s and the
tile 35 s.

What is measured
----------------

.. list-table::
   :header-rows: 1

   * - ECO
     - setup endpoints (D pins)
     - registers of the site
     - fan-in in the site
   * - ECO 1, head
     - ``u_finalize.bc_data*`` (24)
     - ``bc_data``, ``final_order``
     - saturation ahead of ``bc_data``
   * - ECO 2, tile
     - ``g_lane*.u_lane.digits_*`` (72), ``u_step.step_y*`` (48)
     - the lane operand registers, ``u_accumulate.accumulator_*``
     - Gram select, Booth recoding and the y select ahead of the operand
       registers

The clip of ECO 1 sits between saturation and the broadcast register. The
LLR units read the clipped estimate back from ``bc_data``, so no other
register takes the clip's output. ECO 2 gates the selected Gram entry ahead
of the Booth digit registers and the matched-filter entry ahead of
``step_y``. The fan-in is the combinational cone of the listed D pins, back
to the launching registers.

A site is the bounding box of its registers and fan-in cells. The check
counts the free row sites within 20 um of it, inside the core. A site is
free when no cell covers it other than a filler, a decap or a tap. Sites
under taps are counted as free and reported apart, since an ECO cannot take
them. The room plan is 100 cells at 0.2 um2 each, 20 um2 in all: the plan's
average cell of about 0.1 um2, and as much again because legalization needs
a gap as wide as each cell. The check also reports the least free area
within 5 um of any one changed register, with no limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - reserve
     - plan
     - measured
     - holds
   * - head, setup at SS into ``bc_data``
     - 320 ps
     - +514.7 ps at ``bc_data[17]``, from ``u_quadrature.scaled[15]``
     - yes, 194.7 ps to spare
   * - tile, setup at SS into the lane operand registers
     - 60 ps
     - +158.2 ps at ``g_lane[1].u_lane.digits_a[7]``, from
       ``u_step.term_user[8]``; ``step_y`` +279.8 ps
     - yes, 98.2 ps to spare
   * - head, room within 20 um of the ECO 1 site
     - 20 um2
     - 1,396.6 um2 (95,790 of 261,038 sites, 1,310 of them under taps)
     - yes
   * - tile, room within 20 um of the ECO 2 site
     - 20 um2
     - 4,248.0 um2 (291,356 of 523,746 sites, 2,060 of them under taps)
     - yes
   * - least room within 5 um of one changed register
     -
     - head 18.5 um2 at ``bc_data[19]``, tile 40.5 um2 at ``step_y[19]``
     -

The check's own lines::

    eco_reserve mud_head ECO 1 setup at SS into u_finalize.bc_data*/D: 24 pins, worst +514.7 ps at u_finalize.bc_data[17]$_DFF_P_/D, against 320 ps   pass
    eco_reserve mud_head ECO 1 site: 26 registers and 36 fan-in gates in (3.24 58.86) to (34.29 104.49) um
    eco_reserve mud_head ECO 1 room within 20 um of the site, (1.08 38.86) to (54.29 120.42) um: 95790 of 261038 sites free, 1396.6 um2 (1310 of them under taps), against 20.0 um2 (100 cells at 0.2 um2)   pass
    eco_reserve mud_head ECO 1 least room within 5 um of one changed register: 1268 sites free, 18.5 um2, at u_finalize.bc_data[19]$_DFF_P_
    eco_reserve mud_tile ECO 2 setup at SS into g_lane*.u_lane.digits_*/D, u_step.step_y*/D: 120 pins, worst +158.2 ps at g_lane[1].u_lane.digits_a[7]$_DFF_P_/D, against 60 ps   pass
    eco_reserve mud_tile ECO 2 site: 352 registers and 1305 fan-in gates in (52.43 1.35) to (127.12 83.70) um
    eco_reserve mud_tile ECO 2 room within 20 um of the site, (32.43 1.08) to (130.68 103.70) um: 291356 of 523746 sites free, 4248.0 um2 (2060 of them under taps), against 20.0 um2 (100 cells at 0.2 um2)   pass
    eco_reserve mud_tile ECO 2 least room within 5 um of one changed register: 2777 sites free, 40.5 um2, at u_step.step_y[19]$_DFFE_PP_

The head's worst path, from the report that the check writes
(``build/checks/eco_reserve/mud_head_worst.rpt``)::

    310.6 ^ u_finalize.u_quadrature.scaled[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    395.4 v u_finalize.u_quadrature.scaled[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    471.3 v _26446_/Y (OR5x1_ASAP7_75t_L)
    492.9 ^ _26447_/Y (INVx1_ASAP7_75t_R)
    590.8 ^ _26448_/Y (AO21x1_ASAP7_75t_R)     11 loads, 176.3 ps slew
    636.3 v _26458_/Y (AOI21x1_ASAP7_75t_R)
    636.5 v u_finalize.bc_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1151.3  data required time
     514.7  slack (MET)

Saturation takes 241 ps of the stage, and the review's estimate for the
clip is about 300 ps at SS (design review, row R9), which fits in the
514.7 ps. In the tile the worst operand path runs from the one-hot column
select (``term_user``, merged by synthesis with ``select_column_q``) through
two placement buffers and the Gram select to the Booth digit register.

Checks of the figures
---------------------

The three slacks are those of the sign-off runs' own SS endpoint lists to
0.1 ps (514.734, 158.217 and 279.824 ps). A copy of the check with its
margin widened to the whole core counted the sites that cells cover: 3,558.6
um2 in the head and 4,074.3 um2 in the tile, against the sign-off runs' cell
areas of 3,558.6 and 4,095.9 um2 (the tile's differs by 0.5%).

``make check-eco-reserve-bad`` runs the check on three bad inputs, and it
fails on each with the planted fault's line: the head with a 600 ps setup
plan, the tile with a 10,000 um2 room plan, and the tile with its SPEF
missing::

    eco_reserve mud_head ECO 1 setup at SS into u_finalize.bc_data*/D: 24 pins, worst +514.7 ps at u_finalize.bc_data[17]$_DFF_P_/D, against 600 ps   FAIL
    eco_reserve mud_tile ECO 2 room within 20 um of the site, ... 4248.0 um2 (2060 of them under taps), against 10000.0 um2 (set by ECO_MIN_FREE_UM2)   FAIL
    eco_reserve mud_tile: missing input .../bad/no_spef/parasitics/SS.spef   FAIL

Limits of the figures
---------------------

Both sites are wide. In the head, the 24 ``bc_data`` registers and their
saturation lie in a strip at y = 59 to 63 um, but ``final_order[1]`` sits
40 um north of it at y = 104 um. In the tile, the Gram select cone spans
both lanes. The 20 um regions therefore hold 64% of the head's row sites
and 75% of the tile's, and the room figure says little about the space next to
one register. The 5 um figure does: every changed register has at least
18.5 um2 free beside it, about 90 cells at the assumed 0.2 um2, while each
ECO adds at most about four cells per bit.

The slacks are those of the base and do not include the ECO logic itself.
Whether the clip and the gates close with their own wires is for the ECO
revision's sign-off runs, which were not part of this run. Hold is not
measured, since both ECOs only add logic in front of the registers. The
SRAMs are timed by their typical views with the 10% derate of the
constraints, and no path above starts or ends at an SRAM.
