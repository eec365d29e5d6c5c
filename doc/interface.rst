Interface
=========

The detector ``mud_top`` has four cluster links on its west edge, one LLR
stream on its east edge, a register port on its north edge, and the core
clock, reset and scan ports on its south edge. All ports except the register
port are synchronous to ``clk``. The register port is synchronous to
``reg_clk``, which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``lnk{k}_data`` (k = 0..3)
     - in
     - 128
     - ``clk``
     - link beat
   * - ``lnk{k}_valid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``lnk{k}_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when valid and ready are both high
   * - ``llr_data``
     - out
     - 96
     - ``clk``
     - LLR beat
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - LLR beat offered
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - LLR beat taken when valid and ready are both high
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low, synchronized inside
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - scan chain outputs

Both valid/ready interfaces follow the usual rule: a sender that raises valid
holds its data and valid until the beat is taken. ``lnk{k}_ready`` and
``llr_valid`` are low from the fourth ``clk`` edge after ``rst_n`` falls to the
third edge after it rises; ``lnk{k}_ready`` can be high from the fourth.

Number formats
--------------

A complex entry (Gram entry, matched-filter entry, estimate) is 24 bits: the
in-phase part in bits [11:0] and the quadrature part in bits [23:12], each a
12-bit two's complement integer. Gram entries carry 10 fraction bits relative
to matched-filter entries and estimates, which share one scale. An estimate of
512 is 1.0, the average power of every constellation.

Link beats
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:126]
     - kind: 01 Gram, 10 matched filter low half, 11 matched filter high half, 00 corrupt
   * - [125:112]
     - index: a Gram word address or an RE tag
   * - [111:96]
     - reserved bits
   * - [95:0]
     - payload, four complex entries, entry e in bits [24e+23:24e]

A Gram beat's index is {slot bit, 5'b0, word address}. The word address of
row u, half h of group g is 16g + 2u + h (0 to 191). Half h holds columns
4h to 4h + 3 of the row. The whole 128-bit beat is written to the bank, so
bits [127:96] of each Gram word are the spare bits as received.

A matched-filter word is sent as two beats with the same index, the low half
(users 0 to 3) first and then the high half (users 4 to 7), with no other beat
of that link between them. The index is the RE tag {slot bit, RE number}. The
RE number counts 0, 1, 2 and so on within the slot, in the order that the REs
are sent. Reserved bits [99:96] of the low half carry the RE's precoding group
(0 to 11). Other reserved bits of matched-filter beats are ignored.

The slot bit is the slot number modulo 2 and selects the Gram bank, the half of
the reciprocal table and the configuration bank.

Link rules
----------

A link sends, for every slot, the slot's 192 Gram words, word address 0 first
and the rest in any order, and then the slot's matched-filter words in RE
order. Word address 0 comes first because a receiver resumes there after a
reset. A matched-filter word belongs to the slot whose Gram that link has
started on the bank of its slot bit. The following rules must hold on every
link:

- All 192 Gram words of slot n are sent at least 224 cycles, counted between
  the ``clk`` edges that take them, before the first matched-filter beat of
  slot n on any link (the Gram lead).
- The first Gram beat of slot n + 1 is sent only after at least 16 REs of
  slot n, or all of them if slot n has fewer, have been sent on that link.
- Gram beats of slot n + 1 may be interleaved with matched-filter beats of
  slot n. A Gram beat for a bank whose previous slot has not drained is held
  inside the block, which takes up to six more beats of that link before
  ``lnk{k}_ready`` falls, until that slot has drained.

