Specification
=============

Pelister-MUD is one instance of the uplink MIMO detector of the radio-unit
baseband chip. It detects eight layers (users) from 64 receive antennas in
four clusters of 16, over up to 48 resource blocks, by two Gauss-Seidel sweeps
per resource element (RE) starting from a zero estimate. It is built in ASAP7
at 909 ps (1.1 GHz at SS, 0.63 V, 100 C) as three levels: the cluster tile
``mud_tile`` (hardened once, placed four times), the head ``mud_head``
(hardened, placed once) and the top ``mud_top``, which holds the RE sequencer,
the register port, the link front end, the LLR stage, the ring and the
broadcast spine. Ports, beats and registers are specified in the interface
document.

Algorithm
---------

For RE r, user u and cluster c, one step computes

.. code-block:: text

   s_u = sum over c of ( y_cu - sum over j != u of G_cuj * x_j )
   x_u = s_u * (1 / D_u),   D_u = sum over c of G_cuu

G_c is the cluster's partial Gram matrix for the RE's precoding group (four
resource blocks, 12 groups) and y_c its matched-filter vector. Tile c forms
the term in parentheses (its local partial sum), the ring adds the four local
partial sums, and the head scales the sum by the reciprocal of the summed
diagonal and broadcasts the new estimate to all tiles. Each RE gets 16 steps:
users 0 to 7 (first sweep), then users 0 to 7 again (second sweep). Estimates
start at zero, and a step uses the newest estimate of every other user. The
second-sweep estimate of user u is final and gives the LLR beat of user u.

Arithmetic
----------

All arithmetic is exact integer arithmetic on the formats below, and the
reference model (``model/mud_model.py``) is bit-exact with the RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - Gram entry G_cuj
     - complex, 12-bit I and Q, 10 fraction bits relative to y and x
   * - matched-filter entry y_cu, estimate x_u
     - complex, 12-bit I and Q, 512 is 1.0
   * - local partial sum P_c
     - complex, 28 bits a part
   * - ring sum S
     - complex, 30 bits a part
   * - diagonal sum D_u
     - 14 bits signed
   * - reciprocal R_u, SINR term T_u
     - 16 bits unsigned each

The local partial sum of tile c is

.. code-block:: text

   P_c = (y_cu << 10) - sum over j != u of G_cuj * x_j

