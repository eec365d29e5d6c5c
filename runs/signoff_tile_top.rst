Whole sign-off runs of the tile and the top
===========================================

The runs below came before ``make signoff`` was run from a clean checkout.
The results that the project records now are that run's
(``runs/clean_signoff.rst``), whose tile is byte for byte the tile of 3eb7b19 below, and whose top was built anew with the same flow as the top of 19db2a0 below.

First runs, without layout
--------------------------

``signoff run signoff/mud_tile.toml --out build/signoff/mud_tile`` and
``signoff run signoff/mud_top.toml --out build/signoff/mud_top`` were first
run on the tree of commit ba4f4f2, with no routed tile or top in the build.
Both ended in SIGNOFF FAIL, every check that reads the layout stopping on the
missing database or the missing tile views. What passed then at the tile:
lock, design, bench, coverage, mutants, size and gate simulation of the
synthesized netlist; at the top: lock, design, bench, coverage, mutants and
goals.

The routed tile
---------------

The tile was placed again (``make tile-place``) on the grid with its own M5
straps over every SRAM, then taken through ``make tile-final tile-views``
on eight threads, on the tree of commit 82cbd7d (the flow files that the
tile reads are the same at 939ccf9).

.. list-table:: Tile back end
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 46% of the core (7,712 um2 of cells and macros, ORFS design area)
   * - clock tree and repair
     - setup +8.8 ps, hold +9.6 ps (flow constraints, placement wires)
   * - global route
     - 0 overflow; setup +1.8 ps, hold +10.0 ps (global-route wires)
   * - detailed route
     - 10,571, 2,214, 1,749, 56, 3, 3, 0 violations after iterations 0 to 6,
       2 h 7 min on eight threads
   * - final report (extracted)
     - setup +9.6 ps, hold +0.9 ps, no slew, capacitance or fanout miss

.. image:: mud_tile_routed.png

The picture shows the routed tile of the padded run below (``make
tile-routed-png``):
the three SRAMs (two tall ones at the west and east edges, one in the
north middle) and the logic below and between them.

``signoff run signoff/mud_tile.toml --out build/signoff/mud_tile --record``
on that layout (tree of commit 82cbd7d with the pending rows of the first
runs still in place) ends in SIGNOFF FAIL. Every check passes on the layout
but ``clocks``; every other failing item was a pending row with nothing
left under it, since removed. Excerpts::

  PASS  slack        setup/func/SS 0.014034 ns, ring_in_data[18] to u_ring.ring_out_data[29]$_DFF_P_/D
                     hold/func/SS 0.012709 ns; hold at FF 0.003027 ns
  FAIL  clocks       port_skew/func/SS/clk: 0.052045 ns (at most 0.04545), command_final_q$_DFF_P_/CLK
                     at 0.2266, mean 0.2786; 2 of 617 port registers over
        clocks       slew/func/TT 18.592 ps (at most 60); port_skew at TT 34.9 ps, at FF 25.5 ps
  PASS  ir           drop/VDD 0.37857 % (at most 0.5), drop/VSS 0.43886 %
  PASS  routing      0 violations, 0 opens, 0 shorts
  PASS  drc          258 rules, 0 violations
  PASS  lvs          0 shorts, 0 of 26945 nets open, 0 of 373 ports without label
  PASS  power        32.58 mW on the run test=workload, mode func, corner TT
  PASS  gatesim      synthesized and final netlists, every test from three seeds and all ones
  figures: synth_cells=21436 cell_area_um2=4088.4 wire_length_um=1.9374e+05 utilisation 50.9%

