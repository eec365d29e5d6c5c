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

The picture shows the routed top of the fourth clean-checkout `make
signoff` (partitions of 00530c1, top of aefa101,
`runs/clean_signoff_00530c1.rst`): the west strip with the link front
end, the four tiles, the head east of the array, and the LLR stage along
the east edge.

**Release 1.0 is not made, and nothing is signed off as a whole.** In the
fourth clean-checkout run the head passes at both revisions (SIGNOFF PASS)
and the top passes at both every item of its own layout (setup +10.5 ps,
hold +8.4 ps, port skew 20.7 ps, IR drop 1.86%, DRC and LVS) but `record`,
whose rows came from an older top. The tile fails its IR drop (0.584%
against 0.5%, at the buffer of an SRAM clock pin), so the top's `levels`
item fails too, and the own checks fail flat setup (-26.7 ps) and the
clock window at SS (38.8 ps). The tile's tree script has been changed for that
since (smallest SRAM clock buffer within 20 ps of the register mean); a
copy of that run's tile with the one buffer swapped reads 0.442%, and no
tile with the change has been routed to the end. What else is open stands
under "Closed and open" and in `signoff/pending`.

## Targets and measured results

Figures of the fourth clean-checkout `make signoff`
(`runs/clean_signoff_00530c1.rst`) for the base and the ECO revision,
unless another run is named. Figures marked as estimates rest on the
SRAMs' typical-only views with a 10% derate.