with the complex product (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Each part
fits 28 bits (``|y << 10| < 2^21`` and seven products below 2^23 each), and the
ring sum S = P_0 + P_1 + P_2 + P_3 fits 30 bits.

The diagonal sum D_u is the sum over the clusters of the in-phase part of
G_cuu. The quadrature part of a diagonal entry is ignored. The reciprocal is
R_u = 65535 when D_u <= 0, else min(65535, floor(2^25 / D_u)). The SINR term
is T_u = max(D_u, 0). D_u is the post-equalization SINR of user u up to the
noise power, which software folds into the user's LLR scale.

The new estimate is computed for each part as

.. code-block:: text

   x_u = sat12( (S * R_u + 2^24) >> 25 )

with an arithmetic shift and saturation to -2048 and 2047, so rounding is half
up.

LLRs
~~~~

The LLRs of user u are computed from its final estimate, its SINR term and the
modulation order m and scale s_u of the configuration bank of the RE's slot
bit. With n = m + 1 bits per part and the half-spacing A = 362, 162, 79, 39 for
QPSK, 16-QAM, 64-QAM and 256-QAM (the unit-power constellation at 512 is 1.0),
each part v (``a = |v|``) gives the max-log distances of the Gray-mapped PAM:

.. list-table::
   :header-rows: 1

   * - n
     - distances d_0 .. d_(n-1)
   * - 1
     - v
   * - 2
     - v, 2A - a
   * - 3
     - v, 4A - a, 2A - \|a - 4A\|
   * - 4
     - v, 8A - a, 4A - \|a - 8A\|, 2A - \|\|a - 8A\| - 4A\|

Distance i of the in-phase part gives LLR 2i and distance i of the quadrature
part gives LLR 2i + 1, which is the bit order of the modulation mapper. The
weight is w = min(65535, (T_u * s_u) >> 6) and each LLR is
sat((d * w + 2^15) >> 16), saturated to -127 and 127. LLRs from 2n to 7 are
zero.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - content
   * - tile
     - link receiver
     - beat decode by kind, two-beat assembly of the matched-filter word, Gram
       bank writes with a word count per bank, buffer writes by RE tag,
       resynchronization after reset, error pulses
   * - tile
     - Gram banks
     - two ``fakeram_256x128``, one per slot bit, 12 groups of 16 words
   * - tile
     - matched-filter buffer
     - one ``fakeram7_64x256``, 64 REs, placed by RE number [5:0]
   * - tile
     - estimate file
     - 8 slots x 8 users x 24 bits in flip-flops, L read ports, one write port
   * - tile
     - step scheduler and lanes
     - Gram row and matched-filter reads, term packing, L complex 12-bit MACs
       in two stages, two step accumulators, local partial register
   * - tile
     - ring stage
     - one adder of the local partial sum to the passing ring word
   * - head
     - diagonal and reciprocal
     - D_u from the diagonal pass, iterative reciprocal, ``fakeram7_128x64``
       table holding both slot bits (96 of 128 words)
   * - head
     - finalize
     - reciprocal multiply in two stages with rounding, saturation, broadcast
   * - head
     - SINR and LLR
     - max-log LLRs up to 256-QAM, erasure beats, LLR FIFO of 16 beats
   * - head
     - slot configuration
     - modulation order and scale per user in two banks, selected by slot bit
   * - top
     - link front end
     - input register and skid buffer at the west edge, matched pipeline to
       the four tiles
   * - top
     - RE sequencer
     - alignment after reset, bank states and diagonal pass, arrival
       tracking, RE start and loss, round-robin step issue, LLR credits
   * - top
     - register port
     - four-phase handshake in ``reg_clk``, crossing into ``clk``,
       configuration and status registers
   * - top
     - LLR stage
     - two-entry output buffer at the east edge

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - words used
     - written by
     - read by
   * - Gram bank 0 and 1 (each tile)
     - ``fakeram_256x128``
     - 192 per slot
     - link receiver, Gram beats of the bank's slot bit
     - step rows (two words a step), diagonal pass
   * - matched-filter buffer (each tile)
     - ``fakeram7_64x256``
     - 64
     - link receiver, one word per RE
     - one read a step
   * - reciprocal table (head)
     - ``fakeram7_128x64``
     - 96
     - diagonal pass, word {bank, group, user pair}
     - finalize, one read a step

A Gram word holds row u, half h of group g at address 16g + 2u + h, with
columns 4h to 4h + 3 in bits [95:0] and the spare bits [127:96] as received.
A matched-filter word holds the eight users' entries in bits [191:0], the RE
tag in bits [205:192] and the group in bits [209:206]. A reciprocal word holds
{T, R} of user 2i + 1 in bits [63:32] and of user 2i in bits [31:0] at address
{bank, group, i}.

Every macro port is single-ported. In the matched-filter buffer a step read
wins over a link write, which waits in the receiver, so that the four tiles
stay in lockstep whatever their links do. The Gram banks see no conflict,
because a bank is written only while no RE of its previous slot runs and the
diagonal pass reads it only after its Gram is complete. In the reciprocal
table a finalize read wins over a pass write, which waits in a small buffer.

Step schedule
-------------

Eight REs are in flight, one per estimate slot. The sequencer visits the slots
in a fixed round-robin order and issues each occupied slot's next step. The
terms of a step for user u are ordered by column j = u + 1, u + 2, ..., u + 6
(modulo 8), then j = u - 1, the dependent term, last.

A tile takes a step command at its port in cycle T. It reads the two Gram
words of the row in cycles T + 1 and T + 2 and the matched-filter word in cycle
T + 1, so the step's terms can enter operand select from cycle T + 4. The terms
of all steps form one stream in command order. In each cycle the L lanes take
the next L terms whose step has reached T + 4, so one lane cycle can hold the
last term of one step and the first term of the next. Each tile therefore
keeps two step accumulators. A step's accumulator is seeded with y << 10 by its first term
and read by its last. The sequencer mirrors this rule, so it knows the cycle
of every term. The tile holds three step contexts, and the sequencer keeps
four rules:

- Step commands are at least two cycles apart, because a step reads the Gram
  bank in cycles T + 1 and T + 2.
- The step issued three commands earlier has its last term at operand select
  by cycle T + 2.
- A step's last (dependent) term is at operand select at least 12 cycles after
  the last term of the RE's previous step.
- The first term of an RE's first step is at operand select at least 12
  cycles after the last term of the previous RE in the same estimate slot.

A first step forces its estimate operands to zero, bypass included, and
clears the slot's valid bits as its first term enters operand select, so a
late broadcast of the slot's previous RE cannot become valid again.

The lanes form -G_cuj * x_j with the Gram entry Booth-recoded in operand
select and the partial products reduced to two carry-save rows in the second
stage. Step accumulators and the local partial register stay in carry-save
form, 30 bits wide, and the ring stage resolves them with one 3:2 level and
one adder, so the ring word at the ports is exact.

A step costs 7 / L lane cycles, so a round over the eight slots takes 56 / L
cycles (28 at L = 2, 18.7 at L = 3) and an RE takes 112 / L cycles of lane
time. The per-user ring loop, from one new estimate leaving the head to the
next estimate of the same RE, follows the loop table.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - operation
   * - 0
     - head
     - new estimate x_u leaves the broadcast register
   * - 1
     - spine
     - head to array centre, registered at every tile's broadcast input
   * - 2
     - tile 0
     - operand select (the newest estimate bypasses the file), multiply stage 1
   * - 3
     - tile 0
     - multiply stage 2
   * - 4
     - tile 0
     - lane sum, step accumulate, y - sum, local partial register
   * - 5
     - tile 0
     - ring add (ring input is zero), ring register
   * - 6, 7, 8
     - tiles 1, 2, 3
     - ring add of the local partial registered a cycle earlier, ring register
   * - 9
     - head
     - ring input register, after the hop along the centre channel
   * - 10, 11
     - head
     - multiply by the reciprocal, rounding folded into the second stage
   * - 12
     - head
     - saturation, broadcast register

The loop is 12 cycles against the 16-cycle limit, and shorter than the round
at both values of L. In port terms, a step whose last term is at operand
select in tile 0 in cycle T has its broadcast valid at the head's ``bc_*``
ports in cycle T + 11, and a term can use that estimate at operand select from
cycle T + 12. The sequencer issues each step so that its dependent term comes
no earlier than that. The sequencer delays tile k's commands by k cycles, so
tile k is a replica of tile 0 delayed by k cycles. Tile k registers its local
partial in cycle 4 + k and adds it to the passing ring word in cycle 5 + k.
The broadcast reaches all tiles in the same cycle and carries its slot and
user, and each tile writes the estimate file by that tag and selects the
bypass by comparing it with the operand's slot and user.

Head pipeline
~~~~~~~~~~~~~

The head's ring input register loads in cycle 9, but its tag also drives the
reciprocal table's address in that cycle, so the table word is out in cycle
10 when the multiply starts. The 30-bit sum is clamped to 25 bits before the
multiply, which is exact because every reciprocal below saturation is at
least 4096. The multiply is a Booth and carry-save tree over cycles 10 and 11
with the rounding constant on its last row, and cycle 12 holds only the
saturation and the broadcast register. A final estimate reaches the LLR FIFO
four cycles after its broadcast.

The LLR FIFO holds 16 beats in 15 entries and an output register, which
drives ``llr_data`` and ``llr_valid`` from flip-flops. A beat written while
the FIFO is empty is loaded into the output register at the end of that
cycle and offered in the next, so the register adds no cycle of latency.
``llr_ready`` enables only the output register and the read pointer.

The top's LLR stage at the east edge holds two beats, written and read by
pointer, and ``llr_data`` is selected between them by the read pointer. A
beat from the head is offered on ``llr_valid`` in the next cycle, and the
head's ``llr_ready`` is high while an entry is free. The top's ``llr_ready``
reaches only the read pointer and the count, because it arrives late in the
cycle (450 ps of outside delay) and enabling the 96 data registers from it
missed timing.

The head keeps each estimate slot's RE tag in two registers, because the RE
start command for a slot can arrive while the slot's previous RE still has
final steps on the ring. The start must come after the previous RE's
second-sweep step of user 0 has left the ring input, and no later than the
new RE's first step. A pass command comes no later than its first diagonal
word and selects the table half that is written. Users 2i and 2i + 1 of a
group arrive in that order, as the tiles' walk sends them, and the head
writes their word once both reciprocals are ready. A pending table write
holds one word, which suffices because step words reach the head at least two
cycles apart at up to three lanes.

Diagonal pass
~~~~~~~~~~~~~

Once a slot's Gram is complete in all four tiles, the sequencer sends the
diagonal-pass command for the slot's bank to the tiles (with the same k-cycle
delay) and to the head. Each tile walks groups 0 to 11 and users 0 to 7, reads
the Gram word that holds G_cuu, and puts its in-phase part into the ring in a
cycle in which its local partial register holds no step sum. Because tile k
replicates tile 0, the four tiles add the same diagonal into the same ring
word. The head forms R_u and T_u and writes a word per user pair into the
table half of the bank. Steps take L / 7 of the ring cycles, so the 96
diagonal words need 96 / (1 - L / 7) cycles, 134 at L = 2 and 168 at L = 3.
With the head's reciprocal pipeline the pass ends within 224 cycles, which is
the Gram lead that the interface requires.

