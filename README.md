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

The picture shows the routed top of the sign-off run after its second
electrical ECO (tree of 19db2a0, `runs/top_electrical_eco.rst`): the west strip with the link front
end, the four tiles, the head east of the array, and the LLR stage along
the east edge.

## Targets and measured results

Every level has a routed database and GDS and a whole `signoff` run, and
each of the three runs gives **SIGNOFF PASS**: the head
(`runs/signoff_mud_head.rst`), the tile and the top after its second
electrical ECO (`runs/signoff_tile_top.rst`, `runs/top_electrical_eco.rst`).
The design is still not released: `make signoff` from a clean checkout has
built and signed off the tile and the head but not yet the top (below),
and own flat checks of the hierarchy miss on clock skew and on trunk clock
slew (below and in `signoff/pending`). Figures
marked as estimates rest on global routing or on the SRAMs' typical-only
views with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 112 lane cycles per RE | 56 cycles per RE at L = 2 (112) | bench `workload`, head sign-off run of ba4f4f2 |
| latency, last beat in to last LLR out | 896/L + 40 = 488 cycles | 260 cycles | bench `latency`, same run |
| per-user ring loop | 16 cycles | 12 cycles | bench `loop`, `make check-loop` |
| setup at SS, 909 ps | 0 ps | head +8.7 ps; tile +11.0 ps; top +21.8 ps; flat across the hierarchy +12.0 ps | head sign-off run of ba4f4f2, tile sign-off run of 3eb7b19, top sign-off run on 19db2a0 after its second electrical ECO (`runs/signoff_mud_head.rst`, `runs/signoff_tile_top.rst`, `runs/top_electrical_eco.rst`), `make check-flat-timing` on them |
| hold at every corner | 0 ps | head +6.7 ps; tile +1.2 ps; top +10.7 ps; flat +1.2 ps at FF | same |
| clock slew at TT | 60 ps | head 25.9 ps; tile 17.9 ps; top 51.4 ps at its register pins; own flat check: 4 trunk and pad repeater pins of the top over, worst 67.4 ps at clkbuf_trunk_18/A | same, `make check-clock-tree` |
| port registers against the mean arrival | 30 ps across the hierarchy | command's bar of 45.45 ps: head 31.2 ps, tile 18.9 ps, top 28.7 ps at SS; own flat check: top's inter-partition registers 34.3 ps from the flat mean at SS (over 30; the head's SRAM clock pin), 26.7 ps at TT, 24.8 ps at FF | sign-off runs, `make check-clock-tree` on them |
| tile utilization | 46% | 46% placed, 50.9% routed | tile placement and sign-off run of 3eb7b19 |
| head utilization | 52% | 52.4% placed, 60.1% routed | `runs/backend_second_pass.rst` |
| top outline | about 2:1 | 629.10 x 314.55 um (2.000) | `make check-outline`, top placement of 51dc6f5 |
| channels between partitions | at most 12 um | 11.88 um | same |
| SLVT share | at most 28% | tile 0.1%, head 2.7%, top 0.7%, design 0.6% on the final netlists | `make check-slvt-final` on the sign-off runs |
| tile size | about 22,000 cells | 21,357 placed | `runs/sizing.rst` |
| head size | about 18,000 cells | 20,883 synthesized (+16%) | head sign-off run |
| top size | about 9,000 cells | 23,120, buffers and ties aside (sign-off's size check, 27,000 allowed) | top sign-off run on 19db2a0, `signoff/pending` |
| static IR drop | 0.5% per partition, 2.5% top, 3% together | head 0.26% VDD, 0.27% VSS; tile 0.38%, 0.44%; top 1.84%, 1.67% at the bump feed points; together 2.22% VDD, 2.11% VSS | sign-off runs, `make check-ir-share` |
| routing | no violation | 0 at every level | sign-off runs |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off runs |
| slew | 320 ps | every level's run passes; top worst 287.8 ps at SS after its second electrical ECO (70 pins over before the first); own flat check across the hierarchy: 0 leaf pins over at SS and FF (19 after the first ECO) | top sign-off run on 19db2a0 (`runs/top_electrical_eco.rst`), `make check-flat-timing` |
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

## Closed and open

Closed: the specification and reference model, the full RTL at L = 2, the
self-checking testbench, coverage and mutants at every level, the
constraints of both modes, the flows of every level with scan stitched into
24 chains, scan-path hold repair, the head, the tile and the top from RTL to
GDS and views with whole sign-off runs that pass, and the own checks with
their failing inputs, run on the final results.

Open:

- `make signoff` from a clean checkout has not yet been run to its end.
  A run from a clean clone of commit 60f8ab8, with build/ empty, built the
  tile and the head side by side (tile views after 2 h 44 min, its
  detailed route 2 h 30 min on eight threads) and ran their whole sign-off
  runs beside the top's build: both give **SIGNOFF PASS** (tile setup
  +11.0 ps, hold +1.2 ps; head setup +9.0 ps at its outputs and +22.3 ps
  between registers, hold +10.8 ps). Their `lock` check did not apply
  there, since the clone's folder has no lock to compare with. The clone
  was brought to commit 19db2a0 before any of the top's stages began; that
  commit changed only the top's electrical ECO. The tile's routed netlist
  and DEF are byte for byte the recorded tile's (3eb7b19). The head is byte
  for byte the one built from a clean checkout of 23d0104 earlier, and
  differs from the recorded head, whose placement dates from before later
  commits to the partition flow. The run's top went through synthesis,
  placement, tree, routing (1 h 21 min) and its timing ECO (56 min; own
  summary: setup +15.5 ps, hold -1.4 ps and 77 slew misses before the
  electrical ECO), and its electrical ECO had placed its first round (345
  buffers, none moved over 20 um) when the run was stopped, after 5 h
  10 min, to end this work; its electrical ECO, finish, views, sign-off run
  and the own checks, about 2.5 hours by the recorded times, were not run.
  The recorded top was built against the recorded head; the top of the
  clean run stands against the clean head.
- Own flat checks of the hierarchy miss (`signoff/pending`): the 30 ps
  window at the inter-partition registers at SS (34.3 ps at the head's SRAM
  clock pin, the only one of 3,967 over, whose fix lies in the head's tree;
  TT and FF pass), and clock slew at TT at 4 trunk and pad
  repeater pins of the top (67.4 ps at clkbuf_trunk_18/A). Slew at every
  leaf pin across the hierarchy now passes: the top's second electrical
  ECO put the buffers for `u_tile0`'s `bc_data` pins in the channel
  between the tiles (its first version had left them at the head's pins,
  205 um from their loads) and mended the nets that the tiles drive to
  `u_seq` at a lower target. Flat setup and hold, scan shift, IR sharing,
  utilization, SLVT, reset unknowns and the loop pass.
- The top is far above its 9,000-cell estimate, and the locked planned cell
  counts are twice the requirements' estimates (`signoff/pending`).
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
| `make top-timing-eco`, `top-route` | the top's routed database after its timing ECO, and after its electrical ECO and fill |
| `make signoff` | every level to GDS (the tile and the head side by side, their sign-off runs beside the top's build), the sign-off command at every level, then `make check-signoff` |
| `make signoff-levels`, `make signoff-level LEVEL=mud_top` | the sign-off command on results that exist, at every level and then the own checks, or at one level |
| `make views` | the hand-off views of every level in `build/views` |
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