| target | limit | base | ECO revision | source |
|---|---|---|---|---|
| throughput | 112 lane cycles per RE | 56 cycles per RE at L = 2 (112) | same | bench `workload` in the sign-off runs |
| latency, last beat in to last LLR out | 896/L + 40 = 488 cycles | 260 cycles | same | bench `latency` |
| per-user ring loop | 16 cycles | 12 cycles | 12 cycles | bench `loop`, `make check-loop`, `check-eco-loop` |
| setup at SS, 909 ps | 0 ps | tile +8.9, head +8.5, top +10.5 ps; flat **-26.7 ps (fails)**, from `scan_in[2]` to a scan input of `u_tile0` in the functional mode | tile +8.9, head +6.0, top +10.5 ps; flat **-27.8 ps (fails)** | sign-off runs, `make check-flat-timing`, `check-eco-flat-timing` |
| hold at every corner | 0 ps | tile +3.7, head +13.1, top +8.4 ps (FF); flat +8.6 ps at SS, +3.7 ps at FF | tile +3.9, head +13.3, top +8.4 ps; flat +9.0 ps at SS, +3.9 ps at FF | same |
| core reset paths, flat | 10 ps of setup at SS and hold at FF | setup +78.0 ps, hold +13.6 ps | setup +78.0 ps, hold +13.6 ps | `make check-flat-timing` |
| clock slew at TT | 60 ps | tile 16.7, head 24.5, top 34.3 ps at register pins; every flat tree pin within 60 ps (worst 58.4 ps at `u_tile3/clkbuf_sram_2/Y`) | same partitions' trees; every flat tree pin within 60 ps (58.4 ps) | sign-off runs, `make check-clock-tree` |
| port registers against the mean arrival | command's bar 45.45 ps; 30 ps across the hierarchy | tile 16.3, head 20.3, top 20.7 ps at SS; flat window **38.8 ps at SS (fails**: `u_link0`'s last skid stage early), 23.5 ps at TT, 27.9 ps at FF | tile 16.1, head 20.4, top 20.7 ps; flat **39.0 ps at SS (fails)**, 23.5 ps at TT, 28.1 ps at FF | same |
| slew | 320 ps | every level passes, top worst 288.1 ps at SS; flat 0 pins over at SS and FF | same | sign-off runs, `make check-flat-timing` |
| static IR drop | 0.5% per partition, 2.5% top, 3% together | tile **0.584% (fails)**, head 0.268%, top 1.858%; together 2.442% VDD, 2.139% VSS against 3% (the tile's own share fails) | tile **0.584% (fails)**, head 0.268%, top 1.861%; 2.444%, 2.142% | sign-off runs, `make check-ir-share` |
| ECO cells added and moved | 1% of the base's cells (213 tile, 209 head) | | tile 141 added, 0 moved; head 126 added, 0 moved; top 0 (database equal to the base top's) | ECO sign-off runs' frozen item, `make check-eco-top-frozen` |
| ECO stages' setup | 0 ps on the ECO revision (plan: 320 ps and 60 ps reserves on the base) | not measured in this run (`make check-eco-reserve` is not part of `make signoff`) | head cycle-12 stage +9.3 ps, tile lane operand path +103.9 ps | `make check-eco-reserve`, `check-eco-reserve-used` |
| tile utilization | 46% | 46.1% placed, 51.1% routed | 51.2% routed | `make check-utilization`, sign-off runs |
| head utilization | 52% | 52.5% placed, 60.1% routed | 60.3% routed | same |
| top outline | about 2:1 | 629.10 x 314.55 um (2.000) | same | same |
| channels between partitions | at most 12 um | 11.88 um | same | same |
| SLVT share | at most 28% | tile 0.2%, head 2.6%, top 0.3%, design 0.6% | the same | `make check-slvt-final` |
| tile size | 22,000 cells planned (first estimate 22,000) | 21,436 synthesized; 26,671 placed cells counted by sign-off | 21,476 synthesized | `runs/sizing.rst`, sign-off runs |
| head size | 21,000 cells planned (first estimate 18,000) | 20,883 synthesized; 26,582 placed cells counted by sign-off | 20,850 synthesized | same |
| top size | 25,000 cells of its own planned (first estimate 9,000) | 25,178 synthesized, 23,138 logic cells (sign-off's size figures, 27,000 allowed) | same | same |
| routing, DRC, LVS | no violation; no class beyond a stock block's | 0 at every level; DRC and LVS pass | same | sign-off runs |
| coverage | 90% of lines and branches | 100% at every level, no exclusion | 100% | sign-off runs |
| mutants | 26 of 30, 14 of 20 | tile 29, 18; head 29, 19; top 30, 19 | same counts on the patched RTL | sign-off runs, `runs/mutants.rst` |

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

- **The tile's IR drop.** In the fourth clean-checkout run
  (`runs/clean_signoff_00530c1.rst`) the tile, and with it the ECO tile,
  fail IR drop: VDD 0.584% against 0.5% at `clkbuf_sram_1`, the BUFx12
  that the tree script chose for the upper SRAM's clock pin at the north
  edge, the grid's weakest point. The same tile with that buffer swapped to
  a BUFx4 reads 0.442% VDD and 0.350% VSS. The tree script now keeps the
  smallest SRAM clock buffer whose pin arrives within 20 ps of the register
  mean; a tile built with it reached global route (+2.0 ps) and its
  detailed route was ended twice by the kernel for memory beside the top's
  sign-off runs, so no routed tile with the change exists. The top's
  `levels` item fails at both revisions for this alone.
- **Flat setup, -26.7 ps** (ECO revision -27.8 ps), in the functional mode
  from the port `scan_in[2]` to a scan input of `u_tile0`: the path runs
  through a buffer of the top's ECO with 176.8 ps of wire after it and
  through four hold buffers inside the tile. The top's sign-off run, which
  reads the tile's timing view, passes with +10.5 ps. Not mended.
- **Clock window at SS, 38.8 ps** against 30 ps (39.0 ps on the ECO
  revision): `u_link0`'s last skid stage, on the paths to and from
  `u_tile0`'s link pins, arrives 38.8 ps before the flat mean. TT (23.5 ps)
  and FF (27.9 ps) pass, and so do every tree pin's slew at TT (58.4 ps)
  and sign-off's port skew (20.7 ps, 53.1 ps in the run of 485e922). Not
  mended; the `clock_tree` row in `signoff/pending` says so.
- **Records.** The top's row in `runs/signoff.csv` came from an older top,
  so the base top's run failed `record` on cell area and wire length, and
  the ECO top had no row. A `--record` run on that run's base top renewed
  its row (it fails only `levels`); the ECO top's `--record` run had not
  ended when this was written, so the ECO top has no row yet.
- **ECO top, frozen and goals.** Sign-off's frozen item stops on the ECO
  top, whose database is the base top's byte for byte ('frozen.start is
  the final layout itself'), and the goal `eco_cells_changed` then has no
  figure; both stay in `signoff/pending` as tool rows. Tried again with
  signoff 1.6d in the fourth clean-checkout run: the same stop.
  `make check-eco-top-frozen` stands in.
- **The top's `do_pass` path.** Both rounds of the top's ECO leave
  `u_seq/do_pass` to `u_seq/head_cmd_slot` about 95 ps short, where an RVT
  AND2x2 drives a chain buffer; the threshold-voltage repair takes it to
  +10.5 ps with one swap to SLVT. Not mended at its cause.
- **Time.** The fourth clean-checkout run built both revisions of every
  level and ran every sign-off run, own check and the views in 5 h 33 min
  (status 2, with trials beside it); its top was done 3 h 47 min after
  the start. A clean-checkout run of one commit that passes
  within 6 hours is not shown; this run's clone was moved forward before
  its top started.
- **Hand-off SDCs.** In the fourth clean-checkout run the check of the
  stand-alone SDCs failed: one register per clock for every corner lay
  0.59 ps (base tile) and 1.57 ps (top) from the committed SDC's picks,
  against 0.5 ps. `make views` now writes an SDC for each mode and corner,
  each naming its own corner's pick; on that run's results every file of
  both revisions passes with no slack moved by 0.01 ps
  (`doc/integration.rst`, "Stand-alone constraints"). Not yet part of a
  clean-checkout run.
- **Release 1.0.** `signoff run --release` passes at the head of that run
  (base revision). It was not run at the other levels, since they fail.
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
| `make signoff` | every level of the base and the ECO revision to GDS (the tile and the head side by side, their sign-off runs and the ECO partitions beside the top's build), the sign-off command at every level of both, `make check-signoff` and `check-signoff-eco`, and `make views` beside the tops' runs; `SIGNOFF_FLAGS=--release` makes every sign-off run a release run |
| `make eco-tree` | the ECO revision's tree (RTL, model, bench, cases) in `build/eco/tree`, from the patches in `eco/` |
| `make eco-tile`, `eco-head`, `eco-top` | the ECO revision's layouts, by the ECO script on the base's routed databases, and their views; `make signoff-eco-level LEVEL=...` its sign-off run |
| `make check-signoff-eco`, `check-eco-flops`, `check-eco-top-frozen` | the own checks on the ECO revision, the check that each new flip-flop sits on an existing clock leaf and scan chain (`check-eco-flops-bad`), and the ECO top's database against the base top's in place of sign-off's frozen item (`check-eco-top-frozen-bad`) |
| `make check-eco-reserve` | setup slack and free sites at both ECO sites on the signed-off head and tile (`check-eco-reserve-bad` shows it failing) |
| `make check-eco-reserve-used` | the same script on the ECO revision's sign-off folders, in `check-signoff-eco`: the two ECO stages must meet setup there (0 ps in place of the plan's 320 ps and 60 ps reserves), with the same room bar; its failing input is that of `check-eco-reserve-bad` |
| `make doc-pins` | the pin tables of `doc/integration.rst`, from the LEF views |
| `make signoff-levels`, `make signoff-level LEVEL=mud_top` | the sign-off command on results that exist, at every level and then the own checks, or at one level |
| `make views` | the hand-off views of every level and revision in `build/views/REVISION/LEVEL`, with a stand-alone SDC per mode and corner checked against the committed one at its corner (`check-views-sdc-bad` shows the check failing) |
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