Throughput and latency
----------------------

A slot of 48 resource blocks holds 8064 REs (576 subcarriers x 14 symbols) in
0.5 ms, so the instance needs 16.1 M RE/s. One RE every 112 / L cycles at
909 ps gives 19.6 M RE/s at L = 2 and 29.3 M RE/s at L = 3.

The latency from an RE's last matched-filter beat at the west edge to its last
LLR beat at the east edge is budgeted at one RE per 112 / L cycles and
``llr_ready`` high.

.. list-table::
   :header-rows: 1

   * - item
     - L = 2
     - L = 3
   * - west input register, link pipeline, receiver, buffer write
     - 6
     - 6
   * - arrival report to the sequencer, decision, reads ahead of the first step
     - 6
     - 6
   * - wait for the free slot's turn (one round at most)
     - 28
     - 19
   * - sixteen steps (15 rounds and one loop)
     - 432
     - 292
   * - SINR and LLR of the last user, FIFO, east output buffer
     - 7
     - 7
   * - total
     - 479
     - 330
   * - limit, 896 / L + 40
     - 488
     - 338

RE flow
-------

Matched-filter words arrive in RE order on each link, with gaps where REs were
lost. Each tile reports every word that it stores with its RE tag, and the
sequencer keeps, for each tile, the last tag taken (its progress) and, for each
buffer entry, whether the tile holds a word there and that word's whole tag.
The entry gives RE number bits [5:0], so the record keeps the slot bit and
bits [12:6]. A word is therefore placed by its own RE, however far ahead of
the head-of-line RE a gap on its link has put it. Words that the sequencer
drops (late words of an ended slot, and words at or beyond the RE count)
are freed by one command per entry, and a free waits in a bit per tile and
entry until it is sent, so none is lost.

