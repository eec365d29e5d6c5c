Mutants and their survivors
===========================

``signoff run --only lock,design,bench,mutants`` at each level draws 30
mutants over all modules and 20 in control logic. The bars are 26 of 30 and
14 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``mud_top``
     - 30 of 30
     - 20 of 20
     - none
   * - ``mud_tile``
     - 29 of 30
     - 18 of 20
     - 22, 90, 109
   * - ``mud_head``
     - 29 of 30
     - 19 of 20
     - 13, 95

The tile's numbers are those of ``--only lock,design,bench,coverage,mutants``
on the receivers of 0c21750 with the bench of f000b33, and the head's
those of its release run on the head's RTL of 0c21750 with the bench of
2cda1b4; a change to the RTL renumbers the draw, so the tile's
survivors 22 and 109 were 20 and 106 in the draw on 6d9b378, and the head's
tag survivor was 93 in the draw before that. With the bench of 511f960
(directed test ``tail_wrap`` added), ``--only lock,design,bench,coverage,mutants``
gave the same counts and survivors at the tile and the head. The top's are
those of the draw on the sequencer of 511f960 (``--only
lock,design,bench,coverage,mutants``); the draws on 2cda1b4, and on f48d9b4
with the bench of 4a4eb27, gave the same counts. The
top's first run on f48d9b4 left one control mutant alive, the late-word
window of bank 1 ended at the bank's reopen
(``phase == BANK_OPEN && late_count != 0`` inverted in ``mud_re_sequencer``).
The directed test ``late_reopen`` (late words of a bank-1 slot that go on
past its bank's reopen) now fails on it, since slot 2's REs come out
erased.

The tile's sign-off run on the bench of 2cda1b4 also left 95
(``take_mf && is_low`` stuck at 1 in the logic of ``low_tag_q``): no test
put a beat between a word's two halves, which the link rules allow. The
directed test ``between_halves`` (a corrupt beat after the low half of six
words a slot on every link) fails on that mutation made by hand in a
scratch copy of the RTL, and the draw catches it since.

The first draw left survivors at the top (15, 96, 97, 103, 105), the tile
(20, 90, 95, 106) and the head (13, 93). The bench then got a stale repeat of
a finished RE on every link in ``loop``, a corrupt kind field on every link
in ``errors``, and a lost high half followed by a corrupt low half on link 0,
and every counter is checked in both runs. That caught 15, 96, 97, 103 and
95, each also confirmed by the same change made by hand in a scratch copy of
the RTL.

The survivors left, and why no test through the top's ports shows them:

- Tile 22 and 90 (``mud_tile_link_rx``, ``arrive_group[3]`` inverted and
  ``mf_write`` stuck at 1 in the logic of ``arrive_tag``): both change the
  tile's arrival fields only in cycles without ``sts_arrive``, and the
  sequencer reads them only with it. The bench's Gram differs per group, so a
  wrong group in the valid cycle would show.
- Head 95 (``mud_head_tags``, ``step_slot == 3`` stuck at 1 in the logic of
  slot 5's active tag): an early copy of the next tag is never read before
  the new RE's own first step copies the same value, because the sequencer
  frees a slot only after its last broadcast. It would show only with a
  start that the head allows and this sequencer never issues.
- Tile 109 (``mud_tile_diag_walker``, ``~step_read[bank_q]`` stuck at 1): the
  walker would no longer yield to step reads of its bank, but steps never
  read the bank that a diagonal pass walks. Not simulated.
- Head 13 (``mud_sram_128x64``, ``read | write`` stuck at 1): the table is
  enabled in idle cycles too, and nothing reads its output then. Not
  simulated.
