====================================
21 ECO 1 port activity check
====================================

Run 21 adds the port activity check of release 1.1 (*maize_mre
specification*, sections 13 and 13.1) and runs the hand mutants of ECO 1's
logic against the bench and that check, on the patched sources of commit
ba36434, whose RTL is that of 4cfb376 (runs 18 to 20). No design file, no
layout and no input of the sign-off command changed: the check's two
files are new files of the patched bench and are not in the sign-off's
bench list.

1. What the check does
======================

``make eco1-activity`` builds the sign-off bench with a monitor bound into
the patched design and runs test=errors, test=timeout, test=port_reset and
test=interleave. In every core cycle out of core reset, each port's
STATUS bit as the ring node reads it must be 1 when any term of the port
activity table is true for the port and 0 when none is; every term of both
ports must be true in each run. The table below gives, for the copy
without a mutant, the cycles in which each term was true and, after the
slash, those in which it alone was true.

.. code-block:: text

   run         port  hold      open         open_busy  entry  builder      queue
   errors      0     257/257   76159/11404  80/26      41/13  57575/11442  54575/2748
   errors      1     257/257   65742/11581  80/28      41/14  42765/7181   40799/2826
   timeout     0     257/257   38748/19322  46/10      23/5   19100/814    5906/0
   timeout     1     257/257   56864/44156  46/10      23/5   11944/0      8556/0
   port_reset  0     713/511   51454/4366   56/8       28/4   46588/0      42944/0
   port_reset  1     1165/731  51633/6923   56/8       28/4   44134/0      41786/0
   interleave  0     257/257   46903/6398   64/40      32/20  30341/0      38290/0
   interleave  1     257/257   47115/6610   64/40      32/20  30104/0      37482/0

All four runs gave ACTIVITY TERMS PASS and BENCH PASS. The target took 56 s
from a clean build folder (25 s of it the Verilator build, compiled
without C++ optimization), and CI runs it as the step ci-activity.

2. Hand mutants
===============

``make eco-mutants`` built each copy, ran the twelve bench runs and the four
activity runs, and required some run to fail. The copy without a mutant
passed every run. The bench alone had caught 9 of the 10 in run 18; with
the activity runs all 10 are caught.

.. code-block:: text

   bits_swapped: caught by random1 random2 errors timeout port_reset interleave activity:errors activity:timeout activity:port_reset activity:interleave
   count_bit8_stuck: caught by large
   count_reset_lost: caught by core_reset reset_min
   entry_dropped: caught by activity:errors activity:timeout activity:port_reset activity:interleave
   open_not_counted: caught by workload random1 random2 errors timeout port_reset core_reset ring_reset reset_min large interleave context_stall activity:errors activity:timeout activity:port_reset activity:interleave
   open_state_tested: caught by workload random1 random2 errors timeout port_reset core_reset ring_reset reset_min large interleave context_stall activity:errors activity:timeout activity:port_reset activity:interleave
   queue_dropped: caught by errors activity:errors
   stale_counted: caught by errors timeout port_reset large context_stall activity:errors activity:timeout activity:port_reset
   sweep_any_counted: caught by port_reset reset_min context_stall activity:port_reset
   sweep_not_counted: caught by port_reset reset_min context_stall activity:port_reset
   eco-mutants: 0 of 10 survive

entry_dropped, the waiting command entry taken out of the activity terms,
passes every bench run, as in run 18, and fails every activity run, which
found 27, 10, 8 and 40 port cycles with the entry term alone true and the
bit at 0. The first:

.. code-block:: text

   activity: 1534.587 ns: port 0 ACTIVE 0, terms true: entry (port_hold 0, open_count 0, open_busy 0, entry valid 1 issued 0 reject 0, builder enable 0 reset_n 1, queue free 16)

queue_dropped fails the activity run of test=errors on the monitor's own
verdict as well as the bench's. In the other activity runs that catch a
mutant, the monitor passed and the bench failed.

The whole target took 13 min 27 s at four copies at a time on CPUs 0 to 3.
A run that ends without a verdict, exits with an error or reaches the
120 s limit fails; with the limit set to 1 s every run failed with exit
code 124 and the target failed.

3. Limits of the check
======================

- It holds each bit to the OR of the terms, not the terms to their
  meaning: it reads the open count itself, so the count's own mutants are
  caught by the bench alone.
- It reads the RTL's register names and runs on the RTL only, not on the
  netlists; a renamed register breaks its build, which fails.
- The queue term is alone only in test=errors, and the frame builder term
  alone only in test=errors and, on port 0, test=timeout.
