Integration
===========

Pelister-MUD is delivered as the hard block ``mud_top``, 629.10 x 314.55 um,
routed on M1 to M7 with its supply grid on M8 and M9. It contains four
cluster tiles ``mud_tile`` (``u_tile0`` to ``u_tile3``) and the head
``mud_head`` (``u_head``), each hardened on M1 to M6 and signed off on its
own. The chip places ``mud_top`` only. The partitions' views are delivered
as well, for timing the hierarchy flat and for building the ECO revision of
the top. Ports, beat formats, registers and resets are specified in the
interface document.

Figures in this document come from the clean-checkout ``make signoff``
recorded at commit 7c60af5 (run record "make signoff from a clean
checkout"), in which the tile, the head and the top each end in SIGNOFF
PASS. Another run is named where it is used.

Revisions
---------

Two revisions ship. They have the same ports, pins, pin order, outline,
SRAMs and clock-tree buffers, so the chip floorplan, the pin assignment and
the top-level routing serve both.

.. list-table::
   :header-rows: 1

   * - revision
     - content
     - state
   * - base
     - the frozen design
     - every level passes its sign-off run. It is not released, because the
       project's flat checks of the clock tree miss (open items below).
   * - ECO revision
     - the base with ECO 1 in the head (each new estimate clipped to its
       user's constellation box) and ECO 2 in the tiles (the layer-active
       bit), made as ECOs on the base's routed tile and head. The top keeps
       its routed database and takes the ECO views of the partitions.
     - not signed off. Its tile and head pass the routing, DRC, LVS and
       frozen checks on the base of b8cda74 (open items below). ECO 1
       awaits the customer's link-level acceptance and ECO 2 the neighbor's
       interface approval.

Take the base for floorplanning and the first chip-level timing. The ECO
revision replaces the views of the three levels once its sign-off runs
pass, and its sign-off configurations run with ``-D variant=eco``.

The revisions differ in one rule for the traffic on the cluster links. Bit
96, the lowest reserved bit of a Gram word, is stored and ignored in the
base, so traffic for the base must not depend on it. In the ECO revision it
is the layer-active bit of the word's row user for that group, and traffic
must set it to 1 for every active layer, in both halves of the row and in
the Gram of every cluster. A layer whose bit is 0 gives a zero estimate.

The design-in reserves of both ECOs were measured on the base (run record
"ECO reserves on the signed-off base"): 514.7 ps of setup slack at SS in
the head's broadcast stage against 320 ps, 158.2 ps in the tile's lane
operand path against 60 ps, and more than 1,000 um2 of free sites near each
site against 20 um2.

Placement of the partitions
---------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - view
     - origin in ``mud_top`` (um)
     - orientation
   * - ``u_tile0``
     - ``mud_tile``
     - 25.008, 163.080
     - N
   * - ``u_tile1``
     - ``mud_tile``
     - 25.008, 19.980
     - FS
   * - ``u_tile2``
     - ``mud_tile``
     - 168.648, 19.980
     - S
   * - ``u_tile3``
     - ``mud_tile``
     - 168.648, 163.080
     - FN
   * - ``u_head``
     - ``mud_head``
     - 312.288, 96.432
     - N

In these orientations every tile's south edge faces the centre channel
(specification, section Floorplan and clocking).

Pin order
---------

The tables give every signal pin of a view in its own frame (orientation N,
origin at the south-west corner). The position is the pin's centre, along x
on the north and south edges and along y on the east and west edges. The
order counts from the west end of a north or south edge and from the south
end of an east or west edge. The first table of each view gives the span of
each port group along its edge, and the ones after it list each group pin
by pin. ``make doc-pins`` writes them again from the LEF views.

``mud_top``
~~~~~~~~~~~

The 520 link pins take the whole west edge on M4 and M6, from the south:
link 2, link 1, link 0 and link 3. Links 1 and 2 run to their tiles in the
south strip and links 0 and 3 in the north strip (specification, section
Floorplan and clocking). The LLR stream is on the east
edge, the register port on the north edge, and the clock, reset and scan
pins on the south edge. ``scan_in[23]`` and ``scan_out[23]`` belong to the
register port's chain on ``reg_clk``.

.. include:: generated/mud_top_pins.rst

``mud_tile``
~~~~~~~~~~~~

The link pins are on the north edge. Every other pin is on the south edge,
with the broadcast and ring pins at its east end, where ``ring_in_`` and
``ring_out_`` alternate bit by bit.

.. include:: generated/mud_tile_pins.rst

``mud_head``
~~~~~~~~~~~~

The ring, broadcast, command and status pins are on the west edge, the LLR pins on
the east edge, the configuration port on the north edge, and clock, reset
and scan on the south edge.

.. include:: generated/mud_head_pins.rst

Timing budgets
--------------

Every input and output delay counts from the mean arrival of the clock at
the level's own registers, not from its clock pin, so a budget holds
whatever the insertion delay. The delay is the time that the block leaves
outside itself, given as maximum and minimum in ps. The sign-off bar is the
least maximum that the sign-off configuration accepts for the group, and
every minimum is 0. Every level times ``func`` and ``shift`` at SS, TT and
FF with 5% on-chip variation on cells and wires, 27 ps of setup and 8 ps
of hold uncertainty, and 10% on the SRAMs, which have only a typical
view. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF.
``shift`` clocks ``clk`` at 10 ns and leaves ``scan_en`` free, so that its
paths from the port, with the mode's input delay, to every scan enable are
timed there. ``func`` holds ``scan_en`` at 0. The partitions' timing views
are written in ``func``, so their ``scan_en`` pins carry no arc. Each
partition's own ``shift`` run times its ``scan_en`` input against its input
delay, and the flat timing check times the whole path from the top's port.

``mud_top``
~~~~~~~~~~~

``clk`` is 909 ps in ``func`` and 10 ns in ``shift``. ``reg_clk`` is 10 ns
in both and asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - ``func``
     - ``shift``
     - sign-off bar
   * - cluster links
     - ``lnk{k}_data``, ``lnk{k}_valid`` in, ``lnk{k}_ready`` out
     - ``clk``
     - 360 / 0
     - 4000 / 0
     - 360 in ``func``
   * - LLR stream
     - ``llr_ready`` in, ``llr_data``, ``llr_valid`` out (10 fF)
     - ``clk``
     - 450 / 0
     - 4000 / 0
     - 450 in ``func``
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 4500 / 0
     - 4500 / 0
     - 45% of ``reg_clk``
   * - scan
     - ``scan_en``, ``scan_in[22:0]`` in, ``scan_out[22:0]`` out
     - ``clk``
     - 364 / 0
     - 4000 / 0
     - 40% of ``clk``
   * - register-port scan chain
     - ``scan_in[23]`` in, ``scan_out[23]`` out
     - ``reg_clk``
     - 4000 / 0
     - 4000 / 0
     - 40% of ``reg_clk``
   * - core reset
     - ``rst_n`` in
     - none
     - at most 909 to the synchronizer, no hold
     - at most 10000
     -
   * - register-port reset
     - ``reg_rst_n`` in
     - none
     - at most 10000 to the synchronizer, no hold
     - at most 10000
     -

The resets are asserted asynchronously and leave through two-flop
synchronizers, so only their delay to the first stage is bounded. Paths
between ``clk`` and ``reg_clk`` are bounded to 909 ps without clock latency
and have no hold check. In ``func`` the scan inputs (``scan_in[23:0]``) keep
their input delays and hold check but have no setup check: that mode holds
``scan_en`` low, so no scan flip-flop loads its scan input, and
``scripts/checks/scan_inputs.py`` shows on the final netlists that each scan
input reaches only such flip-flops. Their setup is timed in ``shift``.

``mud_tile``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - ``func``
     - sign-off bar
   * - ``ring_in_``
     - in
     - 270 / 0
     - 270
   * - ``ring_out_``
     - out
     - 699 / 0
     - 699
   * - ``bc_``
     - in
     - 510 / 0
     - 510
   * - ``lnk_``
     - ``lnk_data``, ``lnk_valid`` in
     - 400 / 0
     - 270
   * - ``lnk_``
     - ``lnk_ready`` out
     - 350 / 0
     - 350
   * - ``cmd_``
     - in
     - 400 / 0
     - 270
   * - ``sts_``
     - out
     - 400 / 0
     - 400
   * - ``rst_n``, ``scan_``
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 400 / 0
     - 270 in, 300 out

In ``shift`` every port has 4000 / 0 and a bar of 4000. The tile's
budgets follow the ring loop: a launching register reaches its pin in
210 ps, a hop from tile to tile takes 60 ps and the broadcast spine 300 ps,
and ports that face the top keep 400 ps for the top's register and channel
wire. ``lnk_ready`` passes one multiplexer before each of the 128 enables
of the top's last skid stage, behind a tree of buffers, so it keeps 350 ps
(300 ps until the top of 0402478 missed setup by 32.9 ps there).

``mud_head``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - ``func``
     - sign-off bar
   * - ``ring_in_``
     - in
     - 430 / 0
     - 430
   * - ``bc_``
     - out
     - 699 / 0
     - 699
   * - ``cmd_``, ``cfg_``
     - ``cmd_*``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_rdata`` out
     - 400 / 0
     - 400
   * - ``sts_``
     - out
     - 400 / 0
     - 400
   * - ``llr_``
     - ``llr_ready`` in, ``llr_data``, ``llr_valid`` out
     - 400 / 0
     - 400
   * - ``rst_n``, ``scan_``
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 400 / 0
     - 400

In ``shift`` every port has 4000 / 0 and a bar of 4000. The ring word from
tile 3 reaches the head's pin 210 ps after its register's clock and then
runs 220 ps along the centre channel, hence 430 ps.

Clock insertion delay
---------------------

Each partition builds its tree from its ``clk`` pin to one insertion-delay
target shared by the tile and the head: 320 ps of mean late arrival at its
register clock pins at SS (``MUD_CLOCK_LATENCY`` in
``flow/backend/partition.mk``). After the tree the flow adds ``BUFx8``
buffers at the ``clk`` pin until the mean on estimated wires is above 310 ps. The top's tree drives the five partition clock pins
and its own registers, and is balanced against the late clock-tree path of
each partition's view.

.. list-table:: Arrivals at SS, in ps
   :header-rows: 1

   * - level
     - ``clk`` pin (view frame, um)
     - flow, estimated wires
     - signed-off layout, flow's measure
     - sign-off run, mean arrival
     - view, clock-tree path (rise)
   * - ``mud_tile``
     - south edge, x = 42.876
     - 314.0
     - 299.0 (262.5 to 321.4)
     - 279.3
     - 237.1 to 299.5
   * - ``mud_head``
     - south edge, x = 26.220
     - 323.3
     - 300.7 (260.2 to 333.6)
     - 280.5
     - 231.1 to 311.2
   * - ``mud_top``
     - south edge, x = 162.684
     -
     -
     - 494.6
     - 189.2 to 203.7

The flow's figures are the last lines of the clock-tree logs
(``4_1_cts.log``) of the clean-checkout run. The flow's measure on the
signed-off layout is the mean late rising arrival over every register clock
pin, SRAM clock pins included, at SS with the layout's SPEF and the ``func``
constraints, taken in an OpenROAD session on the sign-off run's layout and
parasitics. The head's latest pin is its SRAM clock pin
(``u_table.u_sram.u_macro/clk``). The sign-off run's mean arrival is its
figure ``clock_arrival_clk_func_SS_ns``.
At TT that figure is 206.2 ps for the tile, 206.0 ps for the head and
374.5 ps for the top, and at FF 164.8, 163.6 and 305.1 ps. The view's
clock-tree path is the ``min_clock_tree_path`` and ``max_clock_tree_path``
of ``clk`` in the slow Liberty view. Both partitions come out about 20 ps
under the target on the extracted layout and within 2 ps of each other.

Power and IR drop
-----------------

Power is that of the top-level testbench's workload run at TT, with
activity from a simulation without cell delays, so glitch power is left
out. SRAM power is what the specification gives for analysis, 3 mW per
``fakeram_256x128`` or ``fakeram7_64x256`` and 1.5 mW per
``fakeram7_128x64``, so the power and drop figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - share of the 3% per rail
   * - ``mud_tile``, each of four
     - 32.7
     - 0.379% (2.65 mV)
     - 0.439% (3.07 mV)
     - 0.5%
   * - ``mud_head``
     - 9.5
     - 0.260% (1.82 mV)
     - 0.268% (1.88 mV)
     - 0.5%
   * - ``mud_top``, own cells
     - 15.6
     - 1.838% (12.9 mV)
     - 1.671% (11.7 mV)
     - 2.5%
   * - ``mud_top`` with the partitions
     - 155.9
     - 2.216%
     - 2.110%
     - 3%

The partitions' drops add to the top's under them, so the last row adds the
worst partition to the top (``make check-ir-share``). Each partition's drop
is taken with its M6 supply pins as ideal sources (tile 24 pin shapes per
rail, head 22 for VDD and 23 for VSS). The top's drop is taken with ideal
sources at the feed points of a 50 um bump grid for each rail, VDD from
(25, 25) um and VSS from (50, 50) um, fed at points on the M9 straps under
each bump pad (600 for VDD and 576 for VSS, listed in
``signoff/mud_top.power.toml``). The chip's bumps must lie on that grid for
the top's figure to hold. The top's LEF view gives the grid's shapes on M1
to M3 and M5 to M9 as its ``VDD`` and ``VSS`` pins.

Views
-----

``make views`` delivers the views of every level of both revisions, each
level in a folder of its own, ``build/views/REVISION/LEVEL`` with REVISION
``base`` or ``eco``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - taken from
   * - GDS
     - ``LEVEL.gds``
     - ``results/asap7/LEVEL/base/6_final.gds``
   * - LEF
     - ``LEVEL.lef``
     - ``views/LEVEL.lef``
   * - Liberty, SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``views/LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``
     - ``results/asap7/LEVEL/base/6_final.v``
   * - SPEF, every corner
     - ``LEVEL.spef``
     - ``results/asap7/LEVEL/base/6_final.spef``
   * - SDC, ``func`` and ``shift``, SS, TT and FF
     - ``LEVEL_MODE_CORNER.sdc``, for example ``mud_top_func_slow.sdc``
     - written from ``constraints/LEVEL_func.sdc`` and ``LEVEL_shift.sdc``

The sources are under ``build/backend/LEVEL`` for the base and under
``build/eco/backend/LEVEL`` for the ECO revision, beside each level's routed
database (``6_final.odb``). The base's files are made by ``make tile-final``,
``head-final`` and ``top-final`` and the ``*-views`` targets, which
``make signoff`` runs, and the ECO revision's by ``make eco-tile``,
``eco-head`` and ``eco-top``. The ECO revision's top keeps the base's netlist
and SPEF. Its GDS is merged again with the ECO partitions' layouts, and its
Liberty is written against their views.

``make views`` builds nothing. It looks for every file of every revision
first, and when one is missing it names each missing file and the target
that makes it, and fails before writing any view. ``make views
VIEWS_REVISIONS=base`` delivers the base alone. ASAP7 has one set of
extraction rules, so one SPEF serves every corner. Each corner's Liberty is
written in a session of its own, without the input driver of the
constraints. The partitions' Liberty takes the SRAMs' arcs from their typical
views, so paths through an SRAM are estimates at SS and FF.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed mode SDCs source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``)
for ``at_mean_arrival``, which chip integration does not have. That procedure
sets every port delay against the mean clock arrival at the level's
registers, by a ``-reference_pin`` on a register that it picks at each
corner. ``scripts/views/write_sdc.py`` loads a level's final netlist and SPEF
in OpenSTA once at each of SS, TT and FF, the top with the partitions' views
of the same revision, reads the committed SDC as the sign-off timing reads
it (trees built, clocks propagated) and writes it out with ``write_sdc``.
The script then changes what does not stand alone, and writes one file for
each mode and corner.

