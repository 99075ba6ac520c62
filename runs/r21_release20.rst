=====================================
R21 Release 2.0
=====================================

R21 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit dad51e4 with an empty build folder, the flow on 8 threads (cores 0 to
7) and the checks that need no layout beside it (cores 8 to 14). Commit
dad51e4 holds the RTL and flow of R20 (c161709) and the documents after it;
its only stage-input difference is a comment in the shift constraints. It
started at 17:28 and ended at 20:17, with the GDS after 116 minutes and the
whole target after 169 minutes. The sign-off run wrote ``runs/signoff.csv``
(``--record``), and the two rows of release 1.1 were then taken out of it
(DR-31).

1. Flow
=======

Every stage gave R20's figures, as the thread count was the same. The flow's
own timing (SS setup, FF hold, 8 ps uncertainty) is given in the following
table.

============================== ============ ========== ============
Stage                          Setup SS     Hold FF    Time
============================== ============ ========== ============
Synthesis, 57,641 cells        -            -          1 min 28 s
Placement and repair           +13.6 ps     +15.0 ps   12 min 50 s
Clock tree and repair          -10.9 ps     +9.2 ps    3 min 21 s
Global route and repair        +2.8 ps      +7.6 ps    5 min 6 s
Detailed route, 0 violations   -            -          50 min 51 s
Extracted before the ECO       -64.9 ps     +1.4 ps    1 min 25 s
Routed ECO, 0 violations       +12.9 ps     +5.5 ps    37 min 29 s
Final                          +13.1 ps     +5.6 ps    2 min 50 s
============================== ============ ========== ============

The placement row is the repair stage's own estimate with ideal clocks. The
clock-tree stage inserted 4,765 hold buffers and global routing 135, as in
R20, whose routed ECO had been stopped by the end of its session.

2. Sign-off
===========

The whole sign-off run (``build/signoff/full``, 4 jobs on cores 0 to 7) ended::

   PASS  slack        42 of 42 items passed, 1490 s
   PASS  power        8 of 8 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 2512 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandbank_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of release 2.0 against release 1.1 are given in the following
table. Skew and insertion of clk_core are the project's own check over every
sink (``make check-routed``), the rest are sign-off's.

=================================== ========================= =========================
Figure                              1.1: R18 at 2589787       2.0: R21 at dad51e4
=================================== ========================= =========================
Setup at SS, func / shift           +11.1 / +21.6 ps          +13.1 / +13.1 ps
Hold at FF / SS                     +5.1 / +28.8 ps           +5.6 / +25.7 ps
Slew, worst (320 ps)                278.7 ps                  276.5 ps
Capacitance, worst (23.0 fF)        17.0 fF                   16.9 fF
DRC, router violations              0, 0                      0, 0
Static IR drop, VDD / VSS           0.90% (worst rail)        0.78% / 0.77%
clk_core skew, insertion at SS      68.9 ps, 320.2 ps         37.6 ps, 276.1 ps
clk_core skew, insertion at FF      42.2 ps, 205.3 ps         29.8 ps, 186.2 ps
Lane clocks, skew and insertion, SS 6.4 ps, 105.4 ps          16.8 ps, 154.1 ps
pclk skew, insertion at SS          14.0 ps, 143.9 ps         24.0 ps, 203.4 ps
Power of the workload               85.7 mW                   63.0 mW
of which SRAM macros                50.2 mW                   38.4 mW
of which clock network              11.2 mW                   7.6 mW
of which registers                  11.3 mW                   6.8 mW
of which other cells                13.0 mW                   10.3 mW
of which leakage                    2.7 mW                    2.8 mW
Placed cells, cell area             69,380, 9,613.7 um2       65,488, 9,242.0 um2
Die, utilization                    29,477 um2, 56.54%        27,994 um2, 58.22%
SLVT share of cells                 29.69%                    21.75%
Wire length                         475,739 um                445,327 um
=================================== ========================= =========================

The workload power lies 8.96 mW under the goal of 72 mW. Its breakdown
(``scripts/power_breakdown.py`` on ``build/signoff/full``) equals the probe of
R20 within 3 uW: the seven SRAM clock gates bring the macros from 20.18 mW of
Liberty power to 8.39 mW (each capture buffer 0.22 mW at an access fraction of
3.1%, each FFT bank 1.65 to 2.10 mW at 53 to 67%), and the 30 mW IR
allowance stays. The free part of the clk_core tree takes 3.03 mW, and each
FFT engine's unit gate 0.60 to 0.63 mW.

The clock trees of every domain and group passed the limits of 350 ps
insertion and 80 ps skew in both modes at SS and FF, as given in the
following table for the ``func`` mode (the ``shift`` mode gave the same).

=================== ====== ============ ========= ============ =========
Group               Sinks  SS insertion SS skew   FF insertion FF skew
=================== ====== ============ ========= ============ =========
clk_core, all       4,838  276.1        37.6      186.2        29.8
clk_core, free      1,527  276.1        27.0      -            -
clk_core, gated     3,304  275.0        36.5      -            -
clk_core, SRAM      7      268.5        26.3      -            -
lclk0 to lclk3      901    154.1        16.8      102.9        14.5
pclk                303    203.4        24.0      136.1        20.0
=================== ====== ============ ========= ============ =========

3. Own Checks
=============

Every own check of ``make signoff`` passed (``build/signoff/rtl_checks.log``
and ``build/signoff/layout_checks.log``):

- the four-state run, the lane runs on the RTL (1,130 of 1,130, 9 of 9
  faults), the closed-loop runs (15 of 15, fault case caught, lock at most
  22,200 cycles after the seed), the underflow run (both faults caught) and
  the gate check (69 gates, 3 of 3 held-open faults caught);
- the scan flush of all 20 chains on the final netlist, both corrupted
  netlists caught;
- the lane runs on the final netlist, 1,130 of 1,130 with the table of the
  RTL runs, at four words of skew a latency of at most 3,473.5 ps, all nine
  faults caught and both altered copies refused;
- Gray buses at most 191.0 ps delay and 70.0 ps bit-to-bit skew at SS, the
  skew taken from the late delays alone as the check then measured it; the
  check of the later commit 99fc17b measured 86.4 to 90.8 ps at SS and 42.8
  to 44.8 ps at FF on this database;
- utilization 58.22%, die 27,994 um2, SLVT 21.75% of cells, the seven planted
  faults of the routed checks caught, the unit sizes written;
- the views built and read back, worst port difference 9.5 ps at SS
  (``apb_paddr[9]`` setup, and ``scan_in[8]``) against 10 ps, in both modes
  at SS and FF.

4. Release Run
==============

``signoff run signoff/sandbank_tr.toml --release`` ran on the same build
after the record (``build/signoff/release``, 4 jobs on cores 0 to 7),
with ``runs/signoff.csv`` as committed, and ended::

   PASS  mutants      2 of 2 items passed, 3024 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open, and every recorded figure lay within 2%
of the record.

5. Not Checked
==============

The routed layout has no LVS deck of the kit (sign-off traces the GDS's
metal and vias to the cells' pins). The DRC deck ran on 62 of the die's 306
windows, as sign-off draws them. The SRAM macros' power beyond their Liberty
view is the allowance of the sign-off configuration.
