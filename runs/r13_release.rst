=====================================
R13 Release Run from a Clean Checkout
=====================================

R13 is the release run of the block: one ``make signoff`` in a fresh clone of
commit 37c77a6 with an empty build folder, on 8 threads, from synthesis to
the last own check without a stop. It started at 20:41 and ended at 01:06,
4 h 25 min, with exit status 0 and the last line::

   make signoff: sign-off run and own checks pass

Commit 37c77a6 differs from R12's commit 6da252a in the view script (commit
4b9f4b7) and in records and documents; no input of synthesis, placement,
clock tree, routing or the ECO changed. Every stage figure below equals
R12's, and the routed picture (``make picture``) is byte for byte the one of
R12. The commits after 37c77a6 change only records and documents.

Stages
------

The following table gives each stage's slack in the flow's own timing (SS
setup, FF hold, with the 8 ps uncertainty) and its run time.

========================== ============ ============ ==========
Stage                      Setup        Hold         Time
========================== ============ ============ ==========
Synthesis                  -            -            3 min
Floorplan to repair        -11.2 ps     +13.6 ps     32 min
Clock tree and repair      +17.3 ps     +9.9 ps      7 min
Global route and repair    +10.0 ps     +10.0 ps     8 min
Routed and extracted       -32.3 ps     +1.8 ps      1 h 17 min
Routed ECO, its estimate   +5.0 ps      +5.1 ps      38 min
Final, extracted           -15.9 ps     +4.1 ps      6 min
========================== ============ ============ ==========

Synthesis gave 65,117 cells. Global routing had no overflow, and detailed
routing ended with 0 violations in 25.1 GB. The stages to GDS took 2 h 51 min,
the sign-off run 36 min and the own checks 1 h 34 min, side by side, so the
whole ``make signoff`` took 4 h 25 min.

The routed ECO repaired setup and hold on the extracted routes: one slew
buffer, six clones, one threshold swap and 13 hold buffers, 21 cells and
40 nets in all, with the wires of the 230 scan-enable nets removed as well.
The ECO route ended with 0 violations in its first attempt::

   ECO: 21 new, moved or resized cells, 40 nets routed again
   ECO: wires of 230 scan-enable nets removed
   Router violations after the ECO route: 0

The final setup figure of -15.9 ps is the flow's own bound of 900 ps from
``scan_en`` to the SE pins of APB registers (nine endpoints). Sign-off holds
``scan_en`` constant in both modes, and the specification makes it static in
each mode, so this bound only steers the build of the scan-enable tree. The
ECO's estimate of the rerouted scan-enable nets was 21 ps better than their
extraction (R12). The worst path of a real clock is the tone unit's, at
+12.0 ps in sign-off's slack check::

   setup/func/SS | 0.01197 ns (at least 0), u_tone_estimator/phase[5]$_DFF_P_/QN to u_tone_estimator/even_sum[0][33]$_DFFE_PP_/D

Sign-off
--------

The whole sign-off run (``build/signoff/full``) ended::

   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives each class before and after, R11 being the same
routed database with the threshold-swap ECO in place of the routed ECO. R13
gave every figure of R12 again (``build/signoff/full/report.json``), so the
R13 column stands for both.

========================= ========================== ==========================
Class                     R11                        R12 and R13
========================= ========================== ==========================
Setup, SS, func / shift   +11.5 ps / +26.0 ps        +12.0 ps / +26.1 ps
Hold, FF, both modes      +2.3 ps                    +5.1 ps
Hold, SS, both modes      +9.4 ps                    +16.6 ps
Slew (limit 320 ps)       worst 308.8 ps             worst 278.3 ps
Capacitance (23.0 fF)     worst 17.7 fF              worst 17.7 fF
Router violations, DRC    0, 0                       0, 0
Static IR drop            0.90% (VSS), 0.87% (VDD)   0.90% (VSS), 0.87% (VDD)
Workload power            85.4 mW, 50.2 mW SRAMs     85.4 mW, 50.2 mW SRAMs
clk_core skew, insertion  59.1 ps, 270.9 ps          59.6 ps, 271.1 ps
Port register skew        17.2 ps clk_core (SS)      17.3 ps clk_core (SS)
Clock slew (limit 60 ps)  44.7 ps                    44.7 ps
Die                       29,477 um2                 29,477 um2
Utilization               56.17%                     56.18%
Standard cells            68,601, 9,509.5 um2        68,621, 9,512.4 um2
Wire length               461,014 um                 461,091 um
Coverage, lines/branches  100%, 99.85%               100%, 99.85%
Mutants, all / control    28 of 30, 19 of 20         28 of 30, 19 of 20
========================= ========================== ==========================

