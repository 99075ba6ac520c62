============================================
R18 Release Run of 1.1 from a Clean Checkout
============================================

R18 is the release run of release 1.1: one ``make signoff`` in a fresh clone of
commit 2589787 with an empty build folder, on 8 threads, without a stop. It
rebuilt release 1.0 from synthesis to GDS, signed it off, ran every own check
of 1.0, applied the ECO of 1.1 to the final database it had just built, signed
off the ECO's own configuration and ran every own check on the ECO database. It
started at 19:45 and ended at 00:51 the next day, 5 h 5 min, with exit status 0
and the last lines::

   ECO part ended with status 0 after 122 min

   make signoff: 1.0 to GDS in 183 min, whole target in 305 min
   make signoff: sign-off runs and own checks of 1.0 and the ECO pass

Commit 2589787 builds with the ECO scripts and patched RTL of R17 (91e1678).
The commits between add R17's frozen exceptions (344db58), the tests of the
SPEF merge (01cab3f), the lane runs' alias of ``event_skew_warn`` in the
patch's test files and ``eco/observed_nets.py`` (8e43164), the layout checks'
grouping in ``make signoff`` (6e950d0, 81c5d0d), and records and documents. The
cores were split as the Makefile gives: the flow of 1.0, then the ECO and its
sign-off run, on cores 0 to 7; the checks that need no layout, then the
sign-off run and layout checks of 1.0, then the ECO's layout checks, on cores 8
to 14.

Release 1.0 again
-----------------

The flow of 1.0 reached GDS in 3 h 3 min (R13: 2 h 51 min), with every stage
figure of R13 in the flow's own timing (SS setup, FF hold, 8 ps uncertainty),
as the following table gives. Its database is
R13's: the final netlist and DEF of R18 equal R13's line for line once the
clone's folder is taken out of 38 net names. Synthesis names the nets of one
function in ``timing_loop`` after its source file's full path
(``carry_save$func$/work/release11/rtl/timing_loop.v:181...``), so the
netlist, DEF and SPEF of two clones in different folders differ in these
names and in nothing else. The SPEF differs in the same names and in its
date line. The routed ECO of 1.0 again took 21 cells and 40 nets, and both
detailed routes ended with 0 violations; the ECO route took 51 min against
R13's 38 min, with the same result.

========================== ============ ============ ==========
Stage                      Setup        Hold         Time
========================== ============ ============ ==========
Synthesis                  -            -            3 min
Floorplan to repair        -11.2 ps     +13.6 ps     34 min
Clock tree and repair      +17.3 ps     +9.9 ps      8 min
Global route and repair    +10.0 ps     +10.0 ps     9 min
Routed and extracted       -32.3 ps     +1.8 ps      1 h 10 min
Routed ECO, its estimate   +5.0 ps      +5.1 ps      51 min
Final, extracted           -15.9 ps     +4.1 ps      10 min
========================== ============ ============ ==========

The whole sign-off run of 1.0 (``build/signoff/full``) ended::

   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the 132 figures in its ``report.json``, 129 equal R13's: setup +12.0 ps
(func) and +26.1 ps (shift) at SS, hold +5.1 ps at FF and +16.6 ps at SS,
slew and capacitance within their limits, 0 router violations and 0 DRC
violations, IR drop 0.90%, 85.4 mW, 68,621 cells in 9,512.4 um2,
utilization 56.18%, wire length 461,091 um, clk_core skew 59.6 ps and
insertion 271.1 ps by sign-off's own measure. The three that differ come
from the testbench of 1.0, which gained the runs of the release review
(DR-28, DR-29) after R13: branch coverage 100% (R13: 99.85%), mutants in
control logic 20 of 20 (R13: 19 of 20, the survivor being bit 7 of
WINDOW_COUNT) and the RTL run time. Mutants in all are 28 of 30, as in R13,
with the same two survivors (run record B01). The run took 5,339 s on
4 jobs on cores 8 to 14, which it shared with the layout checks (R13: 36 min).

