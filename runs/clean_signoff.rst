make signoff from a clean checkout
==================================

``make signoff`` ran in a clean clone of commit 60f8ab8 with an empty
``build/``, on this machine (15 cores, 47 GB). The clone was brought to
commit 19db2a0 before any of the top's stages began; that commit changed
only the top's electrical ECO (``flow/mud_top/electrical_eco.tcl``). The run
was stopped once, in the top's electrical ECO, and started again in the same
folder with the same command after a fast-forward to a26a83c, which changed
only documents, ``runs/`` and ``signoff/pending``. The content stamps
(``build/stamps``) left every finished stage in place, and the electrical ECO
began again from the timing ECO's database. The results below are the
results that the project records: the tile, the head and the top of this
run.

Stages and times
----------------

The times are the logs' dates. The tile ran on eight threads, the head and
the top on four.

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - time
   * - ``mud_tile``
     - synthesis to global route 06:39 to 06:50, detailed route to 09:20
       (2 h 30 min), finish and views to 09:23
     - 2 h 44 min
   * - ``mud_head``
     - synthesis to global route 06:39 to 06:53, detailed route to 07:24,
       finish and views to 07:26, beside the tile
     - 47 min
   * - ``mud_top``
     - synthesis 09:23, placement 09:41, tree 09:45, global route 09:51,
       detailed route 10:43, timing ECO 11:40; stopped at 11:49 in the
       electrical ECO; again from 12:17: electrical ECO to 13:56 (1 h 39
       min), finish and views to 13:59
     - 5 h 12 min without the stop
   * - sign-off runs
     - tile and head beside the top's build (about 5 minutes each); top
       14:00 to 14:36 (its ``drc`` check 35 minutes)
     - 36 min at the top
   * - ``make check-signoff``
     - 14:41 to 15:01
     - 20 min

From an empty ``build/`` to the end of the own checks the run takes about
7 h 40 min on this machine, without the stop.

Back end of the top
-------------------

Detailed route of the top: 9,200, 953, 598, 13, 0 violations. Its timing
ECO (own summary before and after, SS setup and FF hold): setup -20.9 ->
+15.5 ps, hold -47.8 -> -1.4 ps, 247 -> 77 slew misses; the clock ECO
evened the trunk's sinks to 526.6 to 548.9 ps with 35 pads; 804 cells
added; every signal net routed again (9,370, 1,066, 655, 10, 2, 1, 1, 0).
Electrical ECO: 15 repeaters that drove nothing removed, 242 drivers
upsized and 345 buffers added in the first round (none moved over 20 um by
legalization, worst 2.6 um), routed (9,417, 988, 587, 5, 0), then a second
round for 37 slew misses (2 upsized, 105 buffers, 23 hold buffers; routed
1,338, 61, 25, 0). Own summary after it: setup +19.8 ps, hold +10.1 ps,
0 slew misses.

Sign-off runs
-------------

``make signoff`` runs ``signoff run signoff/LEVEL.toml --out
build/signoff/LEVEL`` at each level. Every one ends in **SIGNOFF PASS**:
tile and head 27 checks each, top 30. ``lock`` did not apply in the clone,
whose folder has no lock to compare with; ``signoff lock`` in the project's
own checkout gives LOCK PASS.

The tile's routed netlist and DEF are byte for byte those of the tile
recorded before (tree of 3eb7b19), and its figures are the same. The head
is byte for byte the head that an earlier clean checkout of 23d0104 built,
whose placement differs from that of the head recorded before
(``runs/signoff_mud_head.rst``). The top was built here against that head.

Excerpts of the three runs (``report.json`` of each)::

    mud_tile  slack setup/func/SS   0.011026 ns, ring_in_data[18] to u_ring.ring_out_data[29]$_DFF_P_/D
              slack hold/func/FF    0.001217 ns, u_rx.gram_data[4]$_DFFE_PP_/QN to u_mf.u_macro/wd_in[100]
              clocks port_skew/func/SS/clk 0.018856 ns (at most 0.04545); slew/func/TT 17.85 ps
              ir drop/VDD 0.37857 %, drop/VSS 0.439 %; power 32.7 mW; 19774 cells
    mud_head  slack output_setup/func/SS 0.009012 ns, u_finalize.bc_data[13]$_DFF_P_/QN to bc_data[13]
              slack setup/func/SS   0.022311 ns, u_llr.offset_flip[2]$_DFF_P_/QN to u_llr.level_value[59]$_DFF_P_/D
              slack hold/func/FF    0.010761 ns, u_reciprocal.out_sinr[9]$_DFF_P_/QN to u_table.pending_entry[57]$_DFFE_PP_/D
              clocks port_skew/func/SS/clk 0.021374 ns; slew/func/TT 24.093 ps
              ir drop/VDD 0.26014 %, drop/VSS 0.26814 %; power 9.476 mW; 19410 cells
    mud_top   slack setup/func/SS   0.013815 ns, llr_ready to u_llr/count[1]$_SDFF_PN0_/D
              slack output_setup/func/SS 0.032285 ns, u_llr/read_pointer$_SDFFE_PN0P_/QN to llr_data[25]
              slack hold/func/FF    0.010638 ns, u_seq/g_bank[1].phase[2]$_DFF_P_/QN to u_seq/g_bank[1].gram_done[3]$_SDFF_PN0_/SI
              clocks port_skew/func/SS/clk 0.037256 ns (at most 0.04545), u_link3/g_stage[0].u_stage/out_data[90]
              clocks slew/func/TT 38.786 ps, u_cmd_delay2/out_data[11]
              electrical slew/func/SS 0 pins over; worst u_seq/u_arrival/eco_slew2_buf_16104/A 0.3137 ns
              ir drop/VDD 1.8377 %, drop/VSS 1.6706 %; power 155.9 mW; 23120 cells (at most 27000)
              routing 0 violations, 0 of 33184 nets open; lvs 0 shorts, 0 opens; drc deck 258 rules
              levels mud_tile PASS, mud_head PASS