The worst setup path at SS runs inside the tone unit
(``u_tone_estimator/phase[5]`` to ``even_sum[0][33]``). The worst hold at FF
is a tone-memory word bit into the data pin of the tone SRAM
(``u_band_edge/tone_word[242]`` to ``u_tone/u_macro/wd_in[114]``), and at
SS a scan input into an SI pin. The worst slew, 278.3 ps, is at an input of
a lane register's logic; the routed ECO's slew buffer took away R11's worst
pin of 308.8 ps. Sign-off's clk_core skew and insertion are its own measure
(the latest arrival against the mean); the project's check over every sink
in both modes is given below.

A second sign-off run on R13's build, with the release bars (``signoff run
--release``, ``build/signoff/release``), started after ``make signoff`` and
ended the same way, 29 passed and the same five not applicable, in 37 min::

   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Every own check passed. The own checks ran one after another (``make -k``
over OWN_CHECKS of the Makefile), beside the sign-off run.

The four-state run passes, and so does the scan flush of all 20 chains
(eight of 449 flops on the lane clocks, two on each, one of 262 on pclk,
ten of 430 and one of 424 on clk_core). The fault cases of the routed checks
ran on the final database and all seven were caught, and the scan flush
failed on both corrupted netlists, as it must.

The clock-tree check passes for every domain and group in both modes at SS
and FF, and the two modes give the same figures. The following table gives
each domain (``build/flow/reports/clock_trees_*.txt``).

========= ====== ============ ========= ========= ==================
Domain    Sinks  Late min     Insertion Skew      At FF
========= ====== ============ ========= ========= ==================
clk_core  4,767  249.6 ps     320.2 ps  70.7 ps   205.3 ps, 43.2 ps
lclk0     901    99.0 ps      105.4 ps  6.4 ps    71.2 ps, 6.8 ps
lclk1     901    100.9 ps     105.2 ps  4.4 ps    70.5 ps, 4.8 ps
lclk2     901    99.3 ps      105.5 ps  6.2 ps    71.2 ps, 6.5 ps
lclk3     901    98.7 ps      104.1 ps  5.4 ps    70.3 ps, 5.7 ps
pclk      281    128.7 ps     143.0 ps  14.4 ps   98.0 ps, 14.1 ps
========= ====== ============ ========= ========= ==================

The clk_core groups are 42.0 ps (registers), 36.5 ps (behind the clock gate)
and 10.7 ps (SRAM clock pins) at SS, within the 80 ps of the specification.

Every Gray write pointer stays within its bounds of 650 ps delay and 200 ps
bit-to-bit skew (``build/flow/reports/gray_buses_*.txt``). Bit 3 is the lap
counter's low bit, which synthesis shares with the Gray count's top bit. The
following table gives each lane's worst delay and skew.

====== ================== ================== ================== ==================
Lane   Delay, SS          Skew, SS           Delay, FF          Skew, FF
====== ================== ================== ================== ==================
0      175.1 ps           75.0 ps            93.2 ps            43.2 ps
1      172.5 ps           78.8 ps            91.3 ps            44.1 ps
2      166.5 ps           77.1 ps            88.5 ps            43.2 ps
3      189.9 ps           101.1 ps           101.8 ps           56.6 ps
====== ================== ================== ================== ==================

The area check passes: utilization 56.18% (at least 56%), die 29,477.3 um2
(at most 29,600), SLVT 29.63% of the cells (at most 35%), 68,621 standard
cells in 9,512.4 um2.

The lane runs with the crossing delays at their bounds passed on the RTL
(``make test-lanes``, 32 judged runs, the four faults caught) and on the
final netlist (``make test-lanes-netlist``, 32 judged runs, the four faults
caught and both corrupted copies refused). On the netlist, 3,184 core-side
loads of the crossing nets were moved onto delay taps, the Gray, lap tag and
data windows of run record B03. The following table gives the netlist runs
at four words of skew, 40,000 core cycles each, one common offset for the
four lanes and each lane at a random phase. Every run locked once, with no
flag and no wrong word.

