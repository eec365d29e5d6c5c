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

The picture shows the routed top of the sign-off run of commit 62fadb8: the
west strip with the link front end, the four tiles, the head east of the
array, and the LLR stage along the east edge.

## Targets and measured results

The design is **not signed off**. Every level has a routed database and GDS
and a whole `signoff` run. The head's and the tile's runs give SIGNOFF PASS
(`runs/signoff_mud_head.rst`, `runs/signoff_tile_top.rst`). The top's run
(commit 62fadb8) fails only on `electrical` (70 pins over the 320 ps slew
limit at SS, on the link front ends' last stage), on `levels` (the head's
run was then older than the register port's change; the head's whole run
was made again and passes, and `signoff run --only levels` on the top then
passes) and on pending rows that had nothing left under them, since
removed. The top's whole run was not made again after that.
Every miss stands in `signoff/pending`. Figures marked as estimates rest on
global routing or on the SRAMs' typical-only views with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 112 lane cycles per RE | 56 cycles per RE at L = 2 (112) | bench `workload`, head sign-off run of ba4f4f2 |
| latency, last beat in to last LLR out | 896/L + 40 = 488 cycles | 260 cycles | bench `latency`, same run |
| per-user ring loop | 16 cycles | 12 cycles | bench `loop`, `make check-loop` |
| setup at SS, 909 ps | 0 ps | head +8.7 ps; tile +11.0 ps; top +26.3 ps | head sign-off run of ba4f4f2, tile sign-off run of 3eb7b19, top sign-off run of 62fadb8 (`runs/signoff_mud_head.rst`, `runs/signoff_tile_top.rst`) |
| hold at every corner | 0 ps | head +6.7 ps; tile +1.2 ps; top +4.0 ps | same |
| clock slew at TT | 60 ps | head 25.9 ps; tile 17.9 ps; top 50.8 ps | same |
| port registers against the mean arrival | 30 ps across the hierarchy | command's bar of 45.45 ps: head 31.2 ps, tile 18.9 ps, top 27.6 ps at SS; own flat check: top's inter-partition registers 32.0 ps from the flat mean at SS (over 30), 24.3 ps at TT | sign-off runs, `make check-clock-tree` on them |
| tile utilization | 46% | 46% placed, 50.9% routed | tile placement and sign-off run of 3eb7b19 |
| head utilization | 52% | 52.4% placed, 60.1% routed | `runs/backend_second_pass.rst` |
| top outline | about 2:1 | 629.10 x 314.55 um (2.000) | `make check-outline`, top placement of 51dc6f5 |
| channels between partitions | at most 12 um | 11.88 um | same |
| SLVT share | at most 28% | tile 0.1%, head 2.7%, top 0.7%, design 0.7% on the final netlists | `make check-slvt-final` on the sign-off runs |
| tile size | about 22,000 cells | 21,357 placed | `runs/sizing.rst` |
| head size | about 18,000 cells | 20,883 synthesized (+16%) | head sign-off run |
| top size | about 9,000 cells | 23,120, buffers and ties aside (sign-off's size check, 27,000 allowed) | top sign-off run of 62fadb8, `signoff/pending` |
| static IR drop | 0.5% per partition, 2.5% top, 3% together | head 0.26% VDD, 0.27% VSS; tile 0.38%, 0.44%; top 1.84%, 1.67% at the bump feed points; together 2.22% VDD, 2.11% VSS | sign-off runs, `make check-ir-share` |
| routing | no violation | 0 at every level | sign-off runs |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off runs |
| slew | 320 ps | head and tile pass; top 70 pins over at SS, worst 442.8 ps | top sign-off run of 62fadb8 |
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
24 chains, scan-path hold repair, the head from RTL to GDS and views with a
passing sign-off run, the tile likewise, the top routed to GDS with a whole
sign-off run that misses only slew, and the own
checks with their failing inputs, run on the final results.

Open:

- The top's slew misses at SS on the link front ends' last skid stage
  (70 pins). A second timing ECO pass with a slew margin cut them to 6 in
  its own summary but missed hold, and was not taken.
- `make signoff` from a clean checkout has not been run end to end; the
  recorded results come from the same make rules run stage by stage, with
  the tile built in a folder of its own and the top's finish and views made
  again with the padded tile's GDS and views (`runs/signoff_tile_top.rst`).
- The own flat checks of the hierarchy miss: the 30 ps window at the
  inter-partition registers at SS (32.0 ps; TT and FF pass), clock slew at
  14 pins of a chain of repair buffers on the top's clk port net at TT, and
  flat setup at SS by 4.3 ps on one scan input path (`signoff/pending`).
  Scan shift, IR sharing, utilization, SLVT, reset unknowns and the loop
  pass.
- The top is far above its 9,000-cell estimate, and the locked planned cell
  counts are twice the requirements' estimates (`signoff/pending`).
- Surviving mutants that a test through the ports cannot reach are listed in
  `runs/mutants.rst` with their reason.

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in
`signoff/` for each level, and only SIGNOFF PASS counts. `make signoff`
builds every level to GDS and views, runs `signoff run` at the tile, the
head and then the top (whose `levels` check reads the partitions' runs), and
then the own checks of what the command does not measure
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
| `make signoff` | every level to GDS, the sign-off command at every level, then `make check-signoff` |
| `make views` | the hand-off views of every level in `build/views` |
| `make check-signoff` | the own checks on the final results (flat timing, scan shift, clock tree, IR sharing, utilization, SLVT) |
| `make check-own-bad` | each own check on its failing input |
| `make model-test`, `make cases` | the reference model's tests, and its generated cases |

The build needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 with NumPy, and KLayout's Python module
(`$PYTHON_EXE`) for the pictures. `build/` holds every result and can be a
link to a cache folder.
