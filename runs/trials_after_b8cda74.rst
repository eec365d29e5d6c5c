Trials after the second clean-checkout run
==========================================

The second clean-checkout ``make signoff`` (run record "make signoff from a
clean checkout of b8cda74") left the tile failing IR drop and slew, the top
failing setup and slew after its electrical ECO, and the hierarchy's clock
window at 30.1 ps at SS. The flow fixes that it called for were committed
without a run. The trials below ran them stage by stage on copies of that
run's results, side by side with the ECO revision's runs.

Tile from synthesis with the fixes of 9820f65
---------------------------------------------

The tile was built again from synthesis with repairs 20% below the slew
limit, SRAM clock buffers up to BUFx12 and hold repair to 20 ps, beside a
top session and the ECO revision's sign-off runs (eleven threads, the
machine at a load of 22 to 30).

At the tree stage the SRAM clock buffers came out as BUFx12 for
``u_mf.u_macro`` and BUFx4 for both Gram banks, where the run of b8cda74
had put the BUFx16f on ``g_bank[1]``. Hold repair to 20 ps inserted 4,028
hold buffers against 1,603 at 10 ps, 2,662 of them right at a scan input,
and took the tile from 50% to 52% utilization at global route (setup
+1.0 ps, hold +19.3 ps there). The detailed route kept more violations in
every iteration than the run of b8cda74:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - b8cda74, hold to 10 ps
     - 10,543
     - 2,204
     - 1,807
     - 35
     - 1
     - 1
   * - 9820f65, hold to 20 ps
     - 10,630
     - 2,651
     - 2,124
     - 207
     - 17
     - 17

The kernel ended the route for lack of memory in its seventh iteration,
3 h 36 min in (peak 19.3 GB), when a top session and the ECO top's
sign-off run (15.8 GB) were started beside it. The tile therefore has no
sign-off run, and the IR drop with a BUFx12 at ``u_mf.u_macro`` and the
enable slews with the 20% slew margin are not measured. Hold repair is
back at the shared 10 ps (47b73c7), since the tile of b8cda74 passed hold
with it (+0.8 ps at FF alone and flat).

.. code-block:: text

   [INFO RSZ-0032] Inserted 4028 hold buffers.
   clkbuf_sram_0 is BUFx12_ASAP7_75t_L on clknet_4_15__leaf_clk_regs
   Command terminated by signal 9
   Elapsed time: 3:36:01[h:]min:sec. CPU time: user 75373.52 sys 475.89 (585%). Peak memory: 19319320KB.

Head tree stage with the scan chains' ends as port registers
-------------------------------------------------------------

The hierarchy's window at SS was set by the head's first scan register of a
chain, ``u_llr.offset_weighted[22]``, at -30.1 ps from the flat mean. The
partitions' port-register padding left every scan port out, because
``scan_en`` is free in the flow's constraints and puts every register on a
port path. Only ``scan_en`` is left out now. The head's tree stage, run on
the placement of b8cda74, then finds 545 port registers against 539 and
pads that register:

.. code-block:: text

   port clock padding round 0: mean 323.5 ps, 1 of 545 port registers more than 12 ps early
     u_llr.offset_weighted[22]$_DFF_P_/CLK at -26.8 ps: pad clkbuf_portpad_0
   [INFO FLW-0873] port clock padding: 1 pads, port registers within 24.6 ps of the mean 323.6 ps

The head was not routed with the change, and the tile's tree stage with it
was not run.

Core reset margin in the flat check
-----------------------------------