REs start in RE order. The head-of-line RE of the current slot is decided once
every tile's progress has passed it. If all four tiles hold it with one group
below 12, it starts in the next free estimate slot of the round, provided that
its slot's diagonal pass is done and its configuration bank is committed.
Otherwise it is lost: the tiles that hold it free its entry, the head sends its
eight beats with the erasure flag, and ``LOST_RE`` increments. Because an RE is
retired only after every link has passed its tag, a late word for it from a
link that has sent a later word of the slot is dropped as stale.

The sequencer decides from flags registered a cycle ahead, and makes no
decision in the cycle after one, so no command follows a start, step or
erase in the next cycle and a head-of-line decision comes at most every four
cycles. The paced latency run measures 261 cycles at L = 2 against the
budget's 479, because its REs rarely wait a whole round for a slot.

A slot ends when the head-of-line reaches the slot's RE count
(``BANK{b}_RE_COUNT``), after the tiles have freed any word of the slot still
held at or beyond it. While it frees them the head-of-line steps on past
the RE count, and its 13-bit RE number wraps from 8191 to 0 if words of the
slot keep it stepping; the slot stays complete from its first such step
until it ends, so none of its REs is decided twice. The slot has drained
when its last RE has finished or been erased. Its bank then reopens for the Gram of the slot after next, and
its configuration bank's commit bit clears. A word of the slot that reaches
the sequencer in the cycle in which the slot ends, or in any cycle after it
until eight cycles after its bank has reopened, is dropped and freed,
whatever its RE number.

A matched-filter word of a slot whose Gram is still incomplete on that link
marks the slot lost, and so does a current slot whose Gram is incomplete once
every link has passed its first RE. A lost slot gets no diagonal pass. Its
erasures, like a slot's REs, wait for its bank's commit. Each of its REs is
then erased in turn up to its own RE count, ``LOST_SLOT`` increments once,
its drain clears its own commit, and the block resumes at the next slot.

