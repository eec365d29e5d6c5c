Own checks and their failing inputs
===================================

The project's own checks cover what ``signoff`` does not measure. Those that
need only the RTL and the placed databases are in ``make check-own``:
unknowns after reset, the ring loop, the SLVT share and the outline; CI runs
the first two (``make check-xstate check-loop``), and the same two on the
ECO revision's patched RTL (``make check-eco-xstate check-eco-loop``). The
others read the final results of every level and run in ``make signoff``
after the sign-off runs (``make check-signoff``): setup and hold of the
hierarchy timed flat, a scan shift through every chain, the scan inputs'
reach in the functional mode, the clock tree's
slew and arrivals, the sharing of the IR-drop limit, and utilization and
SLVT share on the final layout. Every check prints its figures before its
verdict, and a missing input fails it.

Inputs
------

The final-result checks read one sign-off output folder per level
(``build/signoff/mud_tile``, ``mud_head`` and ``mud_top``, as ``make
signoff`` writes them). ``CHECKS_INPUTS`` names another folder of the same
layout. The outline, channels and west strip of the top are read from the
top's signed-off layout in ``make check-utilization``, since ``make
signoff`` places the top only in its back end; ``make check-outline`` reads
the front end's placement.

Their results at the end of ``make signoff`` from a clean checkout are in
``runs/clean_signoff.rst``; the sections below give the earlier runs.

.. list-table::
   :header-rows: 1

   * - file
     - read by
   * - ``layout/final.v``
     - flat timing, scan shift, clock tree, SLVT share
   * - ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - flat timing, clock tree
   * - ``layout/final.odb``
     - utilization
   * - ``report.json``, items ``drop/VDD`` and ``drop/VSS`` of ``ir``
     - IR share

Timing runs in OpenSTA, one session per mode and corner, with the kit's
LVT, RVT and SLVT Liberty at SS for the slow corner, TT for the typical and
FF for the fast one. The SRAMs have only their typical view, which the SDC
derates by 10%. The top's netlist instantiates the partitions as modules, so
the partitions' netlists are read with it and linked as ``mud_top``. The
top's SPEF is read first, then each partition's with ``read_spef -path``
for ``u_tile0`` to ``u_tile3`` and ``u_head``. The committed SDC of the mode
is sourced with ``::clock_tree_built`` set, and clocks are propagated.

Rules
-----

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``flat_timing``
     - Setup and hold WNS of ``mud_top`` timed flat is not negative in
       ``func`` and ``shift`` at the slow and fast corners, and no leaf pin
       across the hierarchy is over its Liberty slew limit there (a
       partition's view gives its pins none, so only the flat session sees
       the slew at the cells behind them). The ten worst paths and slew
       pins of each are listed, and the full reports are written to
       ``build/checks/flat_timing``. The core reset's paths, from the
       synchronizer and its registered copies (``u_rst_*``), keep at least
       10 ps of setup at SS and of hold at FF in ``func``.
   * - ``scan_shift``
     - Every chain (four in the tile and the head, 24 in the top) returns a
       random pattern exactly, over at least 512 cycles, and the chain
       lengths add up to the scan flip-flops in the netlist.
   * - ``scan_inputs``
     - The premise of the functional mode's setup false path from the scan
       inputs, on the final netlists linked flat with the ``func``
       constraints: every ``scan_in`` port reaches only SI pins of scan
       flip-flops, each with SE at a constant 0 under the mode's case
       analysis, and the kit's next-state function of each such cell does
       not depend on SI while SE is 0. Its bad input is the ``shift``
       constraints, where SE is 1 (``make check-own-bad``); on the fourth
       clean-checkout run's results it failed there on 24 flip-flops and
       passed with the ``func`` constraints (``runs/trials_after_f76ccf0.rst``).
   * - ``clock_tree``
     - Slew is at most 60 ps at every pin of the tree at the typical
       corner, in both modes, and is reported at the slow and fast
       corners. Every register has a clock arrival. In the top, every
       register on a path through a partition pin is within 30 ps of the
       mean arrival of all registers, at every corner.
   * - ``ir_share``
     - The static drop of each rail is at most 0.5% in each partition and
       2.5% in the top, and the worst partition's drop plus the top's is at
       most 3%.
   * - ``outline``
     - The placed tile is at 46% and the placed head at 52% utilization,
       within 3 points. With ``--final`` the final utilization is given with
       its growth since placement, and the core must be the placed one.
   * - ``slvt``
     - SLVT cells are at most 28% of the cells of each level and of the
       design, with the tile counted four times. ``--final`` reads the final
       netlists.

