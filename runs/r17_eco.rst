=====================================
R17 Routed Functional ECO, One Route
=====================================

R17 is the release 1.1 ECO of the patch of afb4aa5 (the strobe read taken
from the stream stage's registers), built by ``make -o build/flow/final.odb
eco-gds`` at commit 91e1678 in a fresh clone whose ``build/flow`` holds R13's
database of release 1.0 (the database that ``make`` builds from ed0f47c). It
ran on 8 threads pinned to cores 0 to 7, from 14:59 to 16:20 (1 h 21 min,
3 min of it the synthesis of the patched copy). Its sign-off run
(``signoff run signoff/sandbank_tr_eco.toml -j 8 --record``) ran on the same
cores from 16:21 to 17:11, and the ECO's layout checks on cores 8 to 14 beside
it. R16, the same patch with the two detailed routes of R15, was stopped in
its first route when the change below was ready.

The change of the ECO flow
--------------------------

In R15 each detailed route of the block took about 45 minutes even when few
nets had changed, and the ECO had two: the logic patch's, then the routed
repair's. Straight after the first, setup at SS read -313.0 ps, mostly the
flow's own 900 ps bound on ``scan_en`` at the new registers' scan-enable pins;
the routed repair then resized 82 cells and routed again. At 91e1678 the
logic patch repairs its cones before its route (``scripts/eco_logic.tcl``):

- Every net of release 1.0 that the patch leaves as it was keeps its
  extracted parasitics from ``build/flow/final.spef``, and every other net
  takes its placement estimate. OpenSTA's ``read_spef`` replaces every net's
  parasitics of its corner, so ``scripts/spef_merge.py`` writes the two into
  one file a corner (tests in ``tests/spef``, in ``make test-model``).
- The flow-only bound on ``scan_en`` and ``scan_mode`` is left out of this
  repair, since sign-off holds both ports constant in each mode; slew and
  capacitance of their trees stay under ``repair_design``.
- ``repair_design`` and ``repair_timing`` for setup (10 ps margin, twice the
  routed repair's, since the new nets are estimated) and hold (5 ps), with no
  buffer removal, so that no start cell leaves; then legal placement of the
  repaired cells with all others locked.

After the route, ``scripts/eco_route_check.tcl`` judges the extracted patch in
the flow's own timing with the scan controls static. Where setup, hold, slew
and capacitance are met, the routed patch goes to the finish stage as
``6_eco.odb``; otherwise 1.0's routed repair runs on it, as in R15.

What the ECO changed
--------------------

The cone finder (1 min) took the 1.0 register ``_13294_`` as the new
netlist's ``_12976_`` again and found 112 changed endpoints: the 94 pins of
new registers, the D pin of ``u_apb_regs/irq``, ``apb_prdata[15:0]`` and
``apb_pslverr``. It proved 8,353 unchanged endpoints by enumeration and left
1,877 to 14,336 random vectors, which the equivalence check of the sign-off
then proved. It copied 890 cone cells with 142 proven cuts onto 1.0 nets and
refused none.

The logic patch (58 min 49 s, 27.7 GB at its peak) removed 231 dead gates
and placed the new cells around the locked start cells (largest move
39.4 um). Its flow report before and after the repair, on the merged
parasitics, with the scan controls static::

    Patched and placed            setup SS +12.0  hold SS  +8.9  setup FF +289.7  hold FF +1.9 ps
    Patched and repaired          setup SS +12.0  hold SS +28.6  setup FF +289.7  hold FF +5.1 ps

The repair added 4 buffers on one net with a slew and a capacitance
violation and 2 hold buffers, and resized no start cell. The route took
1,371 nets and the wires of 234 scan-enable nets, and ended with 0
violations in its first attempt (6,792 violations after the first
iteration, 0 after the sixth). The route check then read, extracted::

    Routed logic patch, extracted, scan controls static
      setup ss: worst slack     11.1 ps     hold ss: worst slack     28.8 ps
      setup ff: worst slack    290.1 ps     hold ff: worst slack      5.1 ps
    ECO route check: setup, hold, slew and capacitance met; no routed repair

so the routed repair and its second route were left out. The flow-only
bound on ``scan_en`` reads -20.3 ps there (R13: -15.9 ps); sign-off does not
time it. Extraction and the check took 6 min, the finish stage 8 min 39 s.

The 94 new registers (50 in the aligner on ``clk_core``, 44 in
``apb_regs``, 22 of them on ``pclk``) hang on the clock leaf, scan enable and
chain of their nearest register of the same clock. The ``pclk`` chain grew
from 262 to 284 registers, and seven ``clk_core`` chains grew, the longest
to 450. The routed ECO is ``runs/route_eco.png``, and
``runs/eco_cells.png`` marks the added cells: beside the aligner west of the
core's middle, in ``apb_regs`` to the east, and a few at the lanes' read side
on the west edge.

Sign-off
--------

SIGNOFF PASS, 29 checks passed; not applicable: antenna, rebuilt, levels,
faults, record::

    PASS  frozen       7 of 7 items passed, 497 s
            note: placement: frozen.except allows 231 changes
            note: clock_tree: frozen.except allows 94 changes
    PASS  slack        42 of 42 items passed, 672 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sandbank_tr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence (6 of 6), rtl (6 of 6), gate-level runs (24 of 24), bench (20 of
20), coverage, mutants, crossings, clocks, DRC, LVS, routing, power and IR
passed as well. The frozen exceptions are the 231 removed gates and the 94
added flops (``make eco-except-update``, commit 344db58); no start cell
moved. The figures went to ``runs/signoff.csv`` (``--record``), in place of
R15's, and are given in the following table against R13 and R15.

=============================== =============== =============== ==================
Figure                          R13 (1.0)       R15             R17
=============================== =============== =============== ==================
Setup at SS, func / shift       +12.0 / +26.1   -0.7 / -0.7     +11.1 / +21.6 ps
Hold at FF / SS                 +5.1 / +16.6    +5.1 / +15.5    +5.1 / +28.8 ps
Slew, worst                     278.3 ps        -               278.7 ps (320)
Capacitance, worst              17.7 fF         -               17.0 fF (23.0)
Placed cells                    68,621          69,432          69,380
Cell area                       9,512.4 um2     9,618.5 um2     9,613.7 um2
Utilization                     56.18%          56.56%          56.54%
Power of the workload           85.4 mW         85.7 mW         85.7 mW
Static IR drop                  0.90%           0.91%           0.90%
DRC, router violations          0, 0            0, 0            0, 0
Cells added, removed, resized   -               1,042, 231, 55  990, 231, 0
Cells moved, nets rerouted      -               3, 2,244        0, 2,036
Mutants, all / control logic    28/30, 19/20    28/30, 20/20    28/30, 20/20
Coverage, lines / branches      100 / 99.85%    100 / 100%      100 / 100%
=============================== =============== =============== ==================

Cells added and nets rerouted lie within the goals of 2,000 and 3,400.

Own checks on the ECO database
------------------------------

Run one after the other on cores 8 to 14 with ``make -o build/flow/final.odb
-o build/eco/flow/6_route.odb -o build/eco/flow/6_eco.odb TARGET``, each
timed:

============================== ====== ==========================================
Check                          Time   Result
============================== ====== ==========================================
eco-test-scan                  197 s  20 chains flushed, pass
eco-check-routed               785 s  pass: clock trees, Gray buses, area, SLVT
eco-test-routed-checks         637 s  7 of 7 planted faults caught
eco-test-scan-fault            413 s  both corrupted netlists caught
eco-test-lanes-netlist         11 s   FAIL in the tap search, see below
eco-test-lanes-netlist-fault   31 s   FAIL in the tap search, see below
eco-check-views                1570 s views built; layout and timing read back, pass
eco-units                      9 s    pass
eco-except-check               16 s   pass, the committed list equals the run's
============================== ====== ==========================================

Clock trees, both modes (the ``func`` and ``shift`` figures are equal), late
insertion and skew:

========= ===== ======================= =======================
Domain    Sinks SS: skew / insertion    FF: skew / insertion
========= ===== ======================= =======================
clk_core  4,839 68.9 / 320.2 ps         42.2 / 205.3 ps
lclk0-3   901   at most 6.4 / 105.4 ps  at most 6.8 / 71.2 ps
pclk      303   14.0 / 143.9 ps         15.3 / 100.0 ps
========= ===== ======================= =======================

Gray buses: delay at most 190.0 ps and bit-to-bit skew at most 101.5 ps at SS
(lane 3), 101.9 ps and 56.8 ps at FF, against 650 ps and 200 ps. Area: die
29,477.3 um2, utilization 56.54%, SLVT 29.69% of cells.

The lane runs on the ECO netlist failed in the tap search, before any
simulation: ``no driven scalar net event_skew_warn for the bench``. The logic
patch copies the driver of ``event_skew_warn`` as ``eco_364`` and names its
output net ``eco_net_458``, and the bench of the patched copy reads the net by
its RTL name. Commit 8e43164 gives the lane runs ``--alias NAME=NET`` (patch:
``tests/lanes/netlist_taps.py`` and ``run.sh``), and
``eco/observed_nets.py`` finds the net from the patch file, where a name that
no copied cell drives fails it.

With the alias, ``make eco-layout-lanes`` (the lane runs and their faults,
one after the other, on cores 8 to 14) passed in 1,932 s on the ECO netlist,
with the table of run record B04 on the RTL again::

    skew  runs  pass  fail  miss aligned warned warn_after
    0      160   160     0     0     160      0 -
    2      160   160     0     0     160      0 -
    4      170   170     0     0     170    146 2:145 275:1
    5      160   133     0    27     133    133 2:133
    6      160    25     0   135      25     25 2:25
    1130 runs: 968 passed, 0 failed, 162 listed misses
    all 8 faults caught, both copies refused

The ten long runs at four words of skew pass (37,639 to 37,654 words,
latency at most 3,473.5 ps). A wrong alias fails the tap search
(``error: no driven scalar net no_such_net for the alias of
event_skew_warn``). The 162 listed misses are the runs at five and six words
that never align, as on the RTL (``lanes_skew_warn`` in ``signoff/pending``).

The views check of the first pass wrote its report inside the patched copy,
which the new patch replaced; the read-back was run again on the same views
(``build/eco/src/tests/views/run.sh``, 812 s): layout and timing pass, worst
port 8.4 ps from flat timing at SS (``sym_soft[101]``) and 6.7 ps at FF
(``sym_soft[80]``), against 10 ps. Its fault mode (``--fault``, 65 s) caught
4 of 4 faults on a copy of these views, and ``signoff run
signoff/sandbank_tr_eco.toml --only lock,design,bench`` on the new patch's
copy passed (bench 20 of 20), as CI's seventh part runs it.

Layout checks in groups
-----------------------

The checks of 1.0 were then run on R13's database in this build folder as
``make signoff`` now runs them, in four groups side by side on cores 0 to 7
(``make -j 4 -O layout-scan layout-lanes layout-routed layout-views``): all
passed in 1,942 s (32 min), the lane group the longest; one after the other
they take about 90 min. A first try without ``-o`` in the groups' makes
started four syntheses of 1.0 in one build folder, since make does not pass
``-o`` to a sub-make, and was stopped; the synthesis results were copied back
from R13's build, and commit 81c5d0d gives each group the final databases as
built.

The ECO's groups were then run through their make targets as well
(``make -j 4 -O eco-layout-scan eco-layout-routed eco-layout-views`` on cores
8 to 14, beside a CI rehearsal on cores 0 to 7): all passed in 1,583 s, with
the same figures; the lane group is the one given above.

From these times, a release run on 8 threads would take about 2 h 51 min for
1.0 to GDS (R13), then 1 h 18 min for the ECO and 50 min for its sign-off on
cores 0 to 7, with the sign-off and layout groups of 1.0 and then the ECO's
layout groups on cores 8 to 14: about 5 h in all. This is an estimate from
R13 and R17, not a measured release run.

Not run
-------

The release run of 1.1 (one ``make signoff`` from a clean checkout), and the
ECO's layout checks in their groups within it. R16 was stopped in its first
route and gave no figures.
