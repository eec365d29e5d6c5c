# Pelister-MUD

Pelister-MUD is an eight-layer Gauss-Seidel uplink MIMO detector for the
radio-unit baseband chip, built in ASAP7 for 1.1 GHz (909 ps at SS, 0.63 V,
100 C). It detects eight users from 64 receive antennas in four clusters of
16, over up to 48 resource blocks, with two sweeps per resource element and
max-log LLRs up to 256-QAM. It is built as three levels: the cluster tile
`mud_tile` (hardened once, placed four times, two lanes), the head `mud_head`
(hardened once) and the top `mud_top`, with 13 SRAMs in all. The
specification, the interface and the design review are in `doc/`.

![mud_top routed](runs/mud_top_routed.png)

The picture shows the routed top of the third clean-checkout `make
signoff` (partitions of 485e922, top of 0402478,
`runs/clean_signoff_485e922.rst`), which does not sign off: the west strip
with the link front end, the four tiles, the head east of the array, and
the LLR stage along the east edge.

## Targets and measured results

`make signoff` from a clean checkout built every level to a routed
database, GDS and views, and its whole `signoff` run at each level gives
**SIGNOFF PASS** (`runs/clean_signoff.rst`; the tile's layout is byte for
byte the one recorded before it, in `runs/signoff_tile_top.rst`). The
figures below are that run's unless another run is named. The design is
still not released: own flat checks of the hierarchy miss on the clock
window and on trunk clock slew (below and in `signoff/pending`). Figures
marked as estimates rest on global routing or on the SRAMs' typical-only
views with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 112 lane cycles per RE | 56 cycles per RE at L = 2 (112) | bench `workload`, clean-checkout sign-off runs |
| latency, last beat in to last LLR out | 896/L + 40 = 488 cycles | 260 cycles | bench `latency`, same run |
| per-user ring loop | 16 cycles | 12 cycles | bench `loop`, `make check-loop` |
| setup at SS, 909 ps | 0 ps | head +9.0 ps; tile +11.0 ps; top +13.8 ps; flat across the hierarchy +1.3 ps | sign-off runs of the clean-checkout `make signoff` (tree of 19db2a0; `runs/clean_signoff.rst`), `make check-flat-timing` on them |
| hold at every corner | 0 ps | head +10.8 ps; tile +1.2 ps; top +10.6 ps; flat +1.2 ps at FF | same |
| clock slew at TT | 60 ps | head 24.1 ps; tile 17.9 ps; top 38.8 ps at its register pins; own flat check: 6 trunk and pad repeater pins of the top over, worst 65.6 ps at clkbuf_trunk_0/A | same, `make check-clock-tree` |
| port registers against the mean arrival | 30 ps across the hierarchy | command's bar of 45.45 ps: head 21.4 ps, tile 18.9 ps, top 37.3 ps at SS; own flat check of the top's inter-partition registers: 33.8 ps at SS (the head's SRAM clock pin +33.8 ps, `u_tile3`'s link receivers -30.8 ps), 28.3 ps at TT, 31.3 ps at FF (the top's LLR stage) | same |
| tile utilization | 46% | 46.1% placed, 50.9% routed | `make check-utilization` on the clean-checkout run |
| head utilization | 52% | 52.5% placed, 60.2% routed | same |
| top outline | about 2:1 | 629.10 x 314.55 um (2.000) | same |
| channels between partitions | at most 12 um | 11.88 um | same |
| SLVT share | at most 28% | tile 0.1%, head 2.8%, top 0.8%, design 0.7% on the final netlists | `make check-slvt-final` on the clean-checkout run |
| tile size | 22,000 cells planned (first estimate 22,000) | 21,357 placed | `runs/sizing.rst` |
| head size | 21,000 cells planned (first estimate 18,000) | 20,931 placed at RTL freeze, 20,883 synthesized | `runs/sizing.rst`, clean-checkout head sign-off run |
| top size | 25,000 cells of its own planned (first estimate 9,000) | 23,120, buffers and ties aside (sign-off's size check, 27,000 allowed) | clean-checkout top sign-off run |
| static IR drop | 0.5% per partition, 2.5% top, 3% together | head 0.26% VDD, 0.27% VSS; tile 0.38%, 0.44%; top 1.84%, 1.67% at the bump feed points; together 2.22% VDD, 2.11% VSS | clean-checkout sign-off runs, `make check-ir-share` |
| routing | no violation | 0 at every level | same sign-off runs |
| DRC, LVS | no class beyond a stock block's | pass at every level | same |
| slew | 320 ps | every level's run passes; top worst 313.7 ps at SS after its electrical ECO (77 pins over before it); own flat check across the hierarchy: 0 leaf pins over at SS and FF | clean-checkout top sign-off run (`runs/clean_signoff.rst`, `runs/top_electrical_eco.rst`), `make check-flat-timing` |
| coverage | 90% of lines and branches | 100% at every level, no exclusion | `make ci` |
| mutants | 26 of 30, 14 of 20 | tile 29, 18; head 29, 19; top 30, 19 | `make ci`, `runs/mutants.rst` |

`make ci` runs lock, design, bench (eleven runs), coverage and mutants at
every level, the tile's flow through placement, early sign-off at every
level and the own checks of reset unknowns and loop length.

## RTL freeze

The RTL is frozen at commit 31c661a. Its last changes came from the runs
of the back end: the head's LLR output register and the top's LLR stage
(setup at the LLR ports), and the reciprocal's stage registers (register
names for the comparison with the RTL). From here the RTL changes only for a
reason from a report, a review or a failing test, which the commit states.

Changes after the freeze:
- `mud_reg_port`: `reg_we`, `reg_addr` and `reg_wdata` are taken into
  registers on `reg_clk` when the request is taken, and the core clock reads
  them from there instead of from the ports. Reason: the top's sign-off run
  of bc38520 failed the crossings item `qualified/reg_we`, since the core
  registers took asynchronous port data under an enable that follows a
  synchronizer of `reg_clk` signals. The bench (15 runs), coverage and the
  mutant runs of the top pass with the change; the interface section on the
  register port says so.
- `mud_top`: each partition and each group of the top's units takes a
  registered copy of the synchronized core reset (`mud_reset_stage`), the
  partitions' copies placed beside their `rst_n` pins. Reason: flat setup
  on the clean-checkout run was +1.3 ps on the path from the reset
  synchronizer to `u_tile3`'s estimate valid bits. The minimum core reset is
  49 cycles, and the ports follow a core reset from its fourth cycle; the
  bench runs its reset tests at 49 cycles, and its link senders start in the
  fourth cycle of the power-on reset.

## Closed and open

Closed: the specification and reference model, the full RTL at L = 2, the
self-checking testbench, coverage and mutants at every level, the
constraints of both modes, the flows of every level with scan stitched into
24 chains, scan-path hold repair, the head, the tile and the top from RTL to
GDS and views with whole sign-off runs that pass, `make signoff` from a
clean checkout to its end (`runs/clean_signoff.rst`), and the own checks
with their failing inputs, run on its results.

Open:

- The third `make signoff` from a clean checkout
  (`runs/clean_signoff_485e922.rst`; partitions of 485e922, the top's
  ECO stage and the own checks of 0402478, base and ECO revision
  together) signs off the tile and the head: SIGNOFF PASS at both (tile
  IR drop 0.392%, setup +12.9 ps, hold +0.1 ps; head setup +8.5 ps, hold
  +13.1 ps). The ECO tile and head fail only record, for want of ECO rows;
  `--record` runs on the same results pass and their rows are in
  `runs/signoff.csv` (141 and 126 cells added, none moved). The top does
  not sign off: after the merged ECO stage and the threshold-voltage
  repair its setup is -32.9 ps on the paths from `u_tile3/lnk_ready` to
  the 128 enables of `u_link3`'s last skid stage (the tile's constraints
  give that output 300 ps outside, and the enables need a buffer tree),
  and the ECO top's run fails slack (-33.1 ps), port skew (53.1 ps at the
  core reset's copy beside the head), levels, goals and record. The base
  top's run was ended by the kernel for memory while the ECO top's ran
  beside it; `make signoff` now runs them one after the other. Run again
  alone, the base top fails slack (-32.9 ps), clocks (the same port skew)
  and record, and passes electrical, levels, IR drop (1.855%), DRC and
  LVS. `lnk_ready` now keeps 350 ps outside the tile (300 before), which
  has not been built yet. Own checks:
  flat setup -36.5 ps, the clock window 48.4 ps at SS (30.1 ps on
  b8cda74), 37.6 ps at TT and 30.4 ps at FF; flat slew passes (the 388 ps
  at `u_tile1/input116/A` is gone); every other own check passes on the
  ECO revision, and IR sharing passes on the base once its top's run is
  there (2.247% VDD against 3%).