What the block does when a rule is broken, or a beat is lost or corrupted:

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - kind field 00
     - beat dropped, counted in the link's corrupt count
   * - a Gram beat whose word address is 192 or more, or whose index bits
       [12:8] are not zero
     - beat dropped, counted in the link's corrupt count
   * - a Gram word sent twice
     - written again, and the later content holds. The address counts once
       toward the 192, so a repeat after the Gram is complete is held as a
       beat of the bank's next slot.
   * - a corrupt beat or a Gram beat between the two halves of a word
     - taken on its own, and the halves still form the word
   * - a matched-filter beat of another index between the two halves of a
       word
     - the low half is dropped
   * - a matched-filter word with a missing half
     - the half that arrived is dropped without a count, and the RE is lost
   * - RE numbers skipped on one link
     - each skipped RE is lost: erasure beats for all eight users, counted in the lost-RE count
   * - no matched-filter word of a slot on one link
     - every RE of the slot is lost once that link delivers a word of a
       later slot, and the slot waits until then. If the slot's Gram is
       incomplete on that link, the slot is lost as below.
   * - a matched-filter word whose RE number is at or beyond the slot's
       ``RE_COUNT``
     - dropped without a count when the slot ends
   * - a matched-filter word whose group is 12 or more, or differs from the
       group of the same RE on another link
     - the RE is lost
   * - a matched-filter word whose RE number is at or below that of the last
       word accepted on that link for the same slot
     - dropped, counted in the link's stale count
   * - matched-filter beat of a slot whose Gram is incomplete on that link
     - the slot is lost: every RE of the slot is erased and counted in the
       lost-RE count, the lost-slot count increments, the block resumes at
       the next slot
   * - matched-filter beat of a slot whose Gram that link has not started
     - discarded and counted in the link's discard count, and the slot is
       lost as above once that link delivers a word of a later slot
   * - a matched-filter word of a slot that has ended
     - dropped until the slot has drained and its bank has reopened, without
       a count unless it is stale, and from then on taken as a beat of the
       bank's next slot
   * - beats after a core reset, corrupt ones included
     - discarded and counted in the link's discard count until the first
       Gram beat with word address 0. Words of the slot before the reset are
       then beats of a slot whose Gram that link has not started.
   * - receivers that resume at different slots after a core reset
     - those that resumed first drop that slot as soon as another receiver
       resumes at a later one, with no LLR beats and no lost count, and resume
       at the next slot's Gram, keeping its word 0 if they already took it;
       the beats that they discard from then on count as discards, and the
       beats of that slot that they had taken do not

LLR beats
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - eight LLRs, LLR b in bits [8b+7:8b], two's complement, -127 to 127
   * - [77:64]
     - RE tag {slot bit, RE number}
   * - [80:78]
     - user
   * - [81]
     - erasure: the RE was lost, LLRs are zero
   * - [82]
     - last: user 7's beat, the RE's final beat
   * - [95:83]
     - zero

Every RE gives eight beats, users 0 to 7 in order. Beats of different REs
interleave in the order that they finish. LLR b of a symbol follows the bit
order of the modulation mapper: b0 and b1 are the signs of the in-phase and
quadrature parts, b2 and b3 the next bits of each, and so on. LLRs past the
modulation's bits per symbol are zero. A positive LLR favours bit 0.

Register port
-------------

A transfer is a four-phase handshake in ``reg_clk``. The requester sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds
them until ``reg_ack`` rises, then lowers ``reg_req``. The block lowers
``reg_ack`` at the first ``reg_clk`` edge at which it samples ``reg_req`` low,
and the next request may start once ``reg_ack`` is low. ``reg_rdata`` is valid
while ``reg_ack`` is high after a read. A transfer takes four to five
``reg_clk`` cycles from the edge that raises ``reg_req`` to ``reg_ack`` at the
functional clocks, and at most ceil(6 T_clk / T_reg) + 4 cycles in general.
``reg_addr`` bits [1:0] are ignored, and so are ``reg_wdata`` bits [31:16].