========= ============ ======== ========= ====== ============ ==========
Offset    Data window  Words    Bubbles   Flags  Latency max  Slack min
========= ============ ======== ========= ====== ============ ==========
-200 ppm  450 ps       37,639   2,361     none   3,473.4 ps   977.4 ps
-200 ppm  0 ps         37,639   2,361     none   3,473.5 ps   528.3 ps
-100 ppm  450 ps       37,643   2,357     none   3,473.3 ps   977.1 ps
-100 ppm  0 ps         37,643   2,357     none   3,473.5 ps   527.9 ps
0 ppm     450 ps       37,647   2,353     none   3,377.6 ps   1,072.4 ps
0 ppm     0 ps         37,647   2,353     none   3,248.6 ps   752.4 ps
+100 ppm  450 ps       37,651   2,349     none   3,473.5 ps   976.1 ps
+100 ppm  0 ps         37,651   2,349     none   3,473.3 ps   527.3 ps
+200 ppm  450 ps       37,654   2,346     none   3,473.4 ps   975.8 ps
+200 ppm  0 ps         37,654   2,346     none   3,473.4 ps   526.8 ps
========= ============ ======== ========= ====== ============ ==========

The 16 runs at 0 ppm with the core phase swept passed, and the six runs at
six words of skew each raised SKEW_ERROR 68.4 to 69.3 lane words after the
latest lane's first strobe, with no wrong word. At five words of skew, whose
outcome the specification leaves open, the run with the data window from
0 ps passed ten torn words unflagged, which is reported and not judged. The
netlist runs take no gate or wire delay from the layout, only the imposed
crossing windows, and run record B03 lists what the lane runs leave out.

The closed-loop runs of the timing loop (``make test-loop``) passed in 15 of
15 runs at -200 to +200 ppm from power-up, after a core reset and after a
return to ACQUIRE, each holding lock for at least 40,000 cycles with no slip
and a worst step of 4 codes a cycle. The runs at +-200 ppm from power-up
and after a core reset locked 22,117 to 22,200 cycles after the first seed,
within the 34,916 cycles of the specification, and every other run within
1,187 cycles. The run on the old stage limit of
12,288 failed to hold +200 ppm, as it must.

Views
-----

In R13's ``make signoff`` the views of the release commit were built from the
final database, one session for each mode and corner, and read back
(``make check-views``)::

   layout: PASS
   timing: PASS
   views check: PASS

The layout check found the LEF size and the GDS bounding box equal to the die
of 168.480 x 174.960 um, and every signal pin on its planned edge and layer
(west 396, east 547, north 12, south 128). The largest port differences
between the Liberty model and flat timing are 8.3 ps at SS (``sym_soft[65]``
and ``scan_in[18]`` setup, both against clk_core) and 6.6 ps at FF, against
the 10 ps of the check (``build/views_check/timing.txt``), in both modes. The
clock-timed figures keep an offset of about 8 ps, because the clock input is
characterised without its driver.

The fault mode of the views check (``tests/views/run.sh --fault``) ran on
R13's final database after ``make signoff``, and caught its four faults::

   views check on the faulty copy: FAIL, as it must; 4 faults caught

The views hold one SPEF, ``final.spef``. The platform's extraction rules have
one process corner, so the same parasitics serve SS and FF; sign-off's own
extraction writes the same file for each corner as well (its SS, TT and FF
parasitics of R13 are identical byte for byte).

The size of each unit (``make units``) is given in the Sandbank-TR
Specification, section 2. R13's report gives the same figures as that table,
which was taken from R12.

Not run
-------

The threshold-swap ECO was not run, since it is out of the chain. The flow's
own scan-enable bound is missed by 15.9 ps, as given above; sign-off does not
time it. ``runs/signoff.csv`` keeps the figures recorded at R09, and R13 lies
within the 2% of sign-off's record check. CI was rehearsed on commit 37c77a6
in a fresh clone with an empty home folder, pinned to 7 cores beside R13's
flow: CI PASS in 1,934 s (32 min 14 s), against the aim of about 20 minutes,
an open item listed in ``signoff/pending``.