``check-flat-timing`` now reads the core reset's paths from the
synchronizer and its registered copies and asks for 10 ps of setup at SS
and of hold at FF. On the results of b8cda74 they read +82.9 ps
(``u_rst_seq`` into ``u_seq``'s arrival records) and +16.5 ps
(``u_rst_regs``), and the check fails at -226.1 ps with a 600 ps clock.

The top's electrical ECO
------------------------

The electrical ECO with buffer chains through the channels and a setup
repair in its second round was started on the top of b8cda74 from its
timing ECO's database, with that run's partition views. Its first start
was ended by the kernel for lack of memory after its first route (41 min).
The second took 67 min with fill, final report and views. The chains
mended slew: sign-off's electrical item passes, and the worst pin across
the partition pins is 319.6 ps against 500.2 ps before. Setup did not
recover. The first round's buffers took it to -74.5 ps, and the second
round's repair (+10.3 ps on its estimate) ended at -30.6 ps once routed,
on the same path as before:

.. code-block:: text

   [INFO FLW-0891] electrical ECO after its first route: setup WNS -74.5 ps, TNS -152.9 ps, hold WNS 6.2 ps, TNS 0.0 ps, slew violations 16, capacitance violations 0
   [INFO FLW-0891] electrical ECO after its second round: setup WNS -30.6 ps, TNS -61.1 ps, hold WNS 9.8 ps, TNS 0.0 ps, slew violations 0, capacitance violations 0
   fail setup/func/SS: -0.030604 ns (at least 0), u_seq/do_pass$_SDFF_PN0_/QN to u_seq/head_cmd_slot[1]$_SDFFE_PN0P_/D; 2 of 11982 endpoints miss, by 0.06107 ns in all
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 310 s

On that path ``u_seq/_2495_``, an AND2x2 in RVT, drives 29.5 fF with
246.6 ps of slew, and the two chain buffers behind it (BUFx8) take
173.7 ps and 37.6 ps. The ECO upsizes only buffer and inverter drivers. A
stage after the electrical ECO now swaps cells on the worst setup path to a
faster threshold voltage, which changes no wire, in a session of its own
on the written database and the ECO's last extraction
(``flow/mud_top/vt_setup.tcl``). On this top it swapped that gate to LVT:

.. code-block:: text

   [INFO FLW-0862] threshold-voltage repair before: setup WNS -30.6 ps, hold WNS 9.8 ps
   [INFO FLW-0863] threshold-voltage repair: u_seq/_2495_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L, setup WNS 5.0 ps, hold WNS 9.8 ps
   [INFO FLW-0865] threshold-voltage repair: 1 cells swapped, setup WNS 5.0 ps, hold WNS 9.8 ps, every wire unchanged

After fill and the final report, sign-off's slack and electrical items
pass on that top (the other items were not run on it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 134 s
   PASS  slack        30 of 30 items passed, 134 s
   figures: period_ns=0.909 setup_slack_ns=0.004961 hold_slack_ns=0.009687

The flat check's slew at ``u_tile1/input116/A`` (388 ps on the run of
b8cda74, behind the tile's ``cmd_valid`` pin) comes from a net into a
partition, for which the electrical ECO has no lower target, and it was
not read on this top.

One session for the top's route and ECOs
----------------------------------------

The top routes every signal net three times: the flow's detailed route,
the timing ECO and the electrical ECO each run in a new session, where
this OpenROAD's detailed router routes every net that has a guide. Two
measurements on the head of b8cda74 showed no way around that in a new
session: ``pin_access`` first leaves the next ``detailed_route`` a full
route (track assignment and every net), and clearing the guides of the
unchanged nets stops it with ``DRT-0206`` (checkConnectivity error). A
version of the stage that keeps the route, the timing ECO and the
electrical ECO in one session, extracting in a separate process so that
the router's patches stay in the database (in-session extraction dropped
all 52,280 of them), was written and tried on the top. Its full route
matched the run of b8cda74 (setup -12.4 ps, hold -26.4 ps, 326 slew
violations), and its first round added 969 cells and changed 2,676 nets.
Of four starts, three were stopped for memory and one ended with a
segmentation fault at the end of the incremental global route, before the
incremental detailed route. On the small ``gcd`` design the same script
ran to its end (full route 44 to 48 s, incremental route 24 s). The
incremental route's first iterations still visit the whole die, and in the
run of b8cda74 the electrical ECO's second, in-session round took
34.7 min against 36.0 min for its first. The stage is not in the flow.
