Mixed lengths over many sequences
=================================

Release 1.6's specification gave 39,500 Mb/s as the floor for fragment
lengths of 38 to 45 payload words drawn at random, and the
``mixed_lengths`` run held the block to it. That figure came from one
sequence of lengths: the run drew one set of lengths and measured one
window of 60,000 cycles (39,535.6 Mb/s). Other sequences of the same
traffic give lower figures over windows of that size, so the floor did not
hold for such traffic in general. The bench now draws many sequences and
measures every window of a span, and the specification's figures come
from a survey of 256 sequences (specification, Operating range and
Fragment limits). The RTL, the constraints and the layouts are release
1.6's and were not run again.

The bench
---------

The ``mixed_lengths`` run (verification plan, ``mixed_lengths``) takes its
sequences one after another. Each starts from a core reset at its own first
event, 0x0C0000 + 0x010000 x its number (0 to 255), and the bench draws each
fragment's length from its event number and source, so each number gives
its own lengths. The traffic is that of the full-rate figures: every link
offers a word in every cycle, every serializer is ready, accepts come up to
256 events ahead of the links as far as ``trg_busy`` allows, and each
fragment's header comes 8 cycles after its accept; ``TIMEOUT`` stays at its
reset value. From 6,000 cycles after the traffic starts, the bench counts
the fragment words taken on the four ``tx`` ports at every cycle of the
span, then finds the fewest in any run of *W* consecutive cycles for each
window *W*. After the span the traffic stops, drains and is checked word by
word, and the counters are compared.

By default the run draws sequences 0 to 7 for 200,000 cycles each and holds
every window of 100,000 cycles to the specification's floor. ``make
rate-mixed-survey`` runs all 256 sequences for 1,000,000 cycles each with no
floor, four sequences a simulation and two threads each, and
``scripts/mixed_survey.py`` writes ``runs/mixed_lengths_survey.csv`` from the
logs (one row per sequence and ``CONTEXTS`` value: the rate over the span
and the lowest rate over 10,000, 30,000, 60,000 and 100,000 cycles).

Runs
----

Two surveys ran, both at ``CONTEXTS`` of 8 and of 48. The first, with spans
of 200,000 cycles and 16 sequences a simulation, ran on the working tree
before commit f46b393, whose bench then held a window of 30,000 cycles in a
span of 60,000 to 39,500 Mb/s by default; the survey set its own span and no
floor, and every window's lowest is printed whatever the defaults. It took
about 9 minutes on 14 threads. The second is ``make rate-mixed-survey
THREADS=10`` on commit 309063d, whose logs gave the committed
``runs/mixed_lengths_survey.csv``; it took 3,997 s (67 minutes) beside
sign-off's bench checks of the top and a CI run. A first run of the same
survey at 14 threads, which took about 36 minutes with nothing else on the
machine, on the working tree before commit f46b393 (the same bench but for
its default floor, which the survey overrides), gave the same table, row for
row.

Every sequence gives the same rates at 8 and at 48 contexts, window for
window, in both surveys; the rows below hold for both. The columns give,
over the 256 sequences, the lowest of each sequence's lowest window, the
5th percentile (the 13th lowest of 256), the median and the highest.

.. list-table::
   :header-rows: 1

   * - survey
     - window, cycles
     - lowest, Mb/s
     - 5th percentile
     - median
     - highest
     - sequences below 39,500 Mb/s
   * - 200,000 cycles a sequence
     - 10,000
     - 38,870.0 (sequence 37)
     - 38,957.1
     - 39,220.2
     - 39,384.1
     - 256
   * -
     - 30,000
     - 39,172.8 (sequence 49)
     - 39,286.8
     - 39,404.3
     - 39,505.2
     - 254
   * -
     - 60,000
     - 39,298.2 (sequence 38)
     - 39,390.4
     - 39,471.4
     - 39,551.0
     - 209
   * -
     - 100,000
     - 39,371.5 (sequence 38)
     - 39,432.2
     - 39,501.5
     - 39,569.5
     - 121
   * -
     - the span
     - 39,466.2
     - 39,494.8
     - 39,538.4
     - 39,594.2
     - 20
   * - 1,000,000 cycles a sequence
     - 10,000
     - 38,477.8 (sequence 48)
     - 38,856.7
     - 39,073.8
     - 39,288.8
     - 256
   * -
     - 30,000
     - 39,014.4 (sequence 48)
     - 39,207.9
     - 39,314.4
     - 39,444.1
     - 256
   * -
     - 60,000
     - 39,214.1 (sequence 48)
     - 39,326.5
     - 39,402.7
     - 39,499.1
     - 256
   * -
     - 100,000
     - 39,326.8 (sequence 48)
     - 39,386.1
     - 39,443.4
     - 39,510.2
     - 255
   * -
     - the span
     - 39,503.0
     - 39,513.5
     - 39,534.3
     - 39,562.3
     - 0

Over all spans the block carried 39,536.0 Mb/s in the first survey and
39,534.1 Mb/s in the second. In the first survey, 209 of the 256 sequences
have a window of 60,000 cycles below the old floor of 39,500 Mb/s.

The figure
----------

The specification now gives about 39,534 Mb/s on average and at least 39,250
Mb/s over any 100,000 cycles (625 us). The window of 100,000 cycles is long
enough that sequences differ little over it (39,386.1 Mb/s at the 5th
percentile of their lowest windows against 39,443.4 Mb/s at the median) and
short enough for the bench to hold it in CI within spans of 200,000 cycles.
The floor is the survey's lowest, 39,326.8 Mb/s, less 76.8 Mb/s, rounded
down to a multiple of 50. Spans five times as long lowered the lowest over
100,000 cycles by 44.7 Mb/s (39,371.5 to 39,326.8 Mb/s), so the floor is
expected to hold for somewhat longer runs as well, but that is an estimate:
traffic longer than a sequence of the survey was not run, and the floor is
not derived. Shorter windows dip further, to 38,477.8 Mb/s over 10,000
cycles, and the specification says so.

The run in CI
-------------

``make rate-mixed rate-mixed-bad`` on the working tree that became commit
f46b393 took 110 s on 8 threads. Sequences 0 to 7, at both ``CONTEXTS`` values:

- lowest over 100,000 cycles 39,429.1 Mb/s (sequence 7), 179.1 Mb/s above
  the floor; 39,527.3 Mb/s over all eight spans; lowest over 10,000 cycles
  38,978.6 Mb/s (sequence 3);
- held to the README's target of 39,660 Mb/s, the run fails at sequence 0
  (39,507.1 Mb/s over 100,000 cycles);
- the log reader fails on each of the five broken copies of a log: without
  its ``BENCH PASS``, with a failure, without sequence 3, with sequence 3
  twice, and with a line that it cannot read.

Sign-off's bench checks of both levels read the changed bench. On the
working tree that became commit f46b393, at 14 threads, the top's lock,
design, bench, coverage and mutants checks pass (``SIGNOFF PARTIAL
evb_rate``, 5 passed): bench 16 of 16, 99.577% of lines and 99.244% of
branches, 26 of 30 mutants and 18 of 20 in control, the figures of the
release run. CI's bench lane on commit 309063d passed the same checks of
the top but the lock, which has nothing to compare in CI's checkout (N/A),
and the slice's design and bench checks (15 of 15).

What the survey leaves out
--------------------------

- Traffic longer than 1,000,000 cycles a sequence, and more than 256
  sequences.
- Other length ranges and other draws than each length on its own and
  uniform from 38 to 45.
- Links that pause and serializers that stall; accepts held back by other
  means than ``trg_busy``.
- ``CONTEXTS`` between 8 and 48.
