Closure of the base after the clean-checkout run
================================================

The clean-checkout ``make signoff`` (run record "make signoff from a clean
checkout") gave SIGNOFF PASS at every level, with misses left in the
project's own clock-tree check, a thin flat setup margin on the core reset,
and a run time of 7 h 40 min. This record gives the cause and the fix of
each, the ECO reserves, and what the rebuilt partitions and top show. The
rebuild ran in a clone of the repository with the build folder of the
clean-checkout run copied in, so that only the stages whose inputs changed
ran again (content stamps).

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - clock window at SS 33.8 ps, at the head's SRAM clock pin (+33.8 ps)
     - the SRAM's buffer was a copy of the nearest leaf buffer (BUFx8) on
       the leaf's parent net, and drives 25.4 fF
     - the partition tree script tries each SRAM buffer on the leaf's parent
       net and one level up at five sizes and keeps the pair nearest the
       registers' mean at the slow corner, within 75 ps of slew. In the
       head: a BUFx4 one level up, 332.8 ps against a register mean of
       328.5 ps with placement wires (364.0 ps before)
   * - clock window at SS, ``u_tile3``'s link receivers at -30.8 ps
     - the tile pads its port registers to within 20 ps of its mean, and
       the top evens out its trunk sinks in whole pads (about 20 ps), which
       left sinks up to 12 ps early
     - the tile keeps its port registers within 12 ps; the top's tree
       script ends with a pass that sizes each tap buffer and each sink's
       pad toward the target and adds a pad only where a sink is still 9 ps
       early
   * - clock window at FF 31.3 ps, at the top's LLR stage
     - the east branch of the trunk to the LLR stage is mostly wire, which
       is relatively slower at FF than the cell-heavy partition trees
     - trunk repeaters every 50 um in place of 80 um
   * - six trunk and pad repeater inputs over 60 ps of slew at TT
     - trunk segments of 80 um (65.6 ps at ``clkbuf_trunk_0/A``)
     - trunk segments of 50 um
   * - flat setup +1.3 ps on the core reset into ``u_tile3``
     - one synchronizer output drove all five partitions across the die in
       one cycle
     - a registered copy of the synchronized reset for each partition,
       placed beside its ``rst_n`` pin, and one for each group of the top's
       units (RTL change after freeze; the minimum core reset is now 49
       cycles)
   * - the tile's detailed route takes 2 h 28 min on eight threads
     - the estimate file goes from 48% to 87% local density at the tree:
       its 64 entry gates are copied for every 16 um group of sinks (799
       copies of two or three flip-flops), and the tree builder gives each
       copy three BUFx8
     - tried: copies per 40 um group (233 copies, about 75% at the tree).
       The route took as long and the tile failed its slew limits (below),
       so the flow keeps 16 um; not fixed
   * - the top's back end takes 5 h 12 min on four threads
     - it runs alone after the partitions, and every detailed route (four
       in all, three of them after the timing and electrical ECOs) covers
       the whole die
     - ten threads

Top tree at its CTS stage
-------------------------

The trunk's sinks (18 region taps and the five partition clock pins) at the
slow corner, with placement wires, in a trial of the top against the
previous partition views:

.. list-table::
   :header-rows: 1

   * - step
     - earliest sink
     - latest sink
     - target
   * - whole pads (the previous script)
     - 604.6 ps
     - 629.8 ps
     - 616.5 ps
   * - with the sizing pass
     - 608.7 ps (``clkbuf_tap_12``)
     - 623.0 ps (``u_head``)
     - 616.5 ps

The sizing pass moved the four taps that a pad had left 11 to 13 ps late
to within 4 ps, and the taps left 8 to 12 ps early by 4 ps each. A pad
resize alone could not help an early sink: every other size of the pad
buffer is quicker than the BUFx4 pad, by up to 11 ps.

ECO reserves
------------

Measured on the signed-off base (run record "ECO reserves on the signed-off
base", ``make check-eco-reserve``): the head's cycle-12 stage keeps
+514.7 ps of setup slack at SS against 320 ps, the tile's lane operand path
+158.2 ps against 60 ps, and both sites have more than 1,000 um2 of free
sites within 20 um. No reserve had to be restored.

Bench and gate-level runs after the reset change
------------------------------------------------

The bench passes every run with the reset copies, its reset tests at the new
minimum of 49 cycles. The head's gate-level runs, which start from random
flip-flop states, first failed on two things that the bench itself assumed
about the third cycle of the power-on reset: its check that the links are
not ready from that cycle, and its link senders, which started offering
beats in that cycle, while ``lnk{k}_ready`` is now defined only from the
fourth. A beat taken by an undefined ready was lost, and six of eleven tests
gave wrong LLRs. Both now start from the fourth cycle, and the head's
gate-level runs pass all 22.

Rebuilt partitions
------------------

The head and the tile were built again from their tree stage with the
changed tree script, on four and eight threads, beside each other, the
top's trial and the ECO runs (about 20 threads on 15 cores most of the time,
so the times are longer than alone).

.. list-table::
   :header-rows: 1

   * - level
     - tree to views
     - detailed route
     - sign-off run
   * - ``mud_head``
     - 17:22 to 18:10 (48 min)
     - 35 min
     - every item passes except ``gatesim``, which failed on the bench's
       power-on assumptions (above); run again with the bench fixed (see
       the closing lines)
   * - ``mud_tile``, gate copies per 40 um
     - 16:58 to 20:12 (3 h 14 min)
     - 2 h 39 min (iterations of 28, 35, 33, 26 and 11 min, then 9 short
       ones; the CPU time of each iteration within 10% of the recorded
       tile's)
     - FAIL: ``electrical`` (24 enable pins of entry 46's gate copies up to
       358.8 ps of slew at SS against 320 ps, after extraction) and
       ``clocks`` (one flip-flop behind a copy with a single sink, 332.8 ps
       of clock slew at TT against 60 ps); ``record`` differs from the
       recorded tile by design

The tile at 40 um had 7% less cell area (3,803.7 against 4,095.9 um2), 9%
less power (29.8 against 32.7 mW) and its port registers within 16.2 ps of
its mean (18.9 ps before), with setup +8.7 ps and hold +3.1 ps. Its route
was no shorter, and it broke two slew limits, so the flow went back to
16 um groups. The density of the estimate file is not what makes the
tile's route long; the cause is not found.

Head sign-off figures of the rebuilt head: setup +9.2 ps, hold +12.9 ps,
port registers within 21.3 ps of the mean at SS, clock slew 24.1 ps at TT,
IR drop 0.27%, 9.47 mW. Its SRAM clock pin, +35.8 ps from the register mean
with placement wires before, sits at +4.3 ps.

Top
---

The top was built again in the same clone with the head's new views and,
up to its global route, the previous tile views (the tile's LEF came out
the same); its timing ECO and the stages after it take the new tile's
views. Its tree at the CTS stage: sinks from 611.8 to 623.4 ps at the
target 619.6 ps (607.8 to 633.0 ps after the whole pads), the reset copies
moved beside the five ``rst_n`` pins, setup -3.0 ps and hold +10.0 ps at
global route. Its first detailed route took 32 min on ten threads (52 min
on four in the clean-checkout run), with 9,378, 1,113, 557, 10 and 0
violations. On the routed wires the timing ECO found the trunk's sinks
between 684.9 and 708.5 ps and padded them in whole pads again (98 pads),
so the routed tree keeps the coarse balance of the whole pads; the sizing
pass runs only at the tree stage.

The electrical ECO ended at setup -37.9 ps, hold +9.3 ps and 6 slew misses
in its own summary. Back end of the top: placement 10 min, tree 17 min,
global route 6 min, detailed route 32 min, timing ECO 33 min, electrical
ECO 45 min, finish and views 4 min, about 2 h 30 min on ten threads beside
other runs (5 h 12 min on four threads in the clean-checkout run).

A partial sign-off run of this top (parasitics, slack, clocks, electrical)
and the own checks of the hierarchy ran on it, with the rebuilt head and the
40 um tile:

.. list-table::
   :header-rows: 1

   * - item
     - clean-checkout run
     - this rebuild
   * - sign-off ``clocks`` (port registers, clock slew at TT)
     - pass, 37.3 ps, 38.8 ps
     - pass, 31.9 ps, 51.2 ps
   * - sign-off setup at SS
     - +13.8 ps
     - -42.1 ps, ``scan_in[6]`` into ``u_tile1/scan_in[2]`` (4 endpoints)
   * - sign-off slew
     - pass
     - 6 pins over at SS, on long nets of ``u_regs``' link counters
   * - own window at SS, inter-partition registers
     - 33.8 ps
     - 75.2 ps (the top's link front ends, LLR stage and reset copies
       +47 to +75 ps, the tiles' link receivers down to -57 ps)
   * - own flat setup at SS, hold at FF
     - +1.3 ps, +1.2 ps
     - -43.4 ps (``u_llr`` read pointer to ``llr_data``), -23.9 ps (link
       inputs into the front ends)

The window is worse because the top's own registers came out about 60 ps
late against the tiles. The tree scripts even out a partition by its clock
pin plus the latest register arrival of its view, and the 40 um tile's
latest register is the flip-flop behind the lone-sink gate copy (332.8 ps
of clock slew), which made every tile look about 60 ps later than its port
registers. The tiles' pins were therefore driven early, and the timing
failures above follow from that skew. The measure is fragile against such
an outlier: the mean arrival of a partition's port registers would stand
for them better than its latest register. This top is not signed off, and
its figures are not recorded in ``runs/signoff.csv``.

Not run in this session: a complete sign-off run of any rebuilt top, and a
build of the committed flow (tile at 16 um groups). The next clean-checkout
``make signoff`` builds every level from it.