.. list-table::
   :header-rows: 1

   * - constraint
     - ``write_sdc``
     - stand-alone SDC
   * - clocks, uncertainty, propagated clocks, case analysis, drivers,
       loads, maximum delays and false paths
     - written
     - as written
   * - 5% derates on cells and nets
     - one line each for early and late, without ``-cell_delay`` or
       ``-net_delay``
     - a ``-cell_delay`` and a ``-net_delay`` line each, as committed
   * - 10% derates on the SRAMs and partitions
     - by the corner's library (``mud_tile_slow/mud_tile``)
     - by cell in any library (``*/mud_tile``)
   * - port delays
     - against the register that ``at_mean_arrival`` picked at the session's corner
     - as written, in the file of that corner
   * - units
     - not written
     - ``set_units -time ps -capacitance fF``
   * - reasons of the exceptions
     - not written
     - not written, they stand in the committed SDCs

The pick of ``at_mean_arrival`` differs between corners, because the
branches of a tree scale differently between corners, and no one register
follows the picks within half a picosecond at SS and FF together: in the
fourth clean-checkout run (run record "make signoff from a clean checkout
of 00530c1") the closest register lay 0.59 ps from the picks at the base
tile and 1.57 ps at the top, and every port's slack moved by that much. A
file for each corner names that corner's own pick, so that it gives the
committed SDC's timing at its corner. Chip integration takes the file of
the corner that a scenario times. The file's first comment lines name the
script, the source SDC, the revision, the corner and each clock's reference
register.

``scripts/views/check_sdc.py`` times each written SDC at its own corner on the
same netlist and SPEF, read alone by ``read_sdc`` in a fresh OpenSTA session
without the sign-off procedures, against the committed SDC read as the sign-off timing
reads it. It fails when the written file sources a file or names the sign-off procedures,
when ``read_sdc`` warns, when the worst setup or hold slack differs by more
than 0.5 ps, or when any port's own worst setup or hold slack differs by
more than 0.5 ps or is constrained in one file only. ``make views`` runs it
on every SDC that it writes. ``make check-views-sdc-bad`` shows it failing
on the base tile's ``func`` SDC at SS with its first input delay dropped
(``bc_data[0]`` loses its hold check) and on the committed SDC, which needs
the sign-off procedures.

.. list-table:: Base revision, worst slack with the committed and the written SDC, in ps
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - setup at TT
     - setup at FF
     - hold at SS
     - hold at TT
     - hold at FF
   * - ``mud_tile``
     - ``func``
     - 8.90, 8.90
     - 68.57, 68.57
     - 98.14, 98.14
     - 8.56, 8.56
     - 5.06, 5.06
     - 3.66, 3.66
   * - ``mud_tile``
     - ``shift``
     - 5376.31, 5376.31
     - 5565.99, 5565.99
     - 5666.30, 5666.30
     - 24.14, 24.14
     - 15.01, 15.01
     - 5.62, 5.62
   * - ``mud_head``
     - ``func``
     - 8.50, 8.50
     - 59.77, 59.77
     - 88.01, 88.01
     - 33.78, 33.78
     - 20.51, 20.51
     - 13.14, 13.14
   * - ``mud_head``
     - ``shift``
     - 5522.72, 5522.72
     - 5647.07, 5647.07
     - 5720.02, 5720.02
     - 40.68, 40.68
     - 25.48, 25.48
     - 15.10, 15.10
   * - ``mud_top``
     - ``func``
     - 10.47, 10.47
     - 151.72, 151.72
     - 209.84, 209.84
     - 26.74, 26.74
     - 17.92, 17.92
     - 8.42, 8.42
   * - ``mud_top``
     - ``shift``
     - 587.90, 587.90
     - 692.60, 692.60
     - 751.36, 751.36
     - 26.74, 26.74
     - 17.92, 17.92
     - 8.42, 8.42

Every port's worst setup and hold slack agrees within 0.5 ps as well, at
every corner (371 ports of the tile, 261 of the head and 750 of the top),
and the ECO revision's files agree as closely. In this run no slack moved
by as much as 0.01 ps. The figures come from ``make views``, with the
per-corner files, on the results of the fourth clean-checkout run
(run record "make signoff from a clean checkout of 00530c1"), the top read
with the functional SDC that declares no setup check from the scan inputs;
they are on the flow's SPEF of each level, not on the sign-off runs'
extraction. The run took 25 minutes beside other runs.

Open items
----------

- Neither revision is released. The figures in this document come from
  the clean-checkout run of 7c60af5 unless a section names another run.
  The fourth clean-checkout run (run record "make signoff from a clean
  checkout of 00530c1") failed the tile's IR drop, flat setup from
  ``scan_in[2]`` and the clock window at SS. A trial build with the fixes
  (run record "Trials after the fourth clean-checkout run") passes them:
  the tile and the ECO tile give SIGNOFF PASS (IR drop 0.448%), the tops
  pass every item but ``levels``, which failed only on its stale pending
  row, and every own check passes on both revisions (flat setup +14.6 ps,
  clock window 23.6 ps at SS). The functional mode no longer times setup
  from ``scan_in``, since no flip-flop loads its scan input there; that
  changes the ``func`` SDC that integration receives. No clean-checkout
  run of one commit with these fixes has been made.
- The ECO revision's top keeps the base top's routed database. Sign-off's
  frozen item cannot run on it, since its start is the final layout
  itself, and its ``eco_cells_changed`` goal then has no figure; the
  project's own comparison of the two databases stands in. The ECO tile
  adds 141 cells and the ECO head 126, none moved, against 213 and 209.
- ``make views`` for the ECO revision needs the ECO tile's and top's
  results, which ``make eco-tile`` and ``make eco-top`` make.
- The clock-tree paths of ``clk`` in the top's Liberty views leave out the
  partitions' own trees. ``write_timing_model`` takes the earliest and the
  latest sink by its latency including the clock-tree path of a partition's
  view, and then writes only the delay from ``clk`` to that sink's pin. It
  also times without the derates. An OpenROAD session at each corner on the
  routed top with its SPEF, the partitions' views of that corner and the
  ``func`` constraints, set up as ``flow/mud_top/views.tcl`` sets it up,
  writes the same figures and reads these latencies:

  .. list-table:: Rising clock latency of the top without derates, in ps
     :header-rows: 1

     * - corner
       - sink
       - to the pin
       - inside the partition
       - latency
       - view
     * - SS, latest
       - ``u_head/clk``
       - 203.72
       - 311.20
       - 514.92
       - 203.7
     * - SS, earliest
       - ``u_tile3/clk``
       - 189.16
       - 237.06
       - 426.22
       - 189.2
     * - TT, earliest
       - ``u_head/clk``
       - 154.35
       - 169.91
       - 324.26
       - 154.4
     * - FF, earliest
       - ``u_head/clk``
       - 130.35
       - 134.82
       - 265.17
       - 130.3

  The top's own latest register at SS, in ``u_link3``'s skid stage, comes
  1.2 ps earlier (513.73 ps, 539.42 ps with the 5% late derate). At TT and
  FF the latest sinks are the top's own registers, and the views' 396.9 and
  331.0 ps are right. The views step now writes the top's clock-tree
  paths of ``clk`` from this full latency (514.9 ps at SS on the top of
  b8cda74). That step has run on an earlier top only, and no signed-off
  top's views carry it yet.
- ``make signoff`` from a clean checkout took 7 h 40 min in its first run
  and 6 h 42 min in its second, with other runs beside it, on 15 cores; in
  the fourth the top was done 3 h 47 min after the start.
  The top's sign-off run takes about 16 GB of memory and a tile's or the
  top's detailed route about 19 GB, so no two of them fit beside a third on
  a 47 GB machine.