Every own check of 1.0 passed (``build/signoff/rtl_checks.log`` and
``build/signoff/layout_checks.log``): the four-state run, the lane runs on the
RTL and the closed-loop runs of the timing loop (15 of 15, the run on the old
stage limit failing as it must), the underflow run of DR-29 with its two faults
caught, the scan flush of all 20 chains with both corrupted netlists caught,
the clock trees of every domain in both modes at SS and FF, the Gray buses,
area, utilization 56.18% and SLVT 29.63%, the seven planted faults of the
routed checks caught, the unit sizes, and the views built and read back (worst
port 8.3 ps at SS, as in R13). The lane runs on the final netlist gave R13's
table line for line: 32 runs passed, at four words of skew 37,639 to 37,654
words with a latency of at most 3,473.5 ps, the six runs at six words each
raising SKEW_ERROR 68.4 to 69.3 lane words after the latest lane's first
strobe, and all four faults caught and both corrupted copies refused.

The ECO
-------

The ECO part (``make eco-signoff``, 122 min) started when 1.0 reached GDS at
22:49. The patched copy had been synthesized at the start, beside the flow of
1.0, into 65,707 cells. The cone finder and the logic patch then ran on the
final database just built, and gave R17's counts: 1 register pin and 17
output ports moved to new cones, 231 dead gates removed, 20 chains tracing
all 8,672 scan registers, 6 cells added by the repair, 1,371 nets and the
wires of 234 scan-enable nets routed again, 0 violations at the end of the
route (55 min 51 s, 27.8 GB at its peak). The patch's flow report::

    Patched and placed            setup SS +12.0  hold SS  +8.9  setup FF +289.7  hold FF +1.9 ps
    Routed logic patch, extracted, scan controls static
      setup ss: worst slack     11.1 ps     hold ss: worst slack     28.8 ps
      setup ff: worst slack    290.1 ps     hold ff: worst slack      5.1 ps
    ECO route check: setup, hold, slew and capacitance met; no routed repair

The finish stage and GDS followed, 1 h 12 min after 1.0's GDS. The ECO's
final netlist and DEF equal R17's line for line once the clone's folder is
taken out of the 38 net names given above, so ``runs/route_eco.png`` and
``runs/eco_cells.png`` (made from R17) show this layout too. As in R17, the
flow-only bound on ``scan_en`` reads -20.3 ps after the route; sign-off does
not time it.

Sign-off of the ECO
-------------------

The ECO's sign-off run (``signoff/sandbank_tr_eco.toml``,
``build/signoff/eco_full``, 2,989 s on 8 jobs on cores 0 to 7) ended::

   PASS  frozen       7 of 7 items passed, 539 s
           note: placement: frozen.except allows 231 changes
           note: clock_tree: frozen.except allows 94 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sandbank_tr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It counts 30 checks where R17 counted 29, since R17's run wrote the record
(``--record``) that this run compared with. Of its 137 figures, 136 equal
R17's; the RTL run time differs. The following table gives the figures
against R13 and R18's 1.0.

=============================== ======================= ==================
Figure                          1.0: R13 and R18        1.1: R18 (= R17)
=============================== ======================= ==================
Setup at SS, func / shift       +12.0 / +26.1 ps        +11.1 / +21.6 ps
Hold at FF / SS                 +5.1 / +16.6 ps         +5.1 / +28.8 ps
Slew, worst (320 ps)            278.3 ps                278.7 ps
Capacitance, worst (23.0 fF)    17.7 fF                 17.0 fF
DRC, router violations          0, 0                    0, 0
Static IR drop                  0.90%                   0.90%
clk_core skew, insertion        59.6 ps, 271.1 ps       57.9 ps, 271.6 ps
Power of the workload           85.4 mW                 85.7 mW
Placed cells, cell area         68,621, 9,512.4 um2     69,380, 9,613.7 um2
Utilization                     56.18%                  56.54%
Wire length                     461,091 um              475,739 um
Cells added, removed, resized   -                       990, 231, 0
Cells moved, nets rerouted      -                       0, 2,036
Mutants, all / control logic    28/30, 20/20 (R18)      28/30, 20/20
Coverage, lines / branches      100 / 100% (R18)        100 / 100%
=============================== ======================= ==================

