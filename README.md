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

The picture shows the routed top of the trial build of 5fc2435
(`runs/trials_after_f76ccf0.rst`), before the link receiver and sequencer
mends: the west strip with the link front end, the four tiles, the head
east of the array, and the LLR stage along the east edge.

**Release 1.0 is not made, and the current RTL is not signed off at the
top.** The link receiver and the RE sequencer were mended for broken link
traffic (see "RTL freeze"), and the shift mode times `scan_en` at every
level. The testbench's directed tests of those cases pass on both
revisions, with coverage and mutants. The last finished layout of each
level (`runs/link_mends_layout.rst`):

| level | last finished layout | sign-off |
|---|---|---|
| tile | RTL and constraints of 0c21750, fixes on the routed database of 7643f81 (`make tile-fix`); built again to the same result in the fourth build | SIGNOFF PASS (third build; fourth build, bench of 511f960) |
| ECO tile | on that tile, ECO session of 715de8b; built again to the same result in the fourth build | SIGNOFF PASS (third build; fourth build, bench of 511f960) |
| head, ECO head | RTL and constraints of 0c21750; built again to the same result in the fourth build | SIGNOFF PASS (third build; fourth build, bench of 511f960) |
| top, ECO top | trial build of 5fc2435, before the link mends (`runs/trials_after_f76ccf0.rst`) | SIGNOFF PASS on that older RTL; none on the current RTL |

The top and the ECO top on the current RTL have no finished layout and no
sign-off run, so the link mends, and the three top checks below, are not
shown at the top. Their misses, each with its latest figure:

