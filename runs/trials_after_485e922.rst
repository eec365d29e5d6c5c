Trials beside the clean-checkout run of 485e922
===============================================

These runs went on beside the third clean-checkout ``make signoff``
(``runs/clean_signoff_485e922.rst``), each in a folder of its own on this
15-core, 47 GB machine, at four threads and with the kernel told to stop
them first if memory ran out. The machine was oversubscribed while they
ran (up to 23 threads on 15 cores), so their elapsed times are longer than
alone; the CPU times compare.

Tile placed at a density of 0.40
--------------------------------

The congestion map of the routed tile (``final_congestion`` of the run of
b8cda74) shows one dark area, the estimate file in the tile's south-west
quarter, while the west strip, the space between the two upper SRAMs and
the east side stay light. Counted in 5 um bins after global route, 258 bins
of the tile lie over 80% cell area, the worst at 101%, made of scan
flip-flops (about 35%), clock-tree buffers and gate copies (about 30%) and
the read-select logic. The placer's target density was 0.50 for the whole
tile. The trial placed the tile from the same floorplan at 0.40, and ran the
tree, global route, detailed route, fill, views and a whole sign-off run
(``PLACE_DENSITY=0.40`` on the command line; nothing committed).

After global route, 172 bins lay over 80% (258 at 0.50), wire length was
4.6% longer (255,450 um against 244,245 um), and setup at global route was
+4.6 ps against +5.9 ps.

.. list-table:: Detailed route of the tile, violations and CPU time by iteration
   :header-rows: 1

   * - iteration
     - 0.50 (clean run, 11 threads)
     - 0.40 (trial, 4 threads)
   * - 0
     - 10,418, 2 h 19 min CPU
     - 8,044, 1 h 43 min CPU
   * - 1
     - 2,163, 4 h 02 min
     - 1,344, 2 h 56 min
   * - 2
     - 1,654, 3 h 30 min
     - 1,042, 2 h 23 min
   * - 3
     - 86, 2 h 15 min
     - 17, 1 h 31 min
   * - 4 to the end
     - 22, 5, 4, 4, 0: 3 h 29 min
     - 3, 3, 0: 1 h 16 min
   * - whole route
     - 15 h 35 min CPU, 2 h 16 min elapsed
     - 9 h 49 min CPU (-37%), 2 h 31 min elapsed on four shared threads

The route took 37% less CPU time. The trial's sign-off run fails IR drop:
VDD 0.586% at ``hold5430`` (108.3, 129.9 um), against 0.392% for the clean
run's tile at 0.50. The lower density moved cells into the north edge
beside the upper right SRAM, the tile's weakest point of the grid (the
clean run's VSS drop is worst there too, 0.354% at ``clkbuf_sram_1``).
Setup was +19.9 ps and hold +3.8 ps; every other item passed except
record, whose power and wire length are the 0.50 run's. The density stays
at 0.50: a lower one would need the north edge kept free of cells, or a
stronger grid there, and a whole rebuild to show it.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 356 s
           fail drop/VDD: 0.58643 % (at most 0.5), 4.1 mV at hold5430 (108.297, 129.87)

Where the top's tree stage spends its time
------------------------------------------

The top's tree stage took 19.2 min in the run of b8cda74, of which
``post_cts.tcl`` took 17.7 min. A run of the same stage on the top of
b8cda74 with every call of the commands below timed (inclusive times,
four threads):

.. code-block:: text

   PROF mark end                               893.4 s
   PROF estimate_parasitics             217 calls     452.3 s
   PROF get_property                 159614 calls     383.9 s
   PROF mud_fine_pads                     1 calls     768.1 s
   PROF mud_size_to_target               27 calls     718.7 s
   PROF mud_sink_arrival                685 calls     387.1 s
   PROF repair_timing_helper              1 calls      22.5 s
   PROF insert_buffer                   162 calls       3.1 s

The fine sizing of the trunk's sinks takes 86% of the stage: each of its 27
sinks tries up to seven buffer sizes, and each try estimates every net of
the top again (2.1 s) before the arrivals are read, since a master swap
drops the estimated wires of the cell's nets. This OpenROAD has no estimate
for a few nets. The stage is unchanged: a shorter list of sizes would move
the trunk's sinks, and the clock window at SS has no margin (30.1 ps on the
run of b8cda74).

The top's route and ECOs
------------------------