The utilization targets are held at placement because the plan sizes each
core there. The clock tree and hold repair add cells later into the same
core, so the final figure is reported, and a changed core fails because
the outline is frozen from the first synthesis.

The scan shift builds the kit's cells with Yosys from their Liberty
functions and runs in Verilator at the shift rate. Yosys leaves out the
clock gate, so ``ICGx1`` comes from the model in ``tests/checks``. Every
``SDFHx1`` has only QN, so either polarity is accepted for a chain, but it
must hold over the whole compared window. A chain with an odd number of
flip-flops comes out inverted.

The clock tree is traced from each clock port through buffers, inverters
and clock gates down to the register and SRAM clock pins, and the slew is
read at every input and output on the way. The flow's
``flow/backend/clock_slew.tcl`` reads only pins with ``is_clock`` set, which
are the sinks, so it misses the tree's buffers. OpenSTA passes no rising
edge through an ICG whose SE is held at 1, so the shift sessions lift the
case analysis on ``scan_en``. The tree's delays and slews do not depend on
it. The registers on inter-partition paths are found from the fan-in and
fan-out of every partition pin except ``clk`` and ``scan_en``, which is
held constant in either mode.

Results on the first back-end pass
----------------------------------

No level has been through ``make signoff`` yet, so the final-result checks
were run on stand-ins that ``make check-first-pass-inputs`` builds in
``build/checks/first-pass``. The head is its routed first pass, extracted
by ``signoff run --only parasitics,power,ir``. The tile is its global-route database
and the top its placement, both with placement wire estimates and the same
SPEF at every corner. The top has no clock tree yet. Figures of the tile
are estimates, and figures of the top show only that the sessions link,
annotate and report. The run was ``make check-signoff
CHECKS_INPUTS=build/checks/first-pass`` and took 23 minutes on two threads,
mostly in the clock-tree sessions (11 minutes) and flat timing (7 minutes).

.. list-table::
   :header-rows: 1

   * - check
     - figures
     - verdict
   * - ``scan_shift``
     - tile 4 chains of 915 flip-flops (3,660 of 3,660), head 830, 830, 830
       and 827 (3,317 of 3,317). Top chains 0 to 19 as in the partitions,
       chains 20 to 23 return nothing (17,957 of 23,460 flip-flops)
     - fails, because the top's own 5,503 flip-flops are not stitched
   * - ``clock_tree``, head
     - worst slew 59.1 ps at SS, 47.7 ps at TT, at the input of a buffer
       behind ``u_llr``'s clock gate. Mean arrival 298.5, 219.0 and
       173.9 ps with spreads of 70.6, 53.4 and 43.6 ps at SS, TT and FF
     - passes
   * - ``clock_tree``, tile
     - worst slew 96.2 ps at SS at ``clkbuf_regs_0_clk/A``, 37 pins over
       60 ps. Mean arrival 344.2, 258.4 and 209.5 ps with spreads of 87.1,
       79.8 and 77.8 ps at SS, TT and FF (estimates, no detailed route)
     - fails
   * - ``clock_tree``, top
     - ``clk`` reaches 23,439 registers and SRAMs through the partitions'
       trees and one unbuffered top net, with arrivals of 2.1 to 23.3 ns at
       SS and 5,645 of 32,871 tree pins over 60 ps. ``reg_clk`` reaches 38
       registers with up to 115 ps of slew. 5,183 registers lie on
       inter-partition paths, the worst 14.8 ns from the mean
     - fails, no tree at the top
   * - ``flat_timing``
     - setup WNS -18,654.5 ps in ``func`` and -11,333.2 ps in ``shift`` at
       SS, hold WNS -20,787.9 ps, about 1,000 drivers without parasitics.
       The worst paths run between the tiles and the link stages of the top
     - fails, no tree at the top
   * - ``outline``
     - tile 46.1% placed and 48.2% final, head 52.3% placed and 57.2% final
     - the head fails, because its placement has since been rebuilt with a
       core of 55.08 x 119.34 um against the routed 54.54 x 120.42 um
   * - ``slvt``, final netlists
     - tile 0.5%, head 12.0%, top 0.0%, design 2.3%
     - passes
   * - ``ir_share``
     - no ``ir`` figures, because the stand-ins were made before the head's
       drop was added to them and its routed database has since been
       replaced. A whole ``signoff`` run of that head gave 0.495% on VDD and
       0.483% on VSS
     - fails, the tile and the top have no report

Failing inputs
--------------