- The top's layout on the current RTL: the fourth build's top (on the
  partitions' final views) read -28.2 ps of core-clock setup at global
  route, into `scan_out[22]` alone (next worst +0.5 ps, in the sequencer's
  arrival records), and +10.0 ps of hold; its detailed route ended with
  0 violations, and read setup -77.3 ps and hold -13.3 ps from extracted
  wires before the ECO rounds after the route; those rounds ended at setup
  +7.5 ps, hold +9.9 ps and no slew violation (flow's figures, not
  sign-off's), and the threshold-voltage repair after them stopped with a
  crash of OpenROAD (signal 11), as had the first start of the ECO rounds.
  The top has no final stage, views or sign-off run.
- `scan_en` timed in the shift mode at the top: no sign-off run of the top
  or the ECO top has run with it.
- The crossings item with the static entry for the head's constant LLR
  bits 83 to 95: not run, since it needs the routed top.
- The top's size: 36,675 cells by sign-off's size item (`--only size`) on
  the fourth build's top synthesis, against 37,500 allowed; no whole
  sign-off run of the top has run it.

What else is open stands under "Closed and open" and in `signoff/pending`.

## Targets and measured results

The tile, ECO tile, head and ECO head figures are those of their sign-off
runs in the third build of the current RTL (`runs/link_mends_layout.rst`).
The top and ECO top figures are of the trial build of 5fc2435
(`runs/trials_after_f76ccf0.rst`), whose RTL is older, unless the fourth
build's trial tops on the current RTL are named, which reached global route
only on the partitions' global-route views. Figures marked as trial are of
the trial build of 5fc2435. None is a clean-checkout run. Figures marked as estimates rest on the SRAMs'
typical-only views with a 10% derate.

| target | limit | base | ECO revision | source |
|---|---|---|---|---|
| throughput | 112 lane cycles per RE | 56 cycles per RE at L = 2 (112) | same | bench `workload` in the sign-off runs |
| latency, last beat in to last LLR out | 896/L + 40 = 488 cycles | 261 cycles (function runs of every level on 511f960, and the partitions' sign-off runs of the fourth build) | same | bench `latency` |
| per-user ring loop | 16 cycles | 12 cycles | 12 cycles | bench `loop`, `make check-loop`, `check-eco-loop` |
| setup at SS, 909 ps | 0 ps | tile +11.5, head +8.5 ps; top: fourth build -28.2 ps at global route (core clock, into `scan_out[22]`, listed miss), trial +12.1 ps; trial flat +14.6 ps | tile +13.2, head +6.1 ps; top: trial +11.7 ps; trial flat +8.1 ps | sign-off runs, `make check-flat-timing`, `check-eco-flat-timing` |
| hold at every corner | 0 ps | tile +1.1, head +13.1 ps; top: fourth build +10.0 ps at global route, trial +3.5 ps (FF); trial flat +7.3 ps at SS, +0.5 ps at FF | tile +1.3, head +13.4 ps; top: trial +3.5 ps; trial flat +7.8 ps at SS, +0.5 ps at FF | same |
| core reset paths, flat | 10 ps of setup at SS and hold at FF | trial: setup +130.0 ps, hold +16.1 ps | trial: setup +130.0 ps, hold +16.1 ps | `make check-flat-timing` |
| clock slew at TT | 60 ps | trial: top 33.6 ps at register pins; every flat tree pin within 60 ps (worst 58.5 ps at `u_tile3/clkbuf_sram_2/Y`) | same | sign-off runs, `make check-clock-tree` |
| port registers against the mean arrival | command's bar 45.45 ps; 30 ps across the hierarchy | trial: top 9.4 (SS), 13.1 (TT), 15.9 ps (FF); flat window 23.6 ps at SS, 16.8 ps at TT, 23.3 ps at FF | top the same; flat 23.4, 16.8, 23.5 ps | same |
| slew | 320 ps | tile and head pass; trial: every level passes, flat 0 pins over at SS and FF (the first trial, whose top was mended against the older tile's views, read 6 over, up to 369.5 ps) | same | sign-off runs, `make check-flat-timing` |
| static IR drop | 0.5% per partition, 2.5% top, 3% together | tile 0.268%, head 0.268%; trial: top 1.857% VDD, 1.687% VSS; every share passes | tile 0.268%, head 0.268%; trial: top 1.860%; every share passes | sign-off runs, `make check-ir-share` |
| ECO cells added and moved | 1% of the base's cells (213 tile, 209 head) | | tile 141 added, 0 moved; head 123 added, 0 moved; trial top 0 (database equal to the base top's) | ECO sign-off runs' frozen item, `make check-eco-top-frozen` |
| ECO stages' setup | 0 ps on the ECO revision (plan: 320 ps and 60 ps reserves on the base) | not part of `make signoff` (`make check-eco-reserve`) | trial: head cycle-12 stage +9.3 ps, tile lane operand path +122.4 ps | `make check-eco-reserve`, `check-eco-reserve-used` |
| tile utilization | 46% | trial: 46.1% placed, 51.1% routed | trial: 51.2% routed | `make check-utilization`, sign-off runs |
| head utilization | 52% | trial: 52.5% placed, 60.1% routed | trial: 60.3% routed | same |
| top outline | about 2:1 | 629.10 x 314.55 um (2.000), the same in the third build | same | same |
| channels between partitions | at most 12 um | 11.88 um | same | same |
| SLVT share | at most 28% | trial: tile 0.2%, head 2.6%, top 0.3%, design 0.6% | the same | `make check-slvt-final` |
| tile size | 44,000 cells set in the locked limits (first estimate 22,000) | 23,788 synthesized; 21,924 cells counted by sign-off, buffers and ties aside; die 134.46 x 133.92 um | ECO tile from the same die | `runs/sizing.rst`, sign-off runs |
| head size | 21,000 cells planned (first estimate 18,000) | 20,883 synthesized; 26,582 placed cells counted by sign-off | 20,850 synthesized | same |
| top size | 25,000 cells of its own planned (first estimate 9,000) | 36,675 cells by sign-off's size item on the fourth build's top synthesis (511f960), against 37,500 allowed | same netlist | `signoff run --only size` |
| routing, DRC, LVS | no violation; no class beyond a stock block's | tile and head pass; trial: top 0, DRC and LVS pass | same | sign-off runs |
| coverage | 90% of lines and branches | tile and head 100%; top 100% of lines, 99.5% of branches (two `else` arms of the free logic unreached), no exclusion | 100% (trial) | sign-off runs |
| mutants | 26 of 30, 14 of 20 | tile 29, 18; head 29, 19; top 30, 20 on 511f960 (`runs/mutants.rst`) | same counts on the patched RTL | sign-off runs, `runs/mutants.rst` |

`make ci` runs lock, design, bench (eleven runs), coverage and mutants at
every level, the tile's flow through placement, early sign-off at every
level and the own checks of reset unknowns and loop length. It also builds
the ECO revision's patched tree and runs lock, design and bench on it at
every level, with its reset-unknown and loop checks.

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
- `mud_tile_link_rx`: the beat that waits in the resume cycle is taken as
  by a synchronized receiver; a matched-filter word is taken only for the
  slot whose Gram that link has started on the word's bank, and the stale
  test compares words of one slot only; a Gram is complete when all 192
  addresses have been written (a map of written addresses per bank), so a
  repeated word counts once. Reason: the directed tests `resume_split`,
  `silent_first`, `silent_slot` and `gram_repeat` (a slot lost after a core
  reset at mixed slots, a whole slot discarded after a link sent no word of
  the slot before, a slot's word taken as stale against the slot two
  before, and a hang after a repeated Gram word). Each receiver gains about
  410 flip-flops, and the tile synthesizes to 23,791 cells (21,436 before).
- `mud_re_sequencer`, `mud_seq_arrival`: a lost slot's erasures wait for its
  bank's commit; each tile's group is kept for every buffer entry, and an RE
  whose groups differ between links or reach 12 is erased; each tile's
  record of a buffer entry keeps the word's slot bit and RE number bits
  [12:6], so a word is placed by its whole RE however many gaps its link
  has; words at or beyond `RE_COUNT` and late words of an ended slot are
  freed without a count, through a wait bit per tile and entry, so no free
  is lost. Reason: the directed tests `late_commit`, `group_mismatch`,
  `far_word`, `silent_slot`, `beyond_count`, `late_burst` and `second_gap`
  (a lost slot ending at another slot's RE count before its commit, groups
  never compared, an RE computed from the word 128 REs later, REs that
  every link delivered erased after a second gap on one link, and hangs).
  The top synthesizes to 36,293 cells, 33,099 of them logic cells, against
  25,183 and 23,143 before (CI synthesis); the group records take about
  3,200 cells and the RE number records about 4,200.
- `mud_re_sequencer`, `mud_seq_arrival`: a bank counts as late from the
  cycle of its slot's switch, so a word of the slot that has just ended is
  dropped in the cycle after the switch too; an entry's record fields are
  written on every arrival and only its held bit on a taken one; each
  tile's word count per bank keeps a registered not-zero flag, and an
  arrival only selects between the count after the retire and the one
  above it. Reason: the directed test `after_switch` (a word past the RE
  count reaching the sequencer in the cycle after the switch was kept and
  hung its link), and the top's core-clock timing (the trial top on
  f48d9b4 missed setup by 301.7 ps from `cur_bank` through the drop
  decision into the record write enables).
- `mud_re_sequencer`, `mud_seq_arrival`: the decision to take an arrival
  is registered, and the held bit, word count and progress follow it a
  cycle later; the words-left test of the current bank counts a take in
  flight; an inverted copy of `cur_bank` drives the drop decision, the
  words-left select and `cur_runs`. Reason: the third build's top missed
  setup at global route by 192.8 ps from `cur_bank` through the take into
  the held bits (`runs/link_mends_layout.rst`). The paced latency is 261
  cycles (260 before).
- `mud_re_sequencer`: a register set by the slot's first tail step and
  cleared by its switch keeps the slot complete, so that the head-of-line
  RE number, which the tail steps on past the RE count, can wrap from 8191
  to 0 without reopening the slot. Reason: the directed test `tail_wrap`
  (words 8064 to 8191 of a slot of 8064 REs after its last RE, on one link)
  gave the slot's RE 0 a second erasure beat after the slot's last RE.

## Closed and open

Closed: the specification and reference model, the full RTL at L = 2, the
self-checking testbench, coverage and mutants at every level, the
constraints of both modes, the flows of every level with scan stitched into
24 chains, scan-path hold repair, the head, the tile and the top from RTL to
GDS and views with whole sign-off runs that pass, `make signoff` from a
clean checkout to its end (`runs/clean_signoff.rst`), and the own checks
with their failing inputs, run on its results.

Open:

- **Layout of the current RTL at the top.** No top and no ECO top on the
  current RTL has a finished layout or a sign-off run (the misses at the
  head of this file). At global route the fourth build's top missed only
  `scan_out[22]`, whose chain ends at the east edge, 550 um from its port,
  through eight repeaters (-28.2 ps); the sequencer's paths from
  `cur_bank_n` and the arrival tags ended within 1 ps of the clock (a
  trial on other placements read -29.3 ps there). Whether the routed top
  and its ECO rounds meet the clock is not known.
- **Broken link traffic that the mends leave.** Read from the RTL and the
  directed tests, not all simulated:
  a slot of which one link sends no Gram word, or no word at all, waits
  until that link sends a word of a later slot, and stays pending if none
  comes; a word of a current slot that comes after its link has sent words
  of the next slot, for an RE already decided, is still taken and may hold
  that link (read from the RTL only); a word of a slot that comes less
  than 8 cycles after its bank reopens is freed without a count instead of
  losing a slot whose Gram is absent; a dropped word's free waits up to 64
  cycles for its entry's turn, and its entry stays occupied until then. The model takes every
  late word as arriving after its bank reopened, and does not count a
  repeated word of a lost slot as stale; the block does both otherwise.
- **A clean-checkout run of one commit.** The fixes for the fourth
  clean-checkout run's misses (`runs/clean_signoff_00530c1.rst`) are shown
  by a trial build only (`runs/trials_after_f76ccf0.rst`): the tile with
  the SRAM clock buffer rule passes IR drop (0.448% against 0.584%), flat
  setup passes (+14.6 ps) with no setup check from the scan inputs in the
  functional mode, the clock window passes at every corner (23.6, 16.8,
  23.3 ps), and the stand-alone SDCs pass by corner. That build took its
  tile's tree and global route on 4 threads where `make signoff` uses 11,
  and its head from the fourth run. `runs/signoff.csv` holds the rows of
  that build's tops (`--record`); the tile's rows lie within 2% of it.
- **Thin margins.** The tile's worst hold in its sign-off run is +1.1 ps
  and the ECO tile's +1.3 ps; the two hold misses into the Gram SRAM's
  write data (-3.2 and -0.5 ps at FF) were mended by hold cells on the
  routed tile, not by the flow's own repair; the top's ECO aims nets into a partition at the
  320 ps slew limit itself, and a top mended against an older tile's views
  read 6 pins up to 369.5 ps in flat timing.
- **The ECO stage's first route.** In the trial it read -1,591.9 ps, from a
  wire of 129.9 fF between two chain buffers 80 um apart; the second round
  mended it (+12.1 ps). The cause of the detour is not read.
- **ECO top, frozen and goals.** Sign-off's frozen item stops on the ECO
  top, whose database is the base top's byte for byte ('frozen.start is
  the final layout itself'), and the goal `eco_cells_changed` then has no
  figure; both stay in `signoff/pending` as tool rows, and the ECO top's
  release run cannot pass while they stand. Tried again with signoff 1.6d
  on the trial's ECO top: the same stop. `make check-eco-top-frozen`
  stands in.
- **The top's `do_pass` path.** In the fourth run both rounds of the top's
  ECO left `u_seq/do_pass` to `u_seq/head_cmd_slot` about 95 ps short and
  the threshold-voltage repair mended it; in the trial the second round
  left +12.1 ps and no swap was needed. Not mended at its cause.
- **Time.** The fourth clean-checkout run took 5 h 33 min with trials beside
  it. `make signoff` now writes the views beside the base top's run and the
  base's own checks beside the ECO top's (about 30 minutes of the fourth
  run's end); the trial's tile routed in 1 h 32 min and its top in 1 h 31
  min. A clean-checkout run within 6 hours is not yet shown.
- **Release 1.0.** `signoff run --release` passed at the head of the
  fourth run (base revision). `make signoff SIGNOFF_FLAGS=--release` makes
  every level's run of both revisions a release run; it has not been run.
  On the trial build `--release` passes at the base top, the tile and the
  ECO tile (`runs/trials_after_f76ccf0.rst`).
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
| `make tile-fix` | the tile's fixes on its routed database (a port load moved behind `scan_en`'s buffer, two hold cells into an SRAM's write data) by the ECO session, with GDS and views in `build/backend/mud_tile_fix`, which the tile's sign-off run, the ECO tile, the top and the hand-off read |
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
| `make check-signoff` | the own checks on the final results (flat timing and slew, scan shift, scan inputs, clock tree, IR sharing, utilization, SLVT) |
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
