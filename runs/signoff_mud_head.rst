Whole sign-off run of the head
==============================

The runs below came before ``make signoff`` was run from a clean checkout.
The results that the project records now are that run's
(``runs/clean_signoff.rst``), whose head is byte for byte the clean-checkout head of 23d0104 below.

``signoff run signoff/mud_head.toml --out build/signoff/mud_head --record``
was run on the head built by ``make head-place head-final head-views`` from
commit 31c661a with the setup margin of 5 ps in ``flow/backend/mud_head.mk``
(committed with this record). Every check ran, and the verdict was::

  SIGNOFF PASS mud_head-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before the margin, on the same placement, passed every check but
one::

  FAIL  slack        35 of 36 items passed, 107 s
          fail setup/func/SS: -0.000682 ns (at least 0), u_table.u_sram.u_macro/rd_out[1] to u_finalize.u_quadrature.partial[33]$_DFF_P_/D; 1 of 6727 endpoints miss, by 0.000682 ns in all

Repair at global route had met that path with 1.1 ps to spare, and routing
took 1.8 ps. With repairs aiming 5 ps above zero the head was taken again
from its clock tree, and the same path now has 12.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before the margin
     - with the margin
   * - setup slack, worst mode and corner
     - -0.7 ps
     - +8.7 ps (``bc_data[8]`` output at SS)
   * - hold slack, worst mode and corner
     - +7.4 ps
     - +6.7 ps
   * - clock slew at TT
     - 27.8 ps
     - 25.9 ps
   * - register arrival at port paths, SS
     - not read
     - 31.2 ps from the mean, at most 45.5
   * - IR drop VDD / VSS
     - 0.260% / 0.298% (regridded copy)
     - 0.260% / 0.268%
   * - cell area
     - 3,550.8 um2
     - 3,553.1 um2

Lines from the report::

  PASS  slack        36 of 36 items passed, 114 s
  PASS  clocks       10 of 10 items passed, 223 s
  PASS  ir           2 of 2 items passed, 445 s
  PASS  rtl          7 of 7 items passed, 523 s
  PASS  gatesim      22 of 22 items passed, 530 s
  PASS  drc          3 of 3 items passed, 612 s
  PASS  mutants      2 of 2 items passed, 627 s
  figures: ... power_mw=9.4534 period_ns=0.909 setup_slack_ns=0.008749 hold_slack_ns=0.006683 timed_endpoints=13714

The command's notes say what it left out or estimated. The SRAM
(``fakeram7_128x64``) has only a typical timing view with a 10% derate and
no layout, so paths through it, its power and the IR drop are estimates, and
LVS takes it as its LEF pins. ASAP7 has no LVS deck, so the GDS was traced
to the cells' pins and no device was extracted. DRC ran on 36 of the die's
78 windows, and 12,369 markers in 15 rules that stock blocks also break were
not judged. Four of 10,240 points of the comparison with the RTL rest on
random runs. Mutants left 13 and 95 as in ``runs/mutants.rst``.

The figures went to ``runs/signoff.csv`` for the ``record`` check of later
runs. The tile's and the top's whole runs are in ``runs/signoff_tile_top.rst``.

The head's layout did not change after this run, but its configuration
reads the top's RTL (its bench runs through the top), so the register
port's change after the freeze made the run stale for the top's ``levels``
check. ``signoff run signoff/mud_head.toml --out build/signoff/mud_head
--record`` was made again on the tree of commit 62fadb8 with the same
layout: SIGNOFF PASS, 27 checks, the same recorded figures (setup
+8.7 ps, hold +6.7 ps, 9.45 mW).

The head from a clean checkout
------------------------------

A clean clone of commit 23d0104, with an empty ``build/``, ran ``make
head-views`` (synthesis, placement and the back end, four threads) in 43
minutes, and ``signoff run signoff/mud_head.toml --out
build/signoff/mud_head`` in that clone ended in **SIGNOFF PASS**, 27 checks:

.. list-table:: Head from a clean checkout against the recorded head
   :header-rows: 1

   * - figure
     - clean checkout
     - recorded run
   * - synthesized netlist
     - the same file (``1_2_yosys.v``, same checksum)
     - 
   * - hold buffers at placement
     - 69 (setup -1.5 ps after placement repair)
     - 72 (setup -2.1 ps)
   * - detailed route
     - 5,394, 587, 358, 6, 0 violations
     - 0 at the end
   * - setup at SS
     - +9.0 ps
     - +8.7 ps
   * - hold (FF)
     - +10.8 ps
     - +6.7 ps
   * - port skew at SS
     - 21.4 ps
     - 31.1 ps
   * - clock slew at TT
     - 24.1 ps
     - 25.9 ps
   * - IR drop VDD
     - 0.268%
     - 0.268%
   * - power
     - 9.48 mW
     - 9.45 mW

The placements differ from the same netlist. The recorded head's placement
dates from before later commits to the partition flow, and the back end
reuses a placement that exists; whether those commits or the placer made
the difference was not found. The clean head was not taken for the top,
which was routed against the recorded head's views.