A final step is issued only with an LLR credit in hand, and an erasure only
with eight. The sequencer holds 16 credits, the FIFO depth, and gets one back
for each beat that leaves the head, so the FIFO never overflows. When credits
run out the sequencer stops issuing, and steps already in flight complete.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``clk``
     - core clock
     - 909 ps in ``func``, 10 ns in ``shift``
   * - ``reg_clk``
     - register-port clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``, ``reg_rst_n``
     - resets of the two domains, active low
     - synchronized in the top, synchronous inside every level
   * - ``func``, ``shift``
     - modes
     - ``func`` holds ``scan_en`` at 0 by case analysis, ``shift`` leaves it free and times it at the shift rate

Every flip-flop has a synchronous reset or none, because ASAP7's scan
flip-flops have no asynchronous reset. Each reset is synchronized by two
flip-flops in the top. The synchronized core reset then passes one more
register before it is used, with a copy beside each partition's ``rst_n`` pin
and one for each group of the top's units (link front ends, sequencer and
command delays, LLR stage, register port). A single register had driven all
five partitions across the die in one cycle and left 1.3 ps of setup slack in
flat timing. Every unit still leaves reset in the same cycle as every other.
The minimum length of each reset, alone and together, what a reset of one
domain alone does, and when the ports follow a reset, are given with the ports
in the interface document. Behaviour after a reset does not depend on the
power-up state, because every valid bit, pointer, state and handshake
flip-flop is reset and any register without a reset is loaded before its
value is used. The only clock-domain crossings are in the register port:
two-flop synchronizers for the request and acknowledge, and qualified data for
address, write data and read data.

Floorplan and clocking
----------------------

The top is a rectangle of about 620 x 310 um, long west to east. A west strip
of about 25 um holds the 520 link pins and the link front end. The four tiles
form a 2 x 2 array east of it: T0 north-west in N, T1 south-west in FS, T2
south-east in S and T3 north-east in FN, so that every tile's south edge faces
the centre channel and the four ring and broadcast groups meet where the
centre channel crosses the column channel. The head stands east of the array,
centred on the centre channel, with its ring and broadcast pins on its west
edge and its LLR pins on its east edge. The RE sequencer sits in the centre
channel between the array centre and the head, and the eastern 40% of the top
holds the LLR stage. Channels between partitions are 12 um, and the north and
south strips (about 20 um) carry the links of T0 and T3 and of T1 and T2.

Each partition builds its own clock tree from its ``clk`` pin to one
insertion-delay target shared by the tile and the head, with the SRAM clock
pins on the register tree. The top tree drives the five partition clock pins
and the top's registers, balanced with the partitions' insertion delays.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top's own cells have M1 and M2 rails and M5 and M6 straps, stopped
at the partitions. M7 straps cover the whole die and join the M6 straps of
both levels, and M8 and M9 straps lie above, fed at M9 under a bump grid of
50 um per rail. The static drop limit of 3% per rail is shared as 0.5% inside
each partition and 2.5% in the top. SRAM power for analysis is 3 mW per
``fakeram_256x128`` or ``fakeram7_64x256`` and 1.5 mW per ``fakeram7_128x64``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - first estimate
     - macro area
     - utilization
     - core
   * - tile
     - 22,000
     - 22,000 at about 0.12 um2
     - 4,365 um2 (two 16.72 x 84 um banks, one 33.25 x 46.8 um buffer)
     - 46%
     - (2,640 + 4,365) / 0.46 = 15,230 um2, about 123 um square
   * - head
     - 21,000
     - 18,000
     - 361 um2 (one 16.72 x 21.6 um table)
     - 52%
     - (2,160 + 361) / 0.52 = 4,850 um2, about 50 x 97 um
   * - top
     - 25,000 of its own
     - 9,000 of its own
     -
     -
     - about 620 x 310 um

The cell counts are placed counts with scan flip-flops, hold buffers and
repair, without taps and fill. The cores were sized from the first
estimates, and the outlines were fixed at RTL freeze (tile 17,289.5 um2,
head 6,954.7 um2, top 629.10 x 314.55 um). The planned sizes were then
corrected from the placed counts at RTL freeze (tile 21,357 at L = 2, head
20,931, top about 25,000), about 130,000 cells in all. The first estimates
of the head and the top left out the head's 16-beat LLR FIFO and, at the
top, the link front end (three two-entry skid stages of 129 bits on each of
the four links, 3,108 flip-flops) and the sequencer's arrival records (1,092
flip-flops). The link mends grew the tile's receivers by about 410
flip-flops each and the sequencer's arrival records to a group and an RE
number record per tile and buffer entry, so the tile's outline became
134.46 x 133.92 um (18,006.9 um2 at 46% placed utilization) and the top
synthesizes to 36,629 cells, buffers and ties aside. The sign-off setting
of cells at each level, of which sign-off allows 1.5 times, is twice the
first estimate for the tile (44,000) and the head (36,000), and the planned
25,000 for the top.