The two early port registers are ``command_final_q`` (52.0 ps before the
mean) and ``u_rx.gram_data[11]`` (46.4 ps). Both hang on short branches of
the tree. They stood as the open item ``mud_tile:clocks`` until the tile was built
again with padded port registers (section "The tile with padded port
registers" below).

ECO trials on the routed tile and top
-------------------------------------

A delay buffer ahead of each early register's clock pin would mend the
tile's miss. It was tried as an ECO on the routed database, and failed
before any result:

- In a new session, the detailed router routes every net that has a guide.
  With the old wires kept beside the new routes, a timing ECO on the routed
  top reached 636,516 violations halfway through its first iteration.
- With the guides taken off every net but the ones to route again, track
  assignment shrank to the changed nets (2,852 vertical wires), but the
  router stopped once on a neighbour's pin without access point
  (DRT-1231), and on the next attempt reached 383,283 violations a third of
  the way through its first iteration.

Neither trial was kept. A mended tile therefore needs its clock tree built
again (for instance with the two registers' clock pins padded before the
route), which a full detailed route of about two hours follows. The top's
timing ECO routes the whole top again from its guides for the same reason.

The routed top
--------------

The top was placed, given its clock tree and routed (``make top-grt``, then
``make top-route``) on the tree of commit 0b14756, against the head's
routed views and the interim tile abstract that was written from the first
tile pass's global-route database (same pins and size as the final tile
LEF; its M1 to M6 and implant obstructions end 0.049 um short on the east
edge). Global route: no overflow, setup +1.0 ps, hold +10.0 ps. Detailed
route: 0 violations after its iterations, 55 minutes on four threads.

Extracted, the routed top missed setup by 23.9 ps and hold by 39.6 ps at SS,
had 263 slew misses at SS, and its register arrivals spread from -55.8 to
+34.9 ps around the partitions' mean (``make top-report
TOP_REPORT_STAGE=6_final``): the trunk's extracted wires came out between
0.5 and 1.3 times their estimate. The final tile views, once written,
also gave the tile 57.8 ps less insertion delay at SS (298.6 ps) than the
interim abstract (356.3 ps).

The timing ECO (``flow/common/timing_eco.tcl`` with
``flow/mud_top/clock_eco.tcl``) then ran on the routed database with the
final tile views: 51 delay buffers evened the trunk's sinks to 587.7 to
611.2 ps at SS, repair added 284 cells, and the whole top was routed again
from its guides (0 violations). Its finish, GDS and views used the final
tile views and GDS.

``signoff run signoff/mud_top.toml --out build/signoff/mud_top --record``
on that layout (tree of commit bc38520) ends in SIGNOFF FAIL. Excerpts::

  PASS  clocks       port_skew/func/SS/clk 0.016191 ns (at most 0.04545), 0 of 1234 port registers over
                     slew/func/TT 50.337 ps (at most 60); port_skew at FF 22.4 ps
  PASS  ir           drop/VDD 1.8313 % (at most 2.5), drop/VSS 1.6641 %, at the 600 and 576 bump feed points
  PASS  power        155.3 mW on the run test=workload, mode func, corner TT
  PASS  gatesim, rtl, size (23,378 cells against 27,000), placement, grid, corners, parasitics, sdc,
        constrained, exceptions, antenna, goals
  OPEN  slack        setup/func/SS -0.096678 ns, scan_in[16] to u_head/scan_in[0]; 136 of 11910 endpoints miss
                     hold/func/SS +0.018333 ns; hold at FF +0.003428 ns; setup at TT +109 ps, at FF +208 ps
  OPEN  electrical   slew/func/SS 106 pins over; worst input639/A 0.5305 ns (at most 0.32)
  OPEN  routing      Min_Area/M2 22455, Min_Area/M3 1603, Corner_Spacing/M3 1901 and 2,031 more
  OPEN  drc          V1.M2.EN.2 24054, M3.S.6 1637, M2.S.6 200, V1.S.3 16, M2.S.2 1; 1 M2 wire missing from the GDS
  OPEN  lvs          1 M2 wire of the database missing from the GDS at (9.114, 216.117) um
  OPEN  macros       12 differences from the LEF that the layout was made with (mud_tile obstructions)
  OPEN  crossings    qualified/reg_we: u_regs.access_wdata takes reg_wdata with no enable from a listed synchroniser
  OPEN  levels       mud_tile: build/signoff/mud_tile/report.json says FAIL

Two faults of the ECO script caused most of these misses, and both are
mended in ``flow/common/timing_eco.tcl`` without a new run of the top:

- It wrote the database after its last extraction, which drops the router's
  patches; the minimum-area and corner-spacing markers of ``routing`` and
  ``drc`` come from the missing patches.
