=====================================
B04 Function of Release 1.1
=====================================

Release 1.1 adds the lane skew measure (LANE_SKEW, SKEW_WARN, SKEW_LIMIT and
ID 1.1, Sandbank-TR Specification, sections 3.5 to 3.7). Its RTL and test
changes are the patch ``eco/lane_skew.patch``, which make applies to a copy
of the 1.0 sources in ``build/eco/src``. This record gives the function
checks of that copy. The same record closes the two testbench findings of the
1.0 release review (DR-28, DR-29), which changed the 1.0 bench on main.

Reference model
---------------

``model/lane_skew.py`` holds the measure (occupancies, offsets, spread, the
warning and the LANE_SKEW register with its hold, mask and clears) and a
model of the Gray pointer crossing. Its sweep over crossing delays of 0 to
650 ps, 80 ps of core skew, the core phase and -200 to +200 ppm finds exactly
the band floor(x - 730 ps / u) to ceil(x + 730 ps / u) of the specification,
no spread of 4 at 2.26 words and always one at 4.74 words, and contradicts a
band of 900 ps or of 650 ps (the check's bad inputs). ``make test-model``
passed 35 tests at commit 4fbd382.

Testbench of the patched copy
-----------------------------

The bench of 1.1 keeps every run of 1.0, with the expectations that 1.1
changes (ID, CTRL reset and read-back, FLAGS and IRQ_ENABLE 13 bits wide,
word 15 mapped). The sign-off accepts twelve runs, so the new tests follow an
existing test in the same run (``+then``):

* ``apb`` then ``laneskew``: the new register, flag, enable, limit field and
  ID, PSLVERR low at 0x03C and high at 0x040, a limit equal to the largest
  offset (warns) and one above it (does not), SKEW_WARN and its clearing
  write in one cycle (the flag stays set), LANE_SKEW held while DOWN and
  cleared on leaving DOWN, lane, core and APB resets each alone, and lane
  resets next to a strobe read with SKEW_LIMIT 0.
* ``resets`` then ``skewresets``: each lane and the core reset alone at zero
  skew, at 16 launch positions that step the read count modulo 16 (80
  resets), with a read of LANE_SKEW and of FLAGS in the first ``pclk`` cycle
  after each reset and ``apb_irq`` watched with every enable set.
* the three ``lanes`` runs read LANE_SKEW in every snapshot (1,260 reads a
  run): each value within the band and never falling within one alignment,
  the leading lane at least floor(s - 0.73) from 100 ns after the first
  aligned word.

``signoff run signoff/sandbank_tr_eco.toml --only lock,design,bench`` passed
on the patch of commit fdcdad1: lock, design 14 of 14, bench 20 of 20 (507 s
on three jobs, build included). A bench build of the new tests against the
1.0 RTL failed every new test (ID 0x53540100, CTRL 0x7, PSLVERR at 0x03C,
LANE_SKEW 0 below the band of 3 at four words). Six deliberately broken RTL
copies were each caught, the lane-reset mask removed only by the two reset
trials next to a strobe read.

Lane runs with crossing delays
------------------------------

``tests/lanes/run.sh`` of the copy runs 0 to 6 words of skew, each with five
profiles of the Gray and lap-tag delays (drawn in 450 to 650 ps, all at 450,
all at 650, earlier lanes at 450 and later at 650, and the reverse), both data
windows, eight core phases at 0 ppm and four at each of -200 and +200 ppm,
500 core cycles past alignment, and the ten 40,000-cycle runs of 1.0 at four
words. LANE_SKEW and FLAGS are read over APB at the end of each run. The
results of run R15's copy (patch of commit 35ee04f) are given in the
following table.

===== ===== ===== ====== ======= ======= ====================== ===================
Skew  Runs  Pass  Listed Aligned Warned  Largest LANE_SKEW      LANE_SKEW - x
===== ===== ===== ====== ======= ======= ====================== ===================
0     160   160   0      160     0       0 (141), 1 (19)        0 to +1.000
1     160   160   0      160     0       0 to 2                 -1.000 to +1.036
2     160   160   0      160     0       2 (153), 3 (7)         -0.893 to +1.119
3     160   160   0      160     4       2 to 4                 -1.000 to +1.000
4     170   170   0      170     146     3 to 5                 -1.035 to +1.000
5     160   133   27     133     133     4 to 6                 -1.095 to +1.032
6     160   25    135    25      25      5 to 6                 -1.076 to +0.144
===== ===== ===== ====== ======= ======= ====================== ===================

The same runs on the copy of R16 (patch of commit afb4aa5, strobe read
taken from the stream stage) gave the same table, run for run. Every
LANE_SKEW field lay within its band. Wherever SKEW_WARN was required
it came two core cycles after the aligning read, with the first strobe word
that left, in all 133 aligned runs at five words and all 25 at six. At three
and four words it came in 4 and 146 runs, which the specification allows. At
four words or less no wrong word and no flag of 1.0 was seen, and the long
runs repeat B03's words, latency and slack, now with FLAGS 0x1000.

The listed runs never align. In 27 runs at five words and 135 at six the
early lane's strobe entry is rewritten before the late lane's strobe word is
read, the search fails with SKEW_ERROR 10 to 24 times, and with no common
strobe read SKEW_WARN is not set. This misses the criterion that SKEW_WARN
comes in every run at five words or more, and stands in ``signoff/pending``
(``lanes_skew_warn``). The 1.0 RTL aligns in the same 133 and 25 runs.

``--fault`` caught all eight faults: the four of 1.0, SKEW_WARN demanded at
two words, the band checked against leads two words too long, CTRL written
as 1.0 software writes it (SKEW_LIMIT 0, warning at two words) and
SKEW_LIMIT 9 at five words. ``--netlist`` on the flattened 1.1 synthesized
netlist matched the RTL runs line for line, and found 4 Gray, 776 data and
16 lap-tag crossing nets per lane as in B03.

Release review findings on the 1.0 bench
----------------------------------------

DR-28: the ``near`` run is followed by 129 windows of one frame
(``+windows``), reading WINDOW_COUNT through 127 to 128 and FRAME_INTERVAL at
every step. The mutants at commit 260bd6e caught 28 of 30 and 20 of 20 in
control logic: the bit-7 mutant of WINDOW_COUNT is caught, and the clock-gate
inversion and the stuck tone-memory enable remain, with the reasons of B01.
The twelve runs take 23.3 s together.

DR-29: ``make test-underflow`` injects a fault (a lane's head one lap
behind for one common read, by force in ``tb/underflow_tb.sv``) into each
lane in turn, and checks that FLAGS shows UNDERFLOW of that lane alone, that
``apb_irq`` follows IRQ_ENABLE and that the clearing write clears it. It
passed, and ``make test-underflow-fault`` caught an injection one lane off
and a FLAGS write that clears nothing. The run is an own check of
``make signoff``, outside the sign-off bench, so the mutants and coverage do
not count it.

At commit d1021e9 the 1.0 bench passed 20 of 20 and coverage 100% of lines
and branches.

Not run
-------

The race of DR-27 needs delays: in zero-delay simulation the core sees a
lane reset two core edges after the pin, while the reset pointer arrives
later, so the reset sweep alone passes with the mask removed. The lane runs
keep the Gray delays within 450 to 650 ps, so lanes differ by 200 ps at most
against the 730 ps of the band, and no core clock skew is simulated. Lane
resets during the lane runs, SKEW_LIMIT values other than 0, 4 and 9, and
metastability were not run. Checks never seen to fail on a bad input:
LANE_SKEW bits [31:16], no warning at the limit plus one and at limit 9 in
the bench, LANE_SKEW 0 after a core reset, the limit reloaded after a core
reset, and the ``apb_irq`` watch of ``skewresets``.
