=====================================
R22 Layout of the Lane Reader Mend
=====================================

R22 lays out main with the lane reader mend (run record B05). Its flow from
synthesis to detailed route ran in a fresh clone with an empty build folder,
the flow on 8 threads. Its first pass at b46c5dc decoded the head select from
the Gray count in front of the head mux, which grew each read side from 848
to 1,134 cells. The read regions then took the room of the lane fences beside
the macro rows, and the legalizer of the global-route stage could not place
lane 3's clock root in a fence filled to 0.83 after the tree (DPL-0017).
Packing the read regions at 0.70 (4a34639) stopped global placement at 113%
in a read region and was reverted. The select went back into flops beside
the Gray count (39123ac), which gave 893 cells a read side, and the flow ran
again from synthesis with the stage inputs of 39123ac.

The routed ECO of that build stopped three times, and its stage was changed
(e36574b, section 2). ``make signoff SIGNOFF_FLAGS=--record`` then ran in a
fresh clone of e36574b on the same build folder, whose stage records matched
e36574b's inputs for every stage up to detailed route, so it built the ECO,
the GDS, the views and every own check. Its sign-off run failed only the
lock check, because the locked testbench had been replaced in the meantime
(section 3), and the whole sign-off run was repeated at 8cdd685 with the new
testbench on the same database.

1. Flow
=======

The flow's own timing (SS setup, FF hold, 8 ps uncertainty) is given in the
following table against R21.

============================== ================== ================== ============
Stage                          R21 (2.0)          R22                R22 time
============================== ================== ================== ============
Clock tree and repair          -10.9 / +9.2 ps    -6.5 / +5.5 ps     4 min 50 s
Global route and repair        +2.8 / +7.6 ps     +5.2 / +8.2 ps     5 min 43 s
Detailed route, violations     0                  0                  1 h 1 min
Extracted before the ECO       -64.9 / +1.4 ps    -32.8 / +5.3 ps    1 min 50 s
ECO, repaired                  +12.9 / +5.5 ps    +8.5 / +5.3 ps     -
ECO route, violations          0                  0                  1 h 0 min
Final database, extracted      +13.1 / +5.6 ps    +8.3 / +5.1 ps     -
============================== ================== ================== ============

The clock-tree stage inserted 5,099 hold buffers (R21: 4,765) and global
routing 113 (135). ``make signoff`` reached the GDS 65 minutes after its
start, with the ECO stage, and ended after 121 minutes.

2. Routed ECO
=============

The ECO repair inserted two buffers, resized one cell and cloned five, and
routed again the 15 nets of the 8 changed cells and the 189 scan-enable
nets. Each route of that
kind stopped on a data pin of a lane 3 elastic entry without an access point
(DRT-1231): ``lane_path[3].u_rx/buffer[4].word_q[15]`` in the first attempt,
``buffer[2].word_q[16]`` in the second, after its route had come down to
1,090 violations, and the third attempt, with both nets freed, was still
routing when its session ended. Each attempt took about 30 minutes, and
each stop named a net that had not been freed before. Lane 3's fence holds
more hold buffers than in R21, which leaves its entry pins the fewest access
points.

The stage now removes every signal and clock wire after the repair and
routes the block again inside the global-route guides that the database
keeps (``ECO_FREE = all``), so that pin access is computed with no wire in
place. The named-net route stays as ``ECO_FREE = touched``. In R22 that
route went from 16,838 violations after its first pass through 2,080, 1,205,
47 and 7 to none after the sixth optimization pass, in 56 minutes, and the
final database timed +8.3 ps setup at SS and +5.1 ps hold at FF against the
repair's +8.5 ps and +5.3 ps on the old routes.

3. Sign-off
===========

The first sign-off run, at e36574b, gave SIGNOFF FAIL with 27 checks passed,
the lock check alone failing (``1 of 35 locked files are missing or changed:
tb/sandbank_tr_tb.sv``). The locked testbench now judges closed-loop lock at
seven frames within 2 x 10,942 + 5,000 = 26,884 cycles of the seed, the bound
of the Sandbank-TR Specification, section 5.4, in place of 34,916. It was
copied in at 8cdd685, and the whole sign-off run with ``--record`` was
repeated there on R22's database: SIGNOFF PASS with 28 checks passed and 6
not applicable (frozen, antenna, rebuilt, levels, faults and record, which
it wrote), in 51 minutes with 4 jobs on 8 cores. It wrote R22's 19 figures
to ``runs/signoff.csv``.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 481 s
  PASS  power        8 of 8 items passed, 1309 s
  PASS  ir           2 of 2 items passed, 1726 s
  PASS  mutants      2 of 2 items passed, 3035 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS sandbank_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same database, with R22's record in the
clone, then gave SIGNOFF PASS with 29 checks passed (goals 5 of 5, record 21
of 21), with 8 jobs on 14 cores.

The sign-off figures are given in the following table against R21.

