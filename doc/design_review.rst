Design review
=============

The plan was reviewed twice before design work. The first review worked
concrete cases through ordinary operation, limits and errors, and the budgets
(rows R1 to R12). The second review read the plan against the requirements
and worked six protocol cases (rows S1 to S6). Every row below was fixed in
the plan or the specification, and each names the testbench run or flow step
that covers it. Run names are the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - In steady traffic the LLR beats of up to four REs interleave. Without an
       RE field in the beat a decoder that frames by the last flag merges REs,
       and reordering in the 16-beat FIFO deadlocks once a backlog fills all
       eight slots.
     - Each LLR beat carries the RE tag and the user. REs leave in finishing
       order, users in order within an RE, and there is no reordering store.
     - ``workload`` and ``backpressure`` (backlog of eight REs behind the first
       diagonal pass), every beat checked by tag and user
   * - R2
     - high
     - The Gram of slot n + 1 arriving just before its first matched-filter
       beat delays the first RE by the diagonal pass (96 ring words, at least
       134 cycles at L = 2) to about 583 cycles against 488.
     - The interface requires a Gram lead of at least the pass time and lets
       the Gram interleave with the previous slot's words. A tile holds
       ``lnk_ready`` low on a Gram beat for a bank that has not drained.
     - ``latency`` across two slot changes at the lead (261 cycles), and
       ``nolead`` without it (396 cycles): the pass takes about 117 cycles in
       this design, so the lead is margin here
   * - R3
     - medium
     - With the k-cycle stagger on step commands only, the lockstep diagonal
       reads would sum diagonals of different users, and tiles 1 to 3 would
       write broadcasts at addresses from their delayed timeline.
     - Diagonal-pass commands take the same k-cycle delay. Broadcasts carry
       slot and user, and the estimate file is written and bypassed by that
       tag.
     - ``vectors`` case ``diag`` (diagonals that differ per cluster, pass
       overlapping old-slot steps), checked through the LLRs
   * - R4
     - medium
     - If tile k's last products met the ring word in the same cycle, each ring
       stage summed five or six operands, about 750 ps at SS against 747 ps.
     - Tile k registers its local partial in cycle 4 + k and adds it to the
       ring word in cycle 5 + k, so the ring stage holds one adder. The loop
       is 12 cycles.
     - placed tile at SS (local partial register through the ring adder) and
       the ``loop`` run
   * - R5
     - high
     - A core reset alone in mid-slot cleared the pass state while the front
       end kept sending the old slot's words, which filled the buffer and hung
       every link. A reset between a word's two beats misassembled the next
       word.
     - After a core reset the receivers discard and count beats until the
       first Gram beat of a slot and resume there.
     - ``reset_core``, in mid-slot and between the two beats of a word; LLRs
       exact from the next slot on, discard counts checked
   * - R6
     - medium
     - One lost or corrupt matched-filter beat left an RE in three tiles only.
       It never started, and the queue filled and stalled all links.
     - Words are placed by RE tag. A later tag on the same link marks the
       earlier RE lost, and the sequencer retires it in all tiles with erasure
       beats and a count.
     - ``errors`` (a corrupt kind field on every link, lost half-words, a
       lost high half followed by a corrupt low half) and ``vectors`` case
       ``faults``
   * - R7
     - medium
     - One modulation-order register served two slots in flight, so REs that
       straddle a modulation change got LLRs of the wrong order.
     - Per-user configuration is held in two banks selected by the RE's slot
       bit.
     - ``backpressure`` and ``vectors`` case ``modchange`` (256-QAM to QPSK
       at a slot change with both slots in flight)
   * - R8
     - high
     - With the array against the west edge, each strip end had to take 260
       link pins in about 198 M4 slots, and pins beside T0 and T1 could not
       escape.
     - A west strip of about 25 um along the whole west edge holds the 520
       link pins and the link front end.
     - top floorplan pin placement and the floorplan check in CI
   * - R9
     - medium
     - The ECO 1 clip needs about 300 ps at SS against a 150 ps reserve in a
       stage on the frozen loop.
     - Rounding moves into the second multiply stage, and the last head stage
       holds only saturation with at least 320 ps of setup slack.
     - head placement at SS: slack at the broadcast register
   * - R10
     - medium
     - At 125 um the tile reaches 47 to 48% after scan, hold buffers and taps,
       and the head about 57%. Choosing L on synthesized counts can pick an L
       that places near 28,000 cells.
     - Partitions are sized from projected placed area, and L is chosen on
       placed counts.
     - first placement of the tile at L = 2 and L = 3, utilization in the run
       table, floorplan check in CI
   * - R11
     - low
     - With one source point a bump the top's drop is about 2.0%, all of its
       share.
     - The 3% is shared as 0.5% in each partition and 2.5% in the top, and
       each bump feeds several points along its straps.
     - static IR at each level with the bump sources
   * - R12
     - low
     - The top's own cells had no M1/M2 rails or M5/M6 straps, so placement
       failed the unconnected-supply check.
     - The strips and channels get rails and straps, stopped at the
       partitions and joined to M7.
     - ``check_power_grid`` in the top flow
   * - S1
     - high
     - A core reset in mid-slot n, before any Gram beat of n + 1. The receivers
       resume at the first Gram beat of n + 1, but the rest of Gram n + 1 may
       interleave with words of slot n, which are then stored. Nothing will
       start them, so after 64 words the buffer is full and every link hangs.
     - After a reset a receiver keeps the slot bit of the Gram beat it
       resumed at and discards matched-filter words until one carries that
       slot bit.
     - ``reset_core``
   * - S2
     - high
     - The diagonal pass switched the configuration bank while the old slot
       was running, so register writes landed in the running slot's bank and
       changed the LLRs of its remaining REs without a flag.
     - Configuration banks are addressed by slot bit. A bank is committed by
       a register write, writes to a committed bank are rejected and counted,
       and a slot's REs start only once its bank is committed. The commit
       clears when the slot drains.
     - ``regs`` and ``backpressure``
   * - S3
     - high
     - A core reset between the links' first Gram beats of a slot makes one
       receiver resume a slot later than the others. No slot is ever complete
       in all tiles, and the block hangs.
     - The sequencer compares the slot bits at which the receivers resumed.
       Receivers that resumed at the earlier slot drop it and resume at the
       next one, without stalling their links.
     - ``reset_core`` (skewed links)
   * - S4
     - high
     - A Gram beat of slot n + 2 offered right after slot n + 1 started is
       held until slot n drains. REs queue behind it and one waits about 800
       cycles against 488. If slot n's last RE was also lost on that link, the
       tag that would report the loss is stuck behind it.
     - The interface allows the next slot's first Gram beat only after 16 REs
       of the current slot on that link.
     - ``latency`` (Gram sent at the earliest legal point)
   * - S5
     - high
     - An RE lost on link 0 is retired while link 2 lags behind. Its word then
       reaches tile 2, is stored and can never start, so its buffer entry is
       never freed.
     - An RE is retired only after every link has passed its tag, and a
       receiver drops a word whose tag is at or before the last one it took.
     - ``errors`` (lost RE with a lagging link)
   * - S6
     - high
     - One missing Gram beat leaves a slot incomplete, so its pass never runs,
       64 words fill the buffer and the block hangs until a reset.
     - A matched-filter word of a slot whose Gram is incomplete on that link
       marks the slot lost. Its REs are erased and counted and the block
       resumes at the next slot.
     - ``errors`` (missing Gram beat)
   * - E1
     - high
     - A new ECO 2 flip-flop hung on the nearest clock leaf can sit behind a
       clock gate of the estimate file. It then keeps the bit of an earlier
       step while its gate is shut, so an active layer's operands are zeroed.
       Scan shift opens every gate and does not show it.
     - Each new flip-flop takes the clock net of the registers that it works
       with in the patched RTL, on the nearest leaf of that net. The bit
       stays with its step context beside the context's y, one flip-flop for
       each of the three contexts. Two flip-flops by step parity cannot hold
       it, because the half-0 word is read two cycles after the command,
       while up to two earlier steps still use their bits.
     - ECO ``layers`` (lone REs whose steps alternate active and inactive
       layers on each step accumulator and context, then saturating
       traffic), ECO ``vectors`` case ``eco_layers``
   * - E2
     - medium
     - Zeroing every operand of an inactive step gates 2 x 48 + 24 = 120 bits
       at L = 2, about 130 cells a tile, beyond the 100-cell room. The 48
       estimate gates would sit after the bypass mux in the loop's cycle 2
       and do nothing, since a zero Gram entry already zeroes the product.
     - Only the Gram entries, ahead of the lanes' Booth digit registers, and
       the matched-filter entry, ahead of ``step_y``, are forced to zero
       (72 bits).
     - ECO ``layers`` and ``vectors``, and synthesis of the patched step
       scheduler alone: 84 cells more, 3 of them flip-flops
   * - E3
     - medium
     - Running the same configurations with variant ``eco`` named no start
       database, so a legalization that moves 260 tile cells or a clock
       buffer would still pass.
     - Each level of the ECO revision has its own configuration
       (``signoff/variant/LEVEL.eco.toml``) with the same locked limits, a
       [frozen] table on the base's routed database and its own goals,
       among them added and moved cells within 1%.
     - function sign-off of the ECO revision at every level (design, bench,
       coverage, mutants)
   * - E4
     - high
     - After a core reset in mid-slot, receivers that take everything from
       the next slot's first Gram beat also take the rest of the old slot's
       matched-filter words, which hang the buffer or leave as wrong LLRs
       without a flag.
     - Already fixed by S1: the receiver keeps the slot bit of the Gram word
       it resumed at and discards matched-filter words until one carries it.
     - ``reset_core`` in both revisions, with one layer off in every slot in
       the ECO revision
   * - E5
     - high
     - A lost Gram beat leaves a bank incomplete, so the diagonal pass never
       runs and the links stall. In the ECO revision a stale word would also
       give a stale layer-active bit.
     - Already fixed by S6: the slot is lost, its REs are erased and counted,
       and the block resumes at the next slot.
     - ``errors`` (missing Gram beat) in both revisions, with one layer off in
       every slot in the ECO revision, and ECO ``vectors`` case
       ``eco_lostslot``