The top routed every signal net four times in the clean-checkout run of
b8cda74: the flow's detailed route (25.4 min), the timing ECO (27.3 min)
and the electrical ECO's two rounds (77.0 min). The timing ECO's edits
(the clock trunk evened out on extracted wires, then repair of slew,
setup and hold) now run in the electrical ECO's first round, ahead of its
slew mending, so that the two share one route. A dry run of the new first
round on the top of b8cda74, stopped before its route, took 6.5 min on four
threads:

.. code-block:: text

   [INFO FLW-0885] clock ECO: sinks from 626.4 to 650.8 ps after 17 pads, target 638.0 ps
   [INFO FLW-0893] electrical ECO: 587 nets over 256 ps of slew (180 ps behind a partition's output, 200 ps into a partition's input)
   [INFO FLW-0891] electrical ECO after the timing repair, wires of the changed nets estimated: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps, slew violations 68, capacitance violations 0
   [INFO FLW-0898] electrical ECO: 13 cells removed, 375 upsized, 509 buffers added, 2477 nets changed, 0 nets left

The same round also mends nets into a partition's input at 200 ps. On the
run of b8cda74 the flat check read 388 ps at ``u_tile1/input116/A``: the
net ``delay1_valid[1]`` (41 fF of wire from ``u_cmd_delay1`` to
``u_tile1``'s ``cmd_valid`` pin, the tile's input buffer 8 um inside the
pin) had been taken to 270.7 ps by upsizing its driver to INVx4 in the
second round, and the round's own route then gave the net 4,943 ohm against
3,172 ohm before (the extracted parasitics of both rounds compared), so that
the top's session and the flat check both read 387 ps at the pin after it.
The whole new stage ran first in the clean-checkout run of 485e922 (its
record).

Own flat checks
---------------

``flat_timing.py`` and ``clock_tree.py`` now run their sta sessions four at
a time (about 2.3 GB each on the flat top). On the sign-off results of
b8cda74 the flat check took 1 min 43 s and the clock-tree check 3 min 17 s,
against about 8 and 10 min one after another, with the same figures (core
reset +82.9 ps and +16.5 ps, window 30.1, 25.0 and 25.1 ps, tree slew
58.7 ps at TT).

Sign-off's frozen item on the ECO top
-------------------------------------

Run again with signoff 1.6d on the ECO results of the base of b8cda74, the
ECO top's frozen item stops as before with 'frozen.start is the final
layout itself': the ECO top's database is its start byte for byte. The
row stays in ``signoff/pending`` with the reason starting 'tool:'.

The merged ECO stage without the partition-input target
-------------------------------------------------------

On the first detailed route of the top of the clean-checkout run (kept as
``5_2_detail_route.odb``), the merged stage ran again with the target for
nets into a partition's input raised out of reach, on eight threads:

.. list-table::
   :header-rows: 1

   * - first round
     - with the 200 ps input target (the clean-checkout run)
     - without it (trial)
   * - nets over target, upsized, buffers added, nets changed
     - 659, 422, 545, 3,423
     - 572, 336, 539, 3,250
   * - after the round's route: setup WNS, TNS
     - -955.8 ps, -27,004.5 ps
     - -574.5 ps, -3,413.8 ps
   * - nets over 320 ps, worst slew
     - 66, 3,231.3 ps
     - 24, 2,248.7 ps

The input target makes the first route much worse, but the merged round
alone still routes some chain nets far round (the two stages of b8cda74
left -41.9 ps after the same point). The cause is not read further.

Its second round left setup at -35.7 ps (TNS -71.8 ps) with no slew
violation (worst 288.5 ps at any pin, partitions' pins counted), and the
threshold-voltage repair took it to -0.4 ps with four swaps (``u_seq``'s
AND2x2 and ``do_pass`` register, two hold buffers in ``u_llr``); the
``lnk_ready`` paths were not among the worst. The stage took 50.6 min on
eight threads beside other runs. The flow now mends nets into a partition
at the same targets as the rest (the knob stays, at the 320 ps limit).

.. code-block:: text

   [INFO FLW-0891] electrical ECO after its second round: setup WNS -35.7 ps, TNS -71.8 ps, hold WNS 9.9 ps, TNS 0.0 ps, slew violations 0, capacitance violations 0
   [INFO FLW-0881] electrical ECO: 0 nets over 320 ps of slew at any pin (180 ps behind a partition), worst 288.5 ps
   [INFO FLW-0865] threshold-voltage repair: 4 cells swapped, setup WNS -0.4 ps, hold WNS 9.9 ps, every wire unchanged