=================================== ==================== ====================
Figure                              R21 (2.0)            R22
=================================== ==================== ====================
Setup at SS, func / shift           +13.1 / +13.1 ps     +9.2 / +12.4 ps
Hold at FF / SS                     +5.6 / +25.7 ps      +5.1 / +27.3 ps
Workload power                      63.04 mW             63.58 mW
of which SRAMs with the allowance   38.4 mW              38.4 mW
of which clock network              7.6 mW               7.8 mW
of which registers / other cells    6.8 / 10.3 mW        6.8 / 10.6 mW
of which leakage                    2.8 mW               2.8 mW
IR drop VDD / VSS                   0.78% / 0.77%        0.75% / 0.77%
Standard-cell area                  9,242 um2            9,294 um2
Utilization                         58.22%               58.41%
SLVT share of cells                 21.75%               22.10%
Synthesized cells                   57,641               57,889
Wire length                         445,327 um           458,180 um
Mutants caught, all / control       28 of 30, 20 of 20   26 of 30, 18 of 20
=================================== ==================== ====================

The mutation draw, which follows the design, left survivors 5, 8, 10 and 22
of the whole draw and 96 and 109 of the control draw. The own gate check
catches 8 and 10, the reset runs 5 and the overrun runs 22 (``tb/pending``).
96 releases lane 0's reset into the core past its synchronizer, and 109 lets
a window phase within 256 codes below zero reseed the loop in TRACK. No own
test of this record's runs caught either. The reset release runs and the
reseed runs, added after R22 with no change to the RTL, catch them
(``make test-reset-release-fault``, ``make test-reseed-fault``).

4. Own Checks
=============

Every own check of ``make signoff`` passed on R22. The checks that need no
layout ran at e36574b: the four-state run, the lane runs with crossing
delays (1,130 of 1,130, 9 of 9 faults caught), the reset runs and the paired
entry-rewrite runs with their fault modes, the closed-loop runs (15 of 15,
lock at most 22,179 cycles after the seed, fault case caught), the underflow
run with its faults, and the gate check (69 gates, 3 of 3 held-open faults
caught). At 8cdd685, which adds the overrun runs and the new locked testbench
and changes no RTL, the four-state run and the overrun runs passed: 2,976
cases at depths 6, 8 and 10 with 9,137 overflow reads and no failure, and in
fault mode 20 of 20 planted copies caught, the index copy at position 0 shown
as equal to the RTL.

The layout checks passed on R22's final database: the scan flush of 20
chains (8,700 flops) with both corrupted netlists caught, the lane runs on
the final netlist (1,130 of 1,130, 9 of 9 faults caught), the clock trees of
every domain in both modes at SS and FF, the Gray-bus report, the area check,
the fault cases of these checks (9 of 9 caught), the views with their
read-back, and the size of each unit.

The clock trees are given in the following table, in ps, in the ``func``
mode (the ``shift`` mode gives the same).

========== ============================= =============================
Domain     SS: insertion / skew          FF: insertion / skew
========== ============================= =============================
clk_core   281.4 / 51.7 (R21 276.1/37.6) 187.8 / 39.5
lclk0..3   at most 161.1 / 25.7          at most 108.8 / 16.4
pclk       206.4 / 26.5                  139.1 / 24.4
========== ============================= =============================

The lane registers, write pointers included, are clocked within 126.9 to
159.2 ps at SS (lane 2's at 126.9 to 133.4 ps, the others' from 144.5 ps),
so they differ by 32.3 ps (R21: 9.1 ps). The skew margin of the Sandbank-TR
Specification, section 3.6, is 269.8 ps.

5. Gray Buses
=============

The Gray-bus check judges the latest late arrival of a bus against the
earliest early arrival. On R22's final database (``make check-routed``) it
gave the figures in the following table, in ps.

====== ========== ========= ========== =========
Lane   SS delay   SS skew   FF delay   FF skew
====== ========== ========= ========== =========
0      201.2      111.1     102.4      55.0
1      225.3      120.4     114.5      60.2
2      176.7      84.3      90.9       42.1
3      206.2      111.7     105.2      56.6
====== ========== ========= ========== =========

Every bus lies within 650 ps of delay and 200 ps of bit-to-bit skew. The
spread of the late delays alone, the figure the check gave before, is 62.5 to
97.2 ps at SS, so the early arrivals add 19.3 to 23.2 ps. On R21's final
database the same check gave 86.4 to 90.8 ps at SS and 42.8 to 44.8 ps at FF.
In each lane the lap bit has the longest path to its synchronizer, which sets
both figures.

6. Not Checked
==============

The lane runs on the final netlist vary the crossing delays of the Gray
pointers and the buffer entries, but not of each lane's ``write_ready`` flag,
which they report as not tapped. No run varies that crossing: the reset runs
take the flag through the RTL's two-flop synchronizer with no delay, and
model a capture that comes a cycle late only in the reset synchronizers.