No transfer starts while either side is in reset. A transfer whose request
is still high when the core reset ends is carried out once. A transfer that
the core finished just before its reset may still raise ``reg_ack`` up to
three ``reg_clk`` cycles after the reset is asserted. A requester that is
reset with ``reg_rst_n`` may abandon a transfer, which is then carried out
once or not at all: the block takes ``reg_we``, ``reg_addr`` and
``reg_wdata`` into registers on ``reg_clk`` at the edge where it takes the
request, and the core clock reads them only from there. ``reg_ack`` rises only while ``reg_req`` is high, so a request
withdrawn early completes without an acknowledge. ``reg_rdata`` is undefined
after a write.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` alone
     - 49 ``clk`` cycles and 45 ns
     - every core register: receivers, sequencer, pipelines, FIFO, counters,
       configuration and the core side of the register port
   * - ``reg_rst_n`` alone
     - 8 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register port, and through it the
       handshake on the core side
   * - both together
     - as above, with ``rst_n`` released at least 4 ``reg_clk`` plus 4 ``clk``
       cycles after ``reg_rst_n`` is asserted
     - everything

The ``rst_n`` length covers the reset synchronizer, the three-stage command
delay to the tiles, and the register-port acknowledge, which the
``reg_clk`` side may have sampled just before the reset and must see fall
(2 ``reg_clk`` cycles plus the synchronizer). The ``reg_rst_n`` length lets
the core finish an access it had already started (5 ``clk`` cycles) and drop
its acknowledge before the ``reg_clk`` side samples it again, also at the
10 ns ``clk`` of scan shift. A core reset alone makes the receivers discard
and count beats until the first Gram beat of a slot, and the block resumes
at that slot. A register-port reset alone leaves traffic untouched.

Each reset reaches the flip-flops through a two-flop synchronizer. The core
reset then passes one more register, a copy beside each partition and each
group of the top's units, so the ports follow it only from the fourth cycle,
as given for ``lnk{k}_ready`` and ``llr_valid`` with the ports. ``reg_ack``
is low from the third ``reg_clk`` cycle after ``reg_rst_n`` falls. In the
first three ``clk`` cycles of a core reset the ports keep what the
flip-flops held, which is arbitrary at power-up, and the power-up value of
``reg_ack`` is not an acknowledge. A link beat taken in those three cycles is
lost without a count, like any beat still in the front
end when the reset arrives, so a sender that starts together with the block
holds its valid low until then.

Registers
---------

Addresses are byte addresses. Unmapped reads return 0 and unmapped writes are
ignored; both are acknowledged. Writes to registers marked R are ignored and
acknowledged. Bits that the table does not name read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x4D55_4401
   * - 0x004
     - ``STATUS``
     - R
     - [0] every receiver has resumed at one slot since the last core reset,
       [2:1] bank b's Gram is complete on every link and its slot has not
       drained (0 for a lost slot, except while it drains),
       [4:3] bank committed, [5] diagonal pass running
   * - 0x008
     - ``LOST_RE``
     - R
     - REs erased, 16 bits, saturating
   * - 0x00C
     - ``LOST_SLOT``
     - R
     - slots erased for an incomplete Gram, 16 bits, saturating
   * - 0x010
     - ``CFG_REJECT``
     - R
     - configuration writes rejected, 16 bits, saturating
   * - 0x020 + 8k
     - ``LINK{k}_COUNT0``
     - R
     - [15:0] corrupt beats, [31:16] discarded beats, link k, saturating
   * - 0x024 + 8k
     - ``LINK{k}_COUNT1``
     - R
     - [15:0] stale words, link k, saturating
   * - 0x100 + 0x80b + 4u
     - ``BANK{b}_USER{u}``
     - RW
     - [1:0] modulation order (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM), [15:8] LLR scale; reset 0x4000
   * - 0x140 + 0x80b
     - ``BANK{b}_RE_COUNT``
     - RW
     - [12:0] REs in the slot, 1 to 8064; reset 8064
   * - 0x144 + 0x80b
     - ``BANK{b}_COMMIT``
     - RW
     - [0] write 1 to commit the bank; reads 1 while committed

Counters clear at a core reset and lag their events by one cycle. A write to
any register of bank b while bank b is committed is rejected: the register
keeps its value, ``CFG_REJECT`` increments, and the write is acknowledged.
Writing 0 to an uncommitted ``COMMIT`` has no effect. If the slot of a
committed bank drains in the cycle of a write to that bank, the write is
rejected and the commit bit clears. ``RE_COUNT`` is stored as written, and
values of 0 or above 8064 are not supported. Unused addresses inside a bank
are unmapped. A bank's commit bit clears when the slot that used it has
drained, and it can clear while up to 18 of the slot's LLR beats still wait in
the LLR FIFO and the LLR stage. A slot's REs, and the erasures of a lost slot,
start only once its bank is committed, and a slot's REs also wait for its
diagonal pass. A slot's bank must therefore be committed before the slot's
first matched-filter beat, or its REs wait and the latency limit does not
hold. A register transfer takes about 77 ``clk`` cycles
(seven ``reg_clk`` cycles), so loading a whole bank (ten transfers) takes
about 770 cycles.

Partition ports
---------------

Partition ports are registered on the receiving side unless stated. The top
delays every command to tile k by k cycles.

``mud_tile`` (instances ``u_tile0`` to ``u_tile3``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized reset (synchronous, active low)
   * - ``lnk_data``, ``lnk_valid``, ``lnk_ready``
     - in, in, out
     - 128, 1, 1
     - link beats from the front end
   * - ``cmd_valid``, ``cmd_op``
     - in
     - 1, 3
     - command: 0 step, 1 diagonal pass, 2 free entry, 3 resync
   * - ``cmd_slot``, ``cmd_user``
     - in
     - 3, 3
     - step: estimate slot and user
   * - ``cmd_entry``
     - in
     - 6
     - step, free: matched-filter buffer entry (RE number [5:0])
   * - ``cmd_group``, ``cmd_bank``
     - in
     - 4, 1
     - step: precoding group and Gram bank; diagonal pass: bank
   * - ``cmd_first``, ``cmd_final``
     - in
     - 1, 1
     - step: first step of the RE (clears the slot's estimates), second sweep
   * - ``cmd_bank_open``
     - in
     - 2
     - level: bank b may take Gram beats; low clears the bank's word count
   * - ``bc_valid``, ``bc_slot``, ``bc_user``, ``bc_data``
     - in
     - 1, 3, 3, 24
     - broadcast estimate from the head
   * - ``ring_in_valid``, ``ring_in_kind``, ``ring_in_tag``, ``ring_in_data``
     - in
     - 1, 1, 12, 60
     - ring word from the previous tile (zero at tile 0), not registered
   * - ``ring_out_valid``, ``ring_out_kind``, ``ring_out_tag``, ``ring_out_data``
     - out
     - 1, 1, 12, 60
     - ring word to the next tile or the head, from the ring register
   * - ``sts_arrive``, ``sts_arrive_tag``, ``sts_arrive_group``
     - out
     - 1, 14, 4
     - pulse: a complete matched-filter word was written, with its RE tag and group
   * - ``sts_gram_done``
     - out
     - 2
     - level: bank b holds 192 Gram words since it was opened
   * - ``sts_sync``, ``sts_sync_bank``
     - out
     - 1, 1
     - level: receiver synchronized since reset or resync, and the slot bit it synchronized to
   * - ``sts_corrupt``, ``sts_discard``, ``sts_stale``
     - out
     - 1, 1, 1
     - pulses for the link counters
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

``mud_head`` (instance ``u_head``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized reset
   * - ``ring_in_valid``, ``ring_in_kind``, ``ring_in_tag``, ``ring_in_data``
     - in
     - 1, 1, 12, 60
     - ring word from tile 3, registered at the head's ring input
   * - ``bc_valid``, ``bc_slot``, ``bc_user``, ``bc_data``
     - out
     - 1, 3, 3, 24
     - broadcast estimate, from the broadcast register
   * - ``cmd_valid``, ``cmd_op``
     - in
     - 1, 2
     - command: 0 RE start, 1 erase RE, 2 diagonal pass
   * - ``cmd_slot``, ``cmd_tag``, ``cmd_bank``
     - in
     - 3, 14, 1
     - RE start: estimate slot and RE tag; erase: RE tag; pass: bank
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - in, in, in, out
     - 1, 4, 10, 10
     - configuration banks: address {bank, user}, data {scale, order}; read data a cycle after the address
   * - ``sts_pass_done``
     - out
     - 1
     - pulse: the reciprocals of the pass are written
   * - ``llr_data``, ``llr_valid``, ``llr_ready``
     - out, out, in
     - 96, 1, 1
     - LLR beats, from the FIFO's output register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Ring word
~~~~~~~~~

``ring_*_data`` holds the in-phase sum in bits [29:0] and the quadrature sum
in bits [59:30], each a 30-bit two's complement integer. ``ring_*_kind`` is 0
for a step sum and 1 for a diagonal sum. The tag is {bank, group[3:0], final,
slot[2:0], user[2:0]} for a step and {bank, group[3:0], 4'b0000, user[2:0]}
for a diagonal sum, whose value is in the in-phase field.

ECO revision
------------

The ECO revision has the ports, beats, registers and timing of the base
revision. Two fields gain a meaning.

.. list-table::
   :header-rows: 1

   * - field
     - base revision
     - ECO revision
   * - bit 96 of a Gram beat
     - stored with the other reserved bits and ignored
     - layer-active bit of row user u in group g, 1 for an active layer,
       read from the half-0 word (h = 0) only
   * - ``BANK{b}_USER{u}`` [1:0]
     - modulation order of the LLRs
     - also selects the box to which each part of user u's estimates is
       clipped, +-362, +-486, +-553 or +-585 for orders 0 to 3

A sender sets bit 96 to 1 for every active layer, and writes the same value
into both halves of a row and into the Gram of every cluster. Traffic for the
base revision need not set it. The other reserved bits of Gram beats stay
ignored in both revisions.

A layer whose bit is 0 in every cluster has a zero estimate, and its LLR
beats are those of a zero estimate, without the erasure flag. Where the two
halves of a row disagree, the half-0 bit holds. Where clusters disagree, the
clusters whose bit is 0 leave their share out of the user's sum and the others
contribute theirs. The specification gives the arithmetic.