- It did not set the flow's dont-use list, so repair buffered the long
  ``scan_in`` port nets with HB1xp67 hold cells, 207 ps a stage. The same
  nets carry the worst slew misses. A second run of the ECO with the list
  set, in a copy of the top's folder and still writing after its
  extraction, reported setup -63.4 ps, hold +6.9 ps and 82 slew misses at
  SS in its own summary (the flow's extraction, not sign-off); it was not
  taken further.

The other setup misses are 131 paths from ``u_tile1`` and ``u_tile2``
``lnk_ready`` into the link front ends' last stage (-52.5 ps worst) and one
sequencer path (-78.3 ps). ``structure`` (unread reg_addr and reg_wdata bits
that the interface ignores, now under ``[[allow]]``), ``equiv`` (the
configuration read the placement folder's older synthesis; it now reads the
back end's) and two unlisted crossings (the core reset and the head's
constant LLR bits, now listed) failed in this run and pass in
``signoff run signoff/mud_top.toml --only structure,crossings,equiv`` on the
same layout, but for ``qualified/reg_we``.

.. image:: mud_top_routed.png

The picture shows the routed top of ``make signoff`` from a clean checkout
(tree of 19db2a0, ``runs/clean_signoff.rst``), built with the same flow as
the top of 19db2a0 below: the four tiles, the head east of them, the link
front ends in the west strip and the LLR stage at the east edge.

The tile with padded port registers
-----------------------------------

``flow/backend/port_clock_pad.tcl`` runs in the tile's clock-tree stage
after the insertion delay is set: every register on a functional port path
(the scan ports left out) that arrives more than 20 ps before the mean at
SS with placement wires gets a BUFx4 at its clock pin, one round at a time.
With placement wires the two early registers read -43.9 and -29.6 ps and
-57.2 and -51.5 ps on the extracted layout, so extraction scaled the
offsets by about 1.3. The tile was taken again from its placement through
``make tile-views`` on eight threads on the tree of commit 3eb7b19, in a
folder of its own, and then took the place of the earlier tile's folder.

.. list-table:: Padded tile back end
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 44 pads in three rounds; port registers within 17.7 ps of the mean
       314.4 ps (placement wires, before repair)
   * - global route
     - 0 overflow; setup +0.3 ps, hold +10.0 ps (global-route wires)
   * - detailed route
     - 10,522, 2,285, 1,725, 83, 10, 9, 9, 0 violations after iterations 0
       to 7, 2 h 16 min on eight threads
   * - views
     - LEF the same as the earlier tile's, line for line but its comments

``signoff run signoff/mud_tile.toml --out build/signoff/mud_tile --record``
on that layout (tree of commit 3eb7b19, the pending row ``mud_tile:clocks``
then removed and the run made again) ends in **SIGNOFF PASS**, 27 checks
passed. Excerpts::

  PASS  slack        setup/func/SS 0.011026 ns, ring_in_data[18] to u_ring.ring_out_data[29]$_DFF_P_/D
                     hold/func/FF 0.001217 ns, u_rx.gram_data[4]$_DFFE_PP_/QN to u_mf.u_macro/wd_in[100]
  PASS  clocks       port_skew/func/SS/clk 0.018856 ns (at most 0.04545), u_rx.gram_data[13]$_DFFE_PP_/CLK; 0 of 617 over
                     slew/func/TT 17.85 ps (at most 60); port_skew at TT 12.1 ps, at FF 9.7 ps
  PASS  ir           drop/VDD 0.37857 % (at most 0.5), drop/VSS 0.439 %
  PASS  routing, drc, lvs, power (32.70 mW), gatesim, rtl, bench, coverage, mutants, constrained, sdc

The picture ``mud_tile_routed.png`` above is of this run.

The top against the final tile views
------------------------------------

The register port's change after the freeze (README, "RTL freeze") and the
fixed ECO script called for a new top. ``make top-views`` ran from
synthesis on the tree of commits 3eb7b19 and 4ed0ec0 (the clock ECO hook's
split of long clock pins and the ECO's 10 ps setup margin were committed
before the ECO stage started), on four threads, against the head's views
and the earlier tile's final views; the padded tile's views, whose LEF is
the same, then replaced them, and the top's finish, GDS and views were made
again with the padded tile's GDS and Liberty.

.. list-table:: Top back end
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - trunk sinks 561.0 to 585.1 ps at SS after 140 pads; setup -18.2 ps
       after repair (llr_ready into u_llr through hold buffers)
   * - global route
     - setup 0.0 ps, hold +10.1 ps; with global-route wires the partition
       path registers lie -13.2 to +28.9 ps from the partitions' mean, and
       one clock pin (u_cmd_delay1/out_data[0]) read 115.3 ps of slew at SS
   * - detailed route
     - 9,027, 1,138, 568, 2, 0 violations, 45 min
   * - timing ECO, before
     - setup -27.7 ps, hold -39.5 ps, 242 slew misses (extracted, flow
       constraints, SS and FF)
   * - timing ECO
     - 34 trunk pads (sinks 557.4 to 579.3 ps), 1 clock pin split, 1,035
       cells added; the new route 9,386, 1,167, 673, 2, 0 violations, 44 min
   * - timing ECO, after
     - setup +13.9 ps, hold +3.0 ps, 63 slew misses at SS

A second ECO pass with a 20% slew margin, on a copy of the routed top,
left 6 slew misses but missed hold by 8.5 ps and setup by 0.1 ps in its own
summary; it was not taken, and the committed flow runs one pass.

``signoff run signoff/mud_top.toml --out build/signoff/mud_top --record``
on that layout (tree of commit 62fadb8) ends in SIGNOFF FAIL. Every check
that failed but two had only a pending row left with nothing under it
(crossings, macros, routing, DRC, LVS and slack), since removed. Excerpts::

  PASS  slack        setup/func/SS 0.026307 ns, u_tile0/lnk_ready to u_link0/g_stage[2].u_stage/out_data[63]$_DFFE_PP_/D
                     hold/func/FF 0.004041 ns; setup at TT +138.7 ps, at FF +206.9 ps
  PASS  clocks       port_skew/func/SS/clk 0.027648 ns (at most 0.04545), 0 of 1234 port registers over
                     slew/func/TT 50.812 ps (at most 60); port_skew at TT 20.2 ps, at FF 19.6 ps
  PASS  ir           drop/VDD 1.8379 % (at most 2.5), drop/VSS 1.6701 %, at the bump feed points
  PASS  crossings    0 unlisted; qualified/u_regs.request_we 59 crossings
  PASS  routing, drc, lvs, macros, power (155.74 mW), size (23,120 cells against 27,000), gatesim, rtl,
        equiv, structure, bench, coverage, mutants, placement, grid, corners, parasitics, sdc,
        constrained, exceptions, rebuilt, goals
  OPEN  electrical   slew/func/SS 70 pins over; worst u_link2/g_stage[2].u_stage/_1018_/Y 0.4428 ns (at most 0.32)
  OPEN  levels       mud_head: its report says PASS, but changed since: rtl/top/mud_reg_port.sv

The slew misses sit on the link front ends' last skid stage, whose nets run
from the west strip to the tiles' link inputs. The head's run read the
top's RTL (its bench runs through the top), so the register port's change
made it stale; the head's whole run was made again (README).

An electrical ECO stage after the timing ECO then mended the slew misses,
and the top's whole run on the tree of commit ec9b2e4 gives **SIGNOFF
PASS** (``runs/top_electrical_eco.rst``). Its second version, on the
tree of commit 19db2a0, passes too; the picture ``mud_top_routed.png`` was
of that layout until the clean-checkout run replaced it.

Own checks after the second electrical ECO
------------------------------------------

The top's electrical ECO was made again with buffer points searched off the
partitions and a lower target behind the partitions' outputs
(``runs/top_electrical_eco.rst``, section Second version), and the top's
whole run on the tree of commit 19db2a0 gives **SIGNOFF PASS**. ``make
check-signoff`` then ran on the sign-off folders of the tile of 3eb7b19, the
head of 62fadb8 and that top (21 minutes, next to other runs). Excerpts:

.. code-block:: text

   slvt design: 0.6% (1057 of 164987 cells, tile counted 4 times) against 28%   pass
   ir_share VDD: worst partition 0.379% + top 1.838% = 2.216% against 3%   pass
   ir_share VSS: worst partition 0.439% + top 1.671% = 2.110% against 3%   pass
   scan_shift mud_top: 23388 flip-flops on 24 of 24 chains, 23388 scan flip-flops in the netlist   pass
   clock_tree mud_top func slow inter-partition registers: 3967, worst 34.3 ps from the flat mean 519.7 ps, against 30 ps   FAIL
   clock_tree mud_top func typical inter-partition registers: 3967, worst 26.7 ps from the flat mean 392.3 ps, against 30 ps   pass
   clock_tree mud_top func fast inter-partition registers: 3967, worst 24.8 ps from the flat mean 320.0 ps, against 30 ps   pass
   clock_tree mud_top func typical clk slew: worst 67.4 ps at clkbuf_trunk_18/A, 4 of 52834 tree pins over 60 ps   FAIL
   flat_timing func slow slew: 0 pins over the limit   pass
   flat_timing func slow setup: WNS 12.0 ps, TNS 0.0 ps   pass
   flat_timing func slow hold: WNS 10.0 ps, TNS 0.0 ps   pass
   flat_timing func fast slew: 0 pins over the limit   pass
   flat_timing func fast hold: WNS 1.2 ps, TNS 0.0 ps   pass
   flat_timing shift slow setup: WNS 586.8 ps, TNS 0.0 ps   pass
   flat_timing shift fast hold: WNS 1.2 ps, TNS 0.0 ps   pass
   loop single RE: longest spacing 12 cycles against 16 (seen 12 x15)   pass

Every flat session reports 1,805 drivers without parasitics. A session
with ``report_parasitic_annotation -report_unannotated`` (func, SS) lists
them: 1,269 outputs of the clock trees' dummy loads, 512 SRAM read-data
pins in the tiles and 6 in the head whose nets the design leaves unread,
and 18 top input ports (``reg_addr[1:0]``, ``reg_wdata[31:16]``) that drive
nothing. None of them drives a load, so no timed path runs through them.

The slew misses of the run below are gone. The 30 ps window still misses at
SS, by 4.3 ps, at one of the 3,967 registers: the head's SRAM clock pin on
the ring inputs (+34.3 ps). The arrivals that the check wrote
(``build/checks/clock_tree/mud_top_func_slow.log``) put every other one
from -29.4 ps (``u_tile3``'s link receivers) to +21.7 ps, a span of
63.7 ps with the SRAM pin, so no shift of the top's tree brings all of them
within 30 ps: the SRAM pin hangs late on the head's own tree. A path
report of the head built by the clean-checkout run (OpenSTA, SS, the
sign-off SPEF) shows why: the SRAM's own clock buffer ``clkbuf_sram_0``, a
BUFx8 like the leaf buffers and hung on the net above them, drives 25.4 fF
(the SRAM's clock pin and its wire) with 45.3 ps of delay and 50 ps of
slew, so the SRAM pin arrives at 333.6 ps against 317 to 320 ps at the
head's latest flip-flops. With that head in place of the recorded one, the
same check on the top's tree reads the SRAM pin at +39.1 ps and every other
register under +23 ps. A trial of that head from its tree, in a folder of
its own, with a BUFx16f in place of the BUFx8 as the SRAM's clock buffer
and the flow otherwise unchanged (four threads, to the final report), gave
32.7 ps of delay there and an SRAM pin arrival of 321.2 ps at SS, under
the head's latest flip-flop (324.2 ps); the head's setup slack stayed
non-negative and its hold at SS was +34 ps (read with the same OpenSTA
session; the fast corner and the whole sign-off run were not run on it).
In the top's window that would move the SRAM pin from about +39 to about
+27 ps. The change is not in the flow: any change to the head restarts the
top from its synthesis, which the clean-checkout run had passed. The trunk's
slew at TT misses at four trunk and pad repeaters' inputs
(``signoff/pending``).

Own checks on the results after the first electrical ECO
--------------------------------------------------------

``make check-signoff`` ran again on the sign-off folders of the final runs
(tile of 3eb7b19, head of 62fadb8, top after its electrical ECO on
ec9b2e4), with the slew item of ``flat_timing`` new. Excerpts:

.. code-block:: text

   slvt design: 0.6% (1057 of 164831 cells, tile counted 4 times) against 28%   pass
   ir_share VDD: worst partition 0.379% + top 1.838% = 2.216% against 3%   pass
   ir_share VSS: worst partition 0.439% + top 1.670% = 2.109% against 3%   pass
   scan_shift mud_top: 23388 flip-flops on 24 of 24 chains, 23388 scan flip-flops in the netlist   pass
   clock_tree mud_top func slow inter-partition registers: 3967, worst 35.8 ps from the flat mean 519.1 ps, against 30 ps   FAIL
   clock_tree mud_top func typical inter-partition registers: 3967, worst 28.1 ps from the flat mean 391.7 ps, against 30 ps   pass
   clock_tree mud_top func fast inter-partition registers: 3967, worst 24.1 ps from the flat mean 319.5 ps, against 30 ps   pass
   clock_tree mud_top func typical clk slew: worst 68.8 ps at clkbuf_trunk_18/A, 3 of 52834 tree pins over 60 ps   FAIL
   flat_timing func slow slew: 19 pins over the limit   FAIL
          684.5 ps  u_tile0/hold4607/A (at most 320)
          373.6 ps  u_seq/_4112_/B (at most 320)
   flat_timing func slow setup: WNS 12.0 ps, TNS 0.0 ps   pass
   flat_timing func slow hold: WNS 10.0 ps, TNS 0.0 ps   pass
   flat_timing func fast slew: 5 pins over the limit   FAIL
   flat_timing func fast hold: WNS 1.2 ps, TNS 0.0 ps   pass
   flat_timing shift slow setup: WNS 588.2 ps, TNS 0.0 ps   pass
   flat_timing shift fast hold: WNS 1.2 ps, TNS 0.0 ps   pass
   loop single RE: longest spacing 12 cycles against 16 (seen 12 x15)   pass

The worst register in the window is the head's SRAM clock pin on the ring
inputs (u_head/u_table.u_sram.u_macro/clk, +35.8 ps); the tiles' link
receivers lie at -30.5 ps. The electrical ECO removed the dead repeaters on
the clk port's net, and the flat mean at SS fell from 572.7 to 519.1 ps. The
three tree pins over 60 ps at TT are trunk repeaters' inputs at the end of
long trunk wires. The slew misses are listed in ``signoff/pending``; every
flat session reported 1,805 drivers without parasitics, not listed this
time.

The earlier run on the results before the electrical ECO (top of 62fadb8)
read: window 32.0 ps at SS, 14 tree pins over 60 ps at TT on the dead
repeaters (worst 164.2 ps at wire1599/A), flat setup -4.3 ps at SS on
scan_in[10] into u_tile2/command_slot_q[0] SI; the slew item did not exist.

The figures below are from the earlier runs, before the padded tile and the
new top.

``make check-utilization check-slvt-final check-ir-share check-scan-shift
check-clock-tree check-flat-timing check-xstate check-loop`` ran on the
sign-off folders of the three runs above (the head's of ba4f4f2):

.. code-block:: text

   outline mud_tile utilization final: 50.9% (+4.8 points since placement)   pass
   outline mud_head utilization final: 60.1% (+7.6 points since placement)   pass
   slvt design: 0.6% (1000 of 163493 cells, tile counted 4 times) against 28%   pass
   ir_share VDD: worst partition 0.379% + top 1.831% = 2.210% against 3%   pass
   ir_share VSS: worst partition 0.439% + top 1.664% = 2.103% against 3%   pass
   scan_shift mud_top: 23361 flip-flops on 24 of 24 chains, 23361 scan flip-flops in the netlist   pass
   clock_tree mud_top func slow inter-partition registers: 3967, worst 58.3 ps from the flat mean 602.2 ps, against 30 ps   FAIL
   clock_tree mud_top func typical clk slew: worst 111.4 ps at wire1587/A, 8 of 52618 tree pins over 60 ps   FAIL
   flat_timing func slow setup: WNS -146.6 ps, TNS -765.4 ps   FAIL
   flat_timing func slow hold: WNS 12.7 ps, TNS 0.0 ps   pass
   flat_timing func fast hold: WNS 3.0 ps, TNS 0.0 ps   pass
   loop single RE: longest spacing 12 cycles against 16   pass

Every flat session reported 1,802 drivers without parasitics.
``report_parasitic_annotation -report_unannotated`` in the same session
listed them: 1,261 CTS dummy loads, 518 unused SRAM read bits, 18 ignored
register-port inputs and 5 buffers whose outputs have no load, so none
drives a wire. The final results' sessions report 1,811, not listed.
