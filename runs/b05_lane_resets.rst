=====================================
B05 Lane Reader Mend
=====================================

Three faults of the RTL of release 2.0 (dad51e4) are mended together: a short
lane or core reset pulse left a lane's reader out of step with its writer, a
failed strobe wait was decided from a head entry in the cycle its writer
rewrote it, and ``out_data`` and ``out_strobe`` did not hold through a core
reset. This record gives the function checks of the mend. Its layout run is
R22.

Causes and fixes
----------------

The writer of a lane and its reader released their resets on their own
clocks, and nothing held the reader until the writer's reset code had passed
its pointer synchronizer. A pulse that one side took alone, or that released
the two sides far apart, left the reader reading entries written before the
reset, which ended every later aligned run in UNDERFLOW. The writer now
reports its reset to the core through a flag (``write_ready``) and a two-flop
synchronizer. The flag falls two lane cycles before the writer takes its reset
and rises a lane cycle after the writer's release. The core holds the reader
while its own view of the lane reset, the flag, or a seven-cycle hold after
its own view of a lane or core reset shows the lane down, and the aligner
flushes every reader to its writer's synchronized position in each DOWN
cycle.

A lane that parked at a strobe word read its head in every cycle, so the
rewrite of that entry D words later reached the read pointer, the
resynchronization delay and the aligner's ``parked`` and ``failed_once``
registers through no synchronizer. A parked lane now fails its wait when its
synchronized occupancy reaches D - 1, and is flushed without a read. Its head
counts again only in the decision of the first aligned word, through an AND
with the readiness of every other lane, so a changing entry reaches no
register while another lane is not ready. The first SEARCH cycle after
ALIGNED flushes every lane. The read pointer is held in its Gray code with
the upper lap bit beside it, and SEARCH and ALIGNED differ in one state bit,
so a read decision that meets a changing head leaves either the old or the
new count and state. The one-hot head select steps with the code and is
decoded from it again in every cycle without a step, so a select that such a
decision split holds only until then. A select decoded in front of the head
mux instead grew each read side from 848 to 1,134 cells (R22's first pass).

The output stage loaded the stream stage at the first core edge of a reset
and cleared ``out_strobe`` synchronously. It now loads only a valid word
outside reset, and ``out_strobe`` clears only at power-up.

New tests
---------

Two lane runs with crossing delays were added, each with a fault mode, and
both run in ``make signoff`` and CI. ``tests/resets/run.sh`` applies 2,400
pulses at depths 8 and 10 (skews 0 to D - 4, -200 to +200 ppm), most 0.05 to
1.2 ns wide, some taken by one reset synchronizer alone, some released a cycle
late, and with every Gray and entry bit at 650 ps in half of the runs.
``tests/rewrite/run.sh`` runs two copies of the top on the same inputs, every
entry bit at 0 ps in one and at 650 ps in the other, through lane resets and
ALIGN_ENABLE changes, and compares them at every core edge.

The following table gives both tests on the RTL of dad51e4 (test commits
5341d70 and 5528e94) and on the mended RTL (commit 39123ac, in the checks
that R22 ran before its layout).

===================================== ===================== =====================
Figure                                dad51e4               39123ac
===================================== ===================== =====================
Reset runs failed                     41 of 51              0 of 51
Reset pulses failed                   909 of 2,372          0 of 2,400
rst_lane2_n 0.5 ns, 525 ps after edge 8 of 240 failed       0 of 240
out_data changed during core reset    580 of 612            0 of 606
out_strobe fell after a strobe word   101 of 101            0 of 128
Paired runs diverged                  64 of 64              0 of 64
Head rewrites within 650 ps of edge   2,611                 3,052
===================================== ===================== =====================

Further seeds of the reset runs (101 and 202) passed 2,400 of 2,400 pulses
each on the RTL of 5f22391, whose reset logic 39123ac keeps. The reset fault mode caught 7 of 7 planted faults, one
of them the aligner with lane 0's occupancy failure stuck at 0, and the paired
fault mode caught both of its delay faults.

Other checks
------------

On commit 39123ac's RTL, ``signoff run --only bench,coverage,mutants``
passed (bench 20 of 20, coverage 6 of 6, mutants 2 of 2 in 1,415 s), and
every check of R22 that needs no layout passed: the four-state run, the lane
runs (1,130 of 1,130, 9 of 9 faults), the reset runs and the paired runs with
their fault modes, the closed-loop runs (15 of 15, lock at most 22,179 cycles
after the seed, fault case caught), the underflow run with both faults and
the gate check with 3 of 3 faults. ``signoff run --only crossings`` passed 10
of 10 on the synthesized netlist of commit 6b88217, with the writer's flag
listed as a synchronized crossing; on later netlists it runs in R22's
sign-off.

At five and six words of skew, outside the deskew range, the lane runs passed
with 129 and 13 runs aligning with SKEW_WARN and 31 and 147 ending in
SKEW_ERROR, against 133 and 25, and 27 and 135, on dad51e4.

Weaknesses
----------

* Two mutants of the mend survive the locked testbench. The one that sticks
  lane 0's occupancy failure at 0 is caught by the own runs. The other
  inverts a bit of one constant in the index decode of a read side, which
  feeds only the resynchronization after an overflowed head; a copy with one
  such constant changed passed the lane runs, the reset runs and the
  underflow run, so no own test catches it yet. Both are listed in
  ``tb/pending``.
* The paired runs move every bit of an entry together, so a torn word or a
  split pointer does not appear there. The one-flop step of the read code and
  of the state between SEARCH and ALIGNED is argued from the RTL, not shown,
  and a split head select can last until the next cycle without a step,
  which in ALIGNED comes within 17 cycles.
* At five and six words of skew a parked lane's head can still be changing
  when the last lane becomes ready, so the first aligned word can be torn
  there, as section 3.2 of the specification allows.
* Metastability is modelled only as a synchronizer that releases a cycle late.
* A lane whose clock stops while its reset is seen holds its reader until the
  clock runs again.
