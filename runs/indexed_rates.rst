Indexed rate of one direction alone
===================================

The interface specification (*Indexed elements*, table *Indexed rates*,
first row) asks one indexed direction alone, in the joined ring, for at
least 3,960 elements per 1,000 core cycles at L up to 120 with L + 3 index
credits, wherever an offset array starts in a line and in whatever order
the host answers the index lane. Two testbench cases of the
``gather_indexed`` run measure it from a core reset, with windows of 1,000
cycles that start 1,024 + 2L + 20 cycles after the first element request
or write.

.. list-table::
   :header-rows: 1

   * - Row
     - RTL dca7777
     - RTL 2e61617
   * - Scatter, 64-bit array 8 bytes into a line, L = 20, 60 and 120
     - 3,000
     - 4,000
   * - Scatter, array on a line, or 32-bit offsets, L = 120
     - 4,000
     - 4,000
   * - Gather, 64-bit array 8 bytes into a line, L = 120
     - 4,000
     - 4,000
   * - Gather or scatter, blocks of 16 answers, one macro's lines first,
       L = 120
     - 3,032
     - 4,000
   * - Gather, answers in request order, L = 120
     - 4,000
     - 4,000
   * - Gather or scatter, blocks of 32, L = 120
     - 2,356
     - 3,096
   * - Gather or scatter, blocks of 64, L = 120
     - 2,160
     - 2,448
   * - Gather or scatter, blocks of 56, L = 119
     - 2,192
     - 2,464

Every block row keeps each answer within L (longest 116 cycles at L = 120,
115 at L = 119, each credit a cycle later), and the case fails if one does
not. The figures of RTL dca7777 are from the bench build of the testbench
branch before the mend, those of RTL 2e61617 from ``make bench-16`` and
``make bench-misses`` on this commit.

Cause and fix
-------------

In the cycle after a scatter take, the unpacker admits the next group only
when the offsets of the group being read and of the three after it are
counted in the window. Sixteen 64-bit offsets that start inside a line span
five lines, and the joined window held four, so a group was admitted in
three cycles of four. The joined window now keeps line n in slot n mod 6
and reads up to six lines ahead. Slots 4 and 5 were used by the split ring
only, so no register was added.

At four elements a cycle with 64-bit offsets both index buffer macros are
busy in every cycle, one read and one write a line. While reads alternate
between the macros, a run of k answers to one macro leaves k/2 of them
queued. The three-line queue forced a write ahead of a read once it was
full, and a read pushed back is never made up. The queue now holds six
lines a macro (``QUEUE_LINES``). Bench builds with four and five lines,
run with an earlier form of the block answers, gave 3,752 and 4,000 with
blocks of 16, and synthesis with eight lines added
12,225 cells and 1,630 um2, so six were taken. Runs longer than twelve
lines still cost reads, hence the block rows of 32 and more.

Checks on this commit
---------------------

On the RTL of commit 2e61617 with this testbench:

* ``make bench-16``: 12 of 12 runs pass.
* ``make bench-misses``: ``indexed_long_block_answers`` fails on its six
  listed checks only (the block rows of 32, 64 and 56 above).
* ``signoff run signoff/gse.toml --only lock,design,bench,coverage,mutants``
  (``make function``, 33 minutes): every group passes, with the same four
  surviving mutants as on the previous RTL (8, 12, 28 and 106).

``make bench-wrong`` sees each of its checks fail on its wrong
expectation, on the RTL before the mend and on this commit's. ``make bench-misses BENCH_MISSES=...`` with a list that names the
passing case ``indexed_block_answers`` fails, as it must ("did not fail").