``make check-own-bad`` makes the bad inputs with
``tests/checks/make_bad_inputs.py`` from the same folders as the checks
(``CHECKS_INPUTS``), and passes only if every check fails and prints the
message of the planted fault. Until ``make signoff`` has run, it needs
``CHECKS_INPUTS=build/checks/first-pass``. The table below is from that run.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input
     - on the bad input
   * - ``xstate``, Icarus from unknown inputs at minimum reset lengths
     - 24 of 24 items pass, 208 of 208 beats a link, 64 LLR beats
     - register port with the reset of ``reg_ack`` removed
     - 546 unknown samples on ``reg_ack``, 0 of 6 transfers
   * - ``loop``, broadcast spacing of a lone RE
     - 12 cycles against 16, and 28 under saturation
     - sequencer with its broadcast lag set to 20
     - 20 cycles, fails
   * - ``slvt``, share of SLVT cells
     - 0.0% over the placed design, 2.3% over the final stand-ins
     - a final-style netlist of 10 cells with 4 SLVT
     - 40%, fails
   * - ``outline``, aspect, channels, strip
     - 2.000, 11.88 um, 25.0 um
     - the top with ``u_head`` moved 10 um east
     - head channels 21.88 um, fails
   * - ``outline``, utilization placed
     - tile 46.1%, head 52.3%
     - the placed head given as the tile
     - 52.2% against 46%, fails
   * - ``outline``, utilization final
     - tile core unchanged
     - the final head given as the tile
     - core 54.54 x 120.42 um against 129.60 x 129.06 um, fails
   * - ``ir_share``
     - not run on the design
     - reports with the top's VSS at 2.7%
     - 2.7% against 2.5%, and 3.14% on VSS, fails
   * - ``ir_share``
     - not run on the design
     - the head's report without ``drop/VSS``
     - no drop figure, fails
   * - ``scan_shift``
     - every tile chain passes
     - the tile with the SI of its 101st scan flip-flop tied low
     - chain 3 returns nothing, 2,745 of 3,660 flip-flops on chains, fails
   * - ``clock_tree``
     - head worst 47.7 ps at TT
     - the head with ``clkbuf_leaf_0_clk`` made a ``BUFx2``, timed at TT
     - 77.5 ps at ``u_llr.u_gate_weight.u_cell/CLK``, 5 pins over, fails
   * - ``flat_timing``
     - fails on the stand-ins
     - the ``func`` SDC with a 600 ps clock
     - setup WNS moves from -18,654.5 to -18,963.5 ps at SS, fails
   * - ``flat_timing``
     - fails on the stand-ins
     - no tile folder
     - missing netlist and SPEF, fails
   * - ``flat_timing``, core reset
     - setup +82.9 ps at SS (``u_rst_seq`` into ``u_seq``'s arrival
       records), hold +16.5 ps at FF (``u_rst_regs``), on the results of
       the second clean-checkout run (b8cda74)
     - the same results with the ``func`` SDC at a 600 ps clock
     - setup -226.1 ps at SS, fails
   * - ``flat_timing``, slew
     - 0 pins over at SS and FF, on the results after the top's second
       electrical ECO (top of 19db2a0)
     - the results after the top's first electrical ECO (top of ec9b2e4)
     - 19 pins over 320 ps at SS, worst 684.5 ps at ``u_tile0/hold4607/A``,
       fails; the top's own sign-off run reads 0 pins over
   * - ``check_floorplan.py`` in the tile flow
     - utilization, keep-outs, macro orientation, pin sides, layers,
       four scan chains of 915 flip-flops
     - the placed head's DEF with the table turned from N to FN
     - ``FAIL u_table/u_sram/u_macro: pins face E, away from the core's centre``

The failing SDC of ``flat_timing`` shows that the mode's SDC is read, but
on the stand-ins the check fails on the good input too. It will tell a
fault apart only once the routed top passes.

The tile flow in CI (``make tile-ci``) was also seen to fail on a constraint
that matches nothing (``[WARNING STA-0366] port 'cmd_nothing' not found``),
on an unconstrained endpoint (``sts_*`` left out of the output delays, two
``check_setup`` problems), on a macro 36 nm past the core edge, and on a
cell moved off its rail (``PSM-0069 Check connectivity failed on VDD``).
The ECO revision's part of CI was seen to fail on a checkout whose tile
step no longer took the layer-active patch (one renamed declaration:
``Hunk #1 FAILED at 93``, ``make eco-tree`` stops), and on an ECO case with
one expected LLR changed (the ECO top's bench item fails in the vectors
test). The ECO own checks stop with ``no patched RTL in build/eco/tree``
when the tree is missing, so that they never run on the base RTL instead.

The turned DEF (about 5 MB) is not kept; it is written by ``write_def`` of
the placed head and a one-line edit of the macro's orientation.
