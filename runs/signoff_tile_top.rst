Whole sign-off runs of the tile and the top
===========================================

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

The picture shows the routed tile of that run (``make tile-routed-png``):
the three SRAMs along the north edge and the logic below and between them.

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
the tree. They stand as the open item ``mud_tile:clocks`` in
``signoff/pending``. Because of it the tile has no passing whole run, and the
top's ``levels`` check fails on it.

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
