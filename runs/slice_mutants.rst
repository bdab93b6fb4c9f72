Mutants of the slice's own draw
===============================

The slice's sign-off failed only on its mutant score: the bench caught 24 of
the 30 mutants drawn over the slice's RTL, against a bar of 26. The bench
tests the slice where it stands in the top, so each mutant of this draw is in
all four slices at once. We reran the check alone on the bench with two new
cases (commit 5acc9e0), with
``signoff run signoff/slice.toml -j 2 --only mutants``, which took 404 s on 2
threads.

Cause
-----

Three of the six survivors were context-table terms that act only in corners
that no run reached:

- 18 takes bit 0 of the head as 0 where a payload word is compared with the
  closing context, and 19 counts a payload word that meets the close of its
  context twice in ``DROP_CLOSED``. Both need a close in the very cycle in
  which a payload word of a fragment still under way reaches the table. The
  runs that cut a fragment by a timeout all stopped its link first, so no
  word of it was in flight at the close.
- 22 inverts bit 0 of the mask of contexts that a taken fragment passes, in
  the branch where the chosen context lies below the head. The context at
  place 0 then stays open to the source that it took a fragment from. That
  needs a fragment taken at place 0 while an older context at a higher place
  is still live, which only happens once the ring has wrapped.

Fix
---

``review_cases`` now times out, at every destination and in two rounds, an
event at an odd place of its ring while all four sources are still sending it
96-word fragments. Since how far each fragment gets depends on the cycle of
the close, the bench checks such an event against the rule: any prefix of the
words sent, with last and cut on its last word, one ``DROP_CLOSED`` for each
cut fragment, and the event behind it whole. A temporary probe in the context
table showed that each of the eight closes meets a payload word in flight,
and the fragments leave with 31 to 63 of their 97 words.

``errors`` now sends a fragment twice into a ring that has wrapped: the
repeated event opens at place 0 while the event at the last place waits for
one source. The model places the filler events that bring each ring there.

Results
-------

From the report::

    FAIL  mutants      2 of 3 items passed, 403 s
            fail pending/all: nothing fails under the pending row slice:mutants:all: remove the row
            note: survivor 2 (all): rtl/evb_ecc_decode.sv:38: 'flip[column] & (syndrome[row] == ROW_MASK[row][column])' stuck at 0 ...
            note: survivor 11 (all): rtl/evb_bist_collar.sv:58: u_collar.read_stage is never reset
            note: survivor 12 (all): rtl/evb_sram_256x64.sv:23: '~write' stuck at 1 in 'enable & ~write', ...

with the items ``all: 90 % (at least 85), 27 of 30 caught`` and
``control: 85 % (at least 70), 17 of 20 caught``. The only failure is the
pending row, which sign-off asks to remove now that nothing fails under it.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 18, head compare in ``payload_closing``
     - survived
     - caught by ``review_cases``, which finds the rest of the cut fragment in the event behind it
   * - 19, ``update_header`` in ``due_next``
     - survived
     - caught by ``review_cases``, with ``DROP_CLOSED`` of slice 0 at 10 instead of 8
   * - 22, bit 0 of the passed mask
     - survived
     - caught by ``errors``, where the next event sends the second copy of the repeated fragment
   * - 2, 11, 12
     - survived
     - survived
   * - all modules
     - 24 of 30 (80%)
     - 27 of 30 (90%)
   * - control logic
     - 17 of 20
     - 17 of 20

The draw did not move. It is a hash of each expression's text and the seed,
which is 0 unless ``--seed`` is given, so it depends on the RTL alone, and
this run's ``mutants.csv`` lists the same 50 mutants with the same numbers
and changes as the sign-off run before it. Only the proofs could give other
verdicts from run to run, because a proof still open after about a minute
leaves a survivor. Here the same mutant (13) was proved equivalent and the
same one (24) set aside.

The runs take 18.3 s together in sign-off's bench check, against 17.4 s
before. ``review_cases`` grew to 2.4 s and ``errors`` to 3.9 s. All twelve
runs also pass in the simulator of the Tools document, 15.6 s together on 2
threads.

What is left
------------

No run that the documents allow can tell the three survivors apart at the
pins, as Europa-EVB verification explains under Mutant results. No run can
place a single error in data bit 6 of a stored word, the collar's read stage
is cleared by its input within two edges of a reset, and the odd SRAM's
output during a write comes after every word that the buffer uses.

The top's bench check passed on the same bench. Its coverage check passed
with three branches left uncovered, and its own draw stays at 26 of 30 and
17 of 20 with the same seven survivors as before (1,246 s on 2 threads for
the mutants). The slice's gate-level check also passed on the new bench, every
run on the synthesized and the final netlist (1,144 s on 2 threads).