- The merged ECO stage of the top (timing and electrical ECO sharing one
  route) took 42.3 min against 104.3 min for the two stages, and the top
  was built 4 h 12 min after the start. Its first route failed badly
  (-955.8 ps, chain nets in the channel between the tile rows routed up
  to 22.8 kohm) and its second round brought setup back to -56.0 ps; the
  two separate stages of b8cda74 had left -30.6 ps. Run again on the same
  first route without the run's new 200 ps target for nets into a
  partition, the stage's first route read -574.5 ps, its second round
  -35.7 ps with no slew violation, and the threshold-voltage repair
  -0.4 ps (`runs/trials_after_485e922.rst`); the flow has dropped that
  target. Why the merged first route detours more than the two stages'
  did is not read yet.
- A second `make signoff` from a clean checkout, of b8cda74 with the
  closure fixes (`runs/clean_signoff_b8cda74.rst`), built every level in
  5 h 36 min beside other runs and does not sign off. The head passes
  (setup +9.2 ps, hold +12.9 ps). The tile fails its IR drop (VSS 0.543%
  at a BUFx16f that the tree script chose for an SRAM clock pin at the
  die's edge) and its slew limit (five gate enables at 322.9 ps at SS).
  The top fails setup (-31.8 ps in `u_seq`, where the electrical ECO's
  buffers loaded a weak gate) and slew (3 pins, 500.2 ps at a link counter
  whose load lies across a tile).
- The fixes since are not yet shown in a routed and signed-off build
  (`runs/trials_after_b8cda74.rst`). The tile's SRAM clock buffers stop at
  BUFx12 and its repairs aim 20% below the slew limit; a tile built with
  them came out with BUFx12, BUFx4 and BUFx4 at its SRAM clock pins, and
  its route was ended for memory, so IR drop and slew are not measured.
  Hold repair of the tile stays at 10 ps, since 20 ps took 4,028 hold
  buffers and more route violations. The top's electrical ECO chains its
  buffers through the channels and repairs setup in its second round. On
  the top of b8cda74 that passed sign-off's electrical and clocks items
  (worst slew 319.6 ps) and left setup at -30.6 ps, at an RVT AND2x2 that
  drives a chain buffer, and a new stage after the ECO, which swaps cells
  on the worst path to a faster threshold voltage without a wire change,
  took it to +5.0 ps with one swap (sign-off's slack and electrical items
  pass on that top, hold +9.7 ps; its other items were not run). The scan chains' first
  and last registers now count as port registers, and the head's tree
  stage pads the one that set the hierarchy's window at SS (-30.1 ps).
- The own flat check now holds the core reset's paths to 10 ps of setup at
  SS and hold at FF: +82.9 ps and +16.5 ps on the run of b8cda74. The
  clock window there is 30.1 ps at SS (0.1 ps over), 25.0 ps at TT and
  25.1 ps at FF, and no tree pin exceeds 60 ps at TT; flat setup
  (-31.8 ps) and flat slew (24 pins, among them `u_tile1/input116/A` at
  388 ps behind the tile's `cmd_valid` pin, and the gate enables) fail
  with the levels.
- The ECO revision's layouts are built by the ECO script on the base's
  routed partitions, with a route of the changed nets alone and a repair
  after route that swaps new cells to a faster threshold voltage. On the
  base of b8cda74 (`runs/eco_physical.rst`) the ECO head's whole sign-off
  run fails only its record item, which needs a recorded ECO row (setup
  +7.0 ps, hold +13.0 ps; 126 cells added, none moved). The ECO tile fails
  IR drop and slew as its base does, and record (141 cells added, none
  moved). The ECO top, the base's routed top under the ECO partitions'
  views, fails setup and slew as its base does, and its run had not ended
  when it was last read. Sign-off's frozen item cannot serve the ECO top,
  whose database is its frozen start byte for byte: it stops with
  'frozen.start is the final layout itself', again with signoff 1.6d on
  the same results. That item stays open in
  `signoff/pending` as a tool row, and `make check-eco-top-frozen`, which
  compares the two databases (and fails on the base top before fill,
  `check-eco-top-frozen-bad`), stands in. The ECO revision's own checks fail flat timing,
  the clock window (30.3 ps at SS) and IR sharing with the base, and pass
  reset unknowns, the loop, scan shift, SLVT share and the new flip-flops'
  clock leaves and chains. The head's cycle-12 stage keeps +8.8 ps once the
  clip is in, and the tile's lane operand path +120.5 ps.
- `make signoff` of the base took 7 h 40 min in the first clean-checkout
  run and 6 h 42 min in the second, with the top on twelve threads, the own
  checks four at a time and other runs beside it. The tile's detailed route
  (2 h 19 min on eleven threads) is the longest stage, and the top routed
  every net four times there (its route, the timing ECO and the electrical
  ECO's two rounds, about 2 h 10 min together). The timing ECO's edits now
  run in the electrical ECO's first round, which saves one of those routes
  (27.3 min in that run); the change has been run up to its route, not yet
  through a whole top. A stage that keeps them all in
  one session was tried and is not in the flow: on the top it ended with a
  segmentation fault at the end of its incremental global route, and
  three starts were stopped for memory. The base and the ECO revision
  together within 6 hours are not shown, and this machine cannot carry a
  tile route, a top session and a top sign-off run at once (19, 19 and
  16 GB).
- Surviving mutants that a test through the ports cannot reach are listed in
  `runs/mutants.rst` with their reason.

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in
`signoff/` for each level, and only SIGNOFF PASS counts. `make signoff`
builds every level to GDS and views, runs `signoff run` at the tile and the
head while the top is built, then at the top (whose `levels` check reads
the partitions' runs), and then the own checks of what the command does not measure
(`runs/own_checks.rst`). Every miss stands in `signoff/pending` with its
figure.

## Building

| command | result |
|---|---|
| `make` | placed databases of every level: tile, head, their abstracts, then the top |
| `make ci` | the landing checks (`.ci/run` calls it), about 12 minutes on 15 cores |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make early` | early sign-off on the placed databases |
| `make check-own` | the own checks: reset unknowns, loop, SLVT share, outline |
| `make sizing` | the tile at L = 2 and L = 3 |
| `make backend` | clock trees, routing and GDS of the partitions, from copies of their placements |
| `make tile-final`, `head-final`, `top-final` | a level's routed database and GDS; `*-views` its LEF, Liberty by corner, netlist and SPEF |
| `make top-detail-route`, `top-route` | the top's database after the flow's detailed route, and after its ECO (clock trunk, timing repair and slew mending in a first round, a second round for what the new wires leave), threshold-voltage setup repair and fill |
| `make signoff` | every level of the base and the ECO revision to GDS (the tile and the head side by side, their sign-off runs and the ECO partitions beside the top's build), the sign-off command at every level of both, `make check-signoff` and `check-signoff-eco`, then `make views` |
| `make eco-tree` | the ECO revision's tree (RTL, model, bench, cases) in `build/eco/tree`, from the patches in `eco/` |
| `make eco-tile`, `eco-head`, `eco-top` | the ECO revision's layouts, by the ECO script on the base's routed databases, and their views; `make signoff-eco-level LEVEL=...` its sign-off run |
| `make check-signoff-eco`, `check-eco-flops`, `check-eco-top-frozen` | the own checks on the ECO revision, the check that each new flip-flop sits on an existing clock leaf and scan chain (`check-eco-flops-bad`), and the ECO top's database against the base top's in place of sign-off's frozen item (`check-eco-top-frozen-bad`) |
| `make check-eco-reserve` | setup slack and free sites at both ECO sites on the signed-off head and tile (`check-eco-reserve-bad` shows it failing) |
| `make check-eco-reserve-used` | the same script on the ECO revision's sign-off folders, in `check-signoff-eco`: the two ECO stages must meet setup there (0 ps in place of the plan's 320 ps and 60 ps reserves), with the same room bar; its failing input is that of `check-eco-reserve-bad` |
| `make doc-pins` | the pin tables of `doc/integration.rst`, from the LEF views |
| `make signoff-levels`, `make signoff-level LEVEL=mud_top` | the sign-off command on results that exist, at every level and then the own checks, or at one level |
| `make views` | the hand-off views of every level and revision in `build/views/REVISION/LEVEL`, with a stand-alone SDC per mode checked against the committed one (`check-views-sdc-bad` shows the check failing) |
| `make check-signoff` | the own checks on the final results (flat timing and slew, scan shift, clock tree, IR sharing, utilization, SLVT) |
| `make check-own-bad` | each own check on its failing input |
| `make model-test`, `make cases` | the reference model's tests, and its generated cases |

The build needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 with NumPy, and KLayout's Python module
(`$PYTHON_EXE`) for the pictures. `build/` holds every result and can be a
link to a cache folder. The back-end stages depend on content stamps of
their scripts, settings and constraints (`scripts/stamp.py`, `flow/stamp.mk`
in `build/stamps`), which change only with the files' content, so that a
checkout laid anew beside an existing `build/` restarts no stage.