The top's ``record`` check passed against the figures recorded before
(setup +13.8 ps against +21.8 ps, within 2% of the period). ``signoff run
... --record`` was then made on the head and the top of this run, each into
a folder of its own (``--out build/signoff-record/LEVEL``), so that
``runs/signoff.csv`` holds this run's figures; both end in SIGNOFF PASS
(head 26 checks, top 29) with ``record`` not applicable while it writes,
and the top's figures came out the same as in its first run. The tile's
figures were already this run's.

Own checks
----------

``make check-signoff`` at the end of the run (excerpts)::

    xstate, loop                                                 pass
    slvt design: 0.7% (1138 of 164772 cells, tile counted 4 times) against 28%   pass
    ir_share VDD: worst partition 0.379% + top 1.838% = 2.216% against 3%   pass
    ir_share VSS: worst partition 0.439% + top 1.671% = 2.110% against 3%   pass
    scan_shift mud_top: 23388 flip-flops on 24 of 24 chains      pass
    flat_timing func slow setup: WNS 1.3 ps   pass   (u_rst_sync/u_sync/q -> u_tile3/u_estimates.entry_valid_q[46])
    flat_timing func fast hold: WNS 1.2 ps    pass   (u_tile0/u_rx.gram_data[4] -> u_tile0/u_mf.u_macro/wd_in[100])
    flat_timing slew: 0 pins over the limit at SS and FF         pass
    clock_tree mud_top func slow inter-partition registers: 3967, worst 33.8 ps from the flat mean 521.8 ps, against 30 ps   FAIL
    clock_tree mud_top func typical inter-partition registers: worst 28.3 ps   pass
    clock_tree mud_top func fast inter-partition registers: 3967, worst 31.3 ps from the flat mean 321.3 ps, against 30 ps   FAIL
    clock_tree mud_top func typical clk slew: worst 65.6 ps at clkbuf_trunk_0/A, 6 of 52852 tree pins over 60 ps   FAIL
    outline mud_top: no placed database of the top (...)        FAIL

``check-utilization`` failed because it looked for the top's placement in
the front end's folder, which a clean ``make signoff`` never makes: the top
is placed only in its back end. The check now reads the top's outline,
channels and west strip from its signed-off layout. Run again in the same
clone on commit ff53b38, it passes: die 629.10 x 314.55 um (2.000), every
channel 11.880 um, west strip 25.008 um, tile 46.1% placed and 50.9% final,
head 52.5% placed and 60.2% final. ``make check-signoff`` was then run
whole again in the clone on ff53b38 (beside the top's ``--record`` run):
every check passes but ``check-clock-tree``, with the figures above.

The clock tree misses stand in ``signoff/pending``:

- SS window, 33.8 ps: the head's SRAM clock pin
  (``u_head/u_table.u_sram.u_macro/clk``) at +33.8 ps on the ring inputs,
  and ``u_tile3``'s link receivers at -30.8 ps
  (``u_tile3/u_rx.gram_data[13]``), a span of 64.6 ps, so no shift of the
  top's tree brings both within 30 ps.
- FF window, 31.3 ps: the top's LLR stage (``u_llr/g_entry[0].data[29]``)
  at +31.3 ps on ``u_head``'s LLR outputs.
- TT clock slew: 6 of 52,852 flat tree pins over 60 ps, all trunk and pad
  repeater inputs of the top (65.6 ps at ``clkbuf_trunk_0/A``); every
  register clock pin passes (sign-off's ``clocks``, 38.8 ps).

Every flat session reports 1,801 drivers without parasitics. A session of
OpenSTA on this run's netlists and SS parasitics (func mode,
``report_parasitic_annotation -report_unannotated``) lists them: 1,265
outputs of the clock trees' dummy loads, 518 SRAM read-data pins whose nets
the design leaves unread (512 in the tiles, 6 in the head) and 18 top input
ports that drive nothing (``reg_addr[1:0]``, ``reg_wdata[31:16]``). None
of them drives a load, so no timed path runs through them.

Pictures
--------

``make head-routed-png top-routed-png`` in the clone drew
``runs/mud_head_routed.png`` and ``runs/mud_top_routed.png`` from this
run's final databases; the tile's picture is unchanged. The top's picture
has since been drawn again from later runs; the README's caption names the
run of the one in ``runs/``.