ECO design-in
-------------

ECO 1 clips each new estimate to its user's constellation box in the head's
cycle-12 stage, which holds only saturation and keeps at least 320 ps of setup
slack at SS. The slot configuration banks sit next to it, so the clip taps the
modulation order of the RE's own slot. ECO 2 uses one spare bit of the Gram
word, which the receiver already writes and the bank already reads out, and
the lane operand path keeps at least 60 ps of slack.

ECO revision
------------

The ECO revision is the base design with two functional changes: the head
clips every new estimate to its user's constellation box, and each tile reads
a layer-active bit from the Gram rows. Ports, registers, formats, the step
schedule and the 12-cycle loop are those of the base revision. The revision's
RTL, reference model and testbench are the base ones with the patches in
``eco/`` applied.

Constellation clip
~~~~~~~~~~~~~~~~~~

Each part of a new estimate is clipped to the box of its user's modulation
order m, taken from the configuration bank of the RE's slot bit like the
LLR settings:

.. code-block:: text

   x_u = clip( sat12( (S * R_u + 2^24) >> 25 ), B_m )
   clip(v, B) = min(B, max(-B, v)),   B_m = (2^(m + 1) - 1) * A

.. list-table::
   :header-rows: 1

   * - order
     - A
     - box half-width B_m
   * - QPSK
     - 362
     - 362
   * - 16-QAM
     - 162
     - 486
   * - 64-QAM
     - 79
     - 553
   * - 256-QAM
     - 39
     - 585

B_m is the outermost amplitude of the Gray-mapped PAM that the LLR units
assume. The in-phase and quadrature parts are clipped separately, in cycle 12
ahead of the broadcast register, and every box lies inside the 12-bit range,
so the clip also does the saturation. The clipped estimate is the one that is
broadcast, so it is the value that later steps of the RE use in both sweeps
and the value from which the LLRs of a final estimate are formed.

Layer-active bit
~~~~~~~~~~~~~~~~

Bit 96 of a Gram word, the lowest spare bit, is the layer-active bit of the
row's user u in group g, 1 for an active layer. The bit of the half-0 word
(address 16g + 2u) decides for the whole step, and the bit of the half-1 word
is stored and ignored. When the bit is 0, tile c forms the local partial sum
of user u's step with the step's Gram entries and its matched-filter entry
forced to zero, so P_c = 0. The estimate operands are not gated, because a
zero Gram entry already makes each product zero. The diagonal pass reads the
diagonal entries as in the base revision, so R_u and T_u do not depend on the
bit.

The tile takes the bit from the half-0 word, which it reads in cycle T + 1,
and keeps it in the step's context, so each of the three contexts holds the
bit of its own step. The Gram operand of every lane and the y of the step are
forced to zero from that context, ahead of the Booth digit registers and of
the step's y register.

.. list-table::
   :header-rows: 1

   * - bits of user u in the RE's group
     - outcome
   * - 0 in every cluster
     - S = 0, so x_u is zero after both sweeps, and its products in the
       other users' steps are zero
   * - 0 for every user
     - every estimate stays zero. The RE gives its eight LLR beats as usual,
       without the erasure flag, and each is the beat of a zero estimate:
       LLRs 0 and 1 are zero, and LLRs 2i and 2i + 1 above them take the
       distance d_i at v = 0 (d_1 = 2^(n - 1) A, d_2 = -2^(n - 2) A,
       d_3 = -2A) with the user's weight w
   * - half 0 and half 1 differ
     - half 0 decides
   * - differ between clusters
     - the tiles whose bit is 0 contribute a zero partial sum and the others
       their partial sums, so S is the sum over the active clusters, scaled
       by R_u of the full diagonal sum
   * - differ between groups or slots
     - each step reads the bit of its own group from its own bank, so every
       RE uses the bits of its group and slot

The base revision stores bit 96 with the rest of the spare bits and ignores
it.