The skew and insertion in this table are sign-off's own measure (the latest
arrival against the mean); the project's check over every sink is below.
Cells added and nets rerouted lie within the goals of 2,000 and 3,400.

Own checks on the ECO database
------------------------------

The ECO's layout checks ran in their four groups on cores 8 to 14, beside
the ECO's sign-off run, and every one passed (``build/signoff/eco.log``):

- Scan flush of all 20 chains on the ECO netlist, the new flops included
  (the ``pclk`` chain of 284 registers), and both corrupted netlists caught.
- Lane runs on the ECO netlist with the alias of ``event_skew_warn``: the
  table of R17 again, 1,130 runs, 968 passed, 0 failed, 162 listed misses
  (the runs at five and six words that never align, ``lanes_skew_warn`` in
  ``signoff/pending``), all 8 faults caught and both copies refused.
- Clock trees of every domain in both modes at SS and FF: clk_core 68.9 ps
  skew and 320.2 ps insertion at SS (42.2 ps and 205.3 ps at FF), the lane
  clocks at most 6.4 ps and 105.4 ps, pclk 14.0 ps and 143.9 ps. Gray buses
  at most 190.0 ps delay and 101.5 ps bit-to-bit skew at SS (lane 3).
  Utilization 56.54%, SLVT 29.69% of cells. The seven planted faults of the
  routed checks caught, and the unit sizes written.
- Frozen exceptions: ``signoff/sandbank_tr_eco.except.toml`` equals the lists
  of this run's logic patch.
- Views built and read back: layout and timing pass, worst port 8.4 ps at SS
  (``sym_soft[101]``) and 6.7 ps at FF from flat timing, against 10 ps.

The four-state run, the lane runs on the RTL of the patched copy (the same
1,130 runs and 8 faults), the closed-loop runs (15 of 15, fault case
caught) and the underflow run (both faults caught) of the patched copy ran
at the start with the checks of 1.0 (``build/signoff/rtl_checks.log``).

After ``make signoff`` ended, the fault mode of the views check
(``tests/views/run.sh --fault``, not part of the target) ran on the views of
1.0 and of the ECO in this build, 50 s and 58 s, and each caught its four
faults::

   views check on the faulty copy: FAIL, as it must; 4 faults caught

Times
-----

================================= ============= ================
Part                              Cores         Time
================================= ============= ================
Checks with no layout, both       8 to 14       19:46 to 20:18
1.0 to GDS                        0 to 7        19:46 to 22:49
Sign-off run of 1.0 (4 jobs)      8 to 14       22:49 to 00:18
Layout checks of 1.0, 4 groups    8 to 14       from 22:49
ECO to GDS                        0 to 7        22:49 to 00:01
Sign-off run of the ECO (8 jobs)  0 to 7        00:01 to 00:51
Layout checks of the ECO          8 to 14       from 00:01
================================= ============= ================

The flow of 1.0 took 12 min more than R13's (3 h 3 min against 2 h 51 min),
8 min of it in the routed ECO's detailed route (51 min against 38 min), with
the same result. The sign-off run of 1.0 took 89 min against R13's 36 min,
since it shared cores 8 to 14 with the four layout groups. The whole target
took 5 h 5 min, against the estimate of about 5 h in run record R17.

Not run
-------

The threshold-swap ECO of 1.0, which is out of the chain. A sign-off run of
1.0 with the release bars (``signoff run --release``) was not run on this
build; R13's passed. The flow-only ``scan_en`` bound is missed by 15.9 ps
(1.0) and 20.3 ps (ECO), as in R13 and R17. The criterion that SKEW_WARN
comes in every run at five words or more is met only in the runs that align
(``lanes_skew_warn`` in ``signoff/pending``), and the CI time stays over its
aim (``ci_time``).
