=====================================
R11 Release Run from a Clean Checkout
=====================================

R11 is the release run of the block: one ``make signoff`` in a fresh clone
with an empty build folder, on 8 threads. It started at commit 068aaf8, which
carries the reseed rule of the timing loop (run record B02) and the core two
rows lower (164.16 x 170.64 um). The swap ECO stopped that first invocation
on a setup miss (see below). The clone was then brought to commit dd0f4b1,
whose swap stage also mends setup, and ``make signoff`` was run again in the
same clone. Its content stamps showed only the swap stage changed, so the
stages up to detailed routing were kept, and the swap ECO, the final views,
the GDS, the whole sign-off run and the own checks ran at dd0f4b1. Between
068aaf8 and dd0f4b1 no input of synthesis, floorplan, placement, clock tree
or routing changed.

Stages
------

The following table gives each stage's slack in the flow's own timing (SS
setup, FF hold, with the 8 ps uncertainty), against R09.

========================== ============ ============ ============ ============
Stage                      Setup R09    Setup R11    Hold R09     Hold R11
========================== ============ ============ ============ ============
Placement and repair       -            -11.2 ps     -            +13.6 ps
Clock tree and repair      -5.5 ps      +17.3 ps     +10.0 ps     +9.9 ps
Global route and repair    +11.0 ps     +10.0 ps     +9.8 ps      +10.0 ps
Routed and extracted       +11.2 ps     -32.3 ps     -0.6 ps      +1.8 ps
After the swap ECO         +11.2 ps     +4.1 ps      +0.6 ps      +2.3 ps
========================== ============ ============ ============ ============

Synthesis gave 65,117 cells (R09: 65,068) and took 3 min, global placement
17 min, the clock tree 6 min and global routing 8 min, with no overflow
(M2 38.8%, M3 36.5% used). Detailed routing took 1 h 18 min and 25.1 GB and
ended with 0 violations.

The routed setup miss of -32.3 ps lies on 20 endpoints, all ``scan_en`` into
the SE pins of APB registers, on the flow's own bound of 900 ps for the scan
controls, which sign-off does not time (it holds ``scan_en`` constant)::

   -32.3 u_apb_regs/status_tone_magnitude[26]$_SDFFE_PN0P_/SE <- scan_en
   -32.2 u_apb_regs/image_thresh_hi[25]$_SDFFE_PN0P_/SE <- scan_en
   violating endpoints: 20

The swap stage stopped on its final check, so the first invocation ended
before the sign-off run. The swap ECO now mends setup at SS before hold: it
made eight APB flops SLVT (a faster flop has a shorter setup time), moved one
scan-enable buffer from RVT to SLVT in two steps and one more buffer to SLVT,
and made one buffer on a hold path RVT. No wire changed
(``build/flow/reports/eco_swaps.txt``).

Sign-off
--------

The whole sign-off run (``build/signoff/full``) ended::

   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives each class against R09.

========================= ========================== ==========================
Class                     R09                        R11
========================= ========================== ==========================
Setup, SS, func / shift   +11.2 ps / +14.8 ps        +11.5 ps / +26.0 ps
Hold, FF, both modes      +0.6 ps                    +2.3 ps
Hold, SS, both modes      +11.6 ps                   +9.4 ps
Slew (limit 320 ps)       worst 263.5 ps             worst 308.8 ps
Capacitance               pass                       worst 17.7 fF of 23.0 fF
Router violations, DRC    0, 0                       0, 0
Static IR drop            0.88%                      0.90% (VSS), 0.87% (VDD)
Workload power            85.4 mW                    85.4 mW, 50.2 mW SRAMs
clk_core skew, insertion  50.1 ps, 316.7 ps          59.1 ps, 270.9 ps
Port register skew        -                          17.2 ps clk_core (SS)
Die                       29,568 um2                 29,477 um2
Utilization               55.94%                     56.17%
Standard cells            68,485, 9,493.7 um2        68,601, 9,509.5 um2
Coverage, lines/branches  100%, 99.84%               100%, 99.85%
Mutants, all / control    28 of 30, 19 of 20         28 of 30, 19 of 20
========================= ========================== ==========================

The worst setup path at SS runs inside the tone unit
(``u_tone_estimator/phase[5]`` to ``even_sum[0][33]``), and the worst hold at
FF is an aligner data bit into the data pin of the X capture SRAM. The worst
slew, 308.8 ps, is at the SE pin of a lane register. Sign-off's clk_core skew
and insertion are its own measure (the latest arrival against the mean); the
project's check over every sink in both modes is given below.

Own checks
----------

The own checks ran after the sign-off run, in the same ``make signoff``
(``make -k`` over OWN_CHECKS of the Makefile).

The four-state run and the scan flush of all 20 chains pass (11 chains of
424 to 430 flops on clk_core, two of 449 on each lane clock, one of 262 on
pclk). The clock-tree check passes for every domain and group in both modes
at SS and FF. The following table gives the domains at SS, which are the
same in both modes (``build/flow/reports/clock_trees_*.txt``).

========= ====== ============ ========= ========= ==========
Domain    Sinks  Late min     Insertion Skew      At FF
========= ====== ============ ========= ========= ==========
clk_core  4,767  249.6 ps     319.8 ps  70.1 ps   204.8 ps, 42.7 ps
lclk0     901    99.0 ps      105.4 ps  6.4 ps    71.2 ps, 6.8 ps
lclk1     901    100.7 ps     105.0 ps  4.3 ps    70.3 ps, 4.7 ps
lclk2     901    99.2 ps      105.2 ps  6.0 ps    71.0 ps, 6.4 ps
lclk3     901    98.8 ps      104.1 ps  5.3 ps    70.2 ps, 5.6 ps
pclk      281    128.6 ps     143.0 ps  14.4 ps   97.8 ps, 14.0 ps
========= ====== ============ ========= ========= ==========

The clk_core skew rose from 50.1 ps in R09 to 70.1 ps, within the 80 ps of
the specification. Its groups are 42.0 ps (registers), 36.5 ps (behind the
clock gate) and 10.6 ps (SRAM clock pins), so the spread lies between the
groups.

Every Gray write pointer stays within its bounds of 650 ps delay and 200 ps
bit-to-bit skew (``build/flow/reports/gray_buses_*.txt``). Bit 3 is the lap
counter's low bit, which synthesis shares with the Gray count's top bit. The
following table gives each lane's worst delay and skew.

====== ================== ================== ================== ==================
Lane   Delay, SS          Skew, SS           Delay, FF          Skew, FF
====== ================== ================== ================== ==================
0      175.2 ps           75.1 ps            93.2 ps            43.2 ps
1      172.5 ps           78.8 ps            91.3 ps            44.1 ps
2      166.5 ps           77.6 ps            88.5 ps            43.4 ps
3      191.1 ps           102.4 ps           102.5 ps           57.3 ps
====== ================== ================== ================== ==================

The area check passes: utilization 56.17% (at least 56%), die
29,477.3 um2 (at most 29,600), SLVT 29.66% of the cells (at most 35%),
68,601 standard cells in 9,509.5 um2.

The fault cases of these checks ran on the final database: all seven of
the routed checks were caught, and the scan flush failed on both corrupted
netlists, as it must.

The lane runs with the crossing delays at their bounds passed on the RTL
(``make test-lanes``, 32 judged runs, the four faults caught) and on the
final netlist (``make test-lanes-netlist``): 3,184 core-side loads of the
crossing nets moved onto delay taps, the Gray, lap tag and data windows of
run record B03. The following table gives the netlist runs at four words of
skew, 40,000 core cycles each, one common offset for the four lanes and each
lane at a random phase. Every run locked once, with no flag and no wrong
word.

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
latest lane's first strobe with no wrong word. The netlist runs take no
gate or wire delay from the layout, only the imposed crossing windows, and
run record B03 lists what the lane runs leave out.

The closed-loop runs of the timing loop (``make test-loop``) passed in 15 of
15 runs at -200 to +200 ppm from power-up, after a core reset and after a
return to ACQUIRE, and the run on the old stage limit failed as it must.

The hand-off views were built from the final database and read back
(``make check-views``). GDS and LEF pass in KLayout. The Liberty models miss
against flat timing on six port figures at SS, in both modes::

   miss: APB in2out_max: 1 of 13 ports differ by more than 10 ps, worst apb_paddr[5] model 681.8 flat 671.6
   miss: scan setup: 2 of 20 ports differ by more than 10 ps, worst scan_in[1] model 69.5 flat 57.9
   miss: scan hold: 2 of 20 ports differ by more than 10 ps, worst scan_in[1] model -14.5 flat -3.2

These are ports with a long wire from the pin to the first cell, whose delay
a Liberty pin capacitance cannot carry; every other group agrees within
10 ps at SS and FF. Because of this check, ``make signoff`` ended with
status 1; every other own check passed. The miss is listed in
``signoff/pending``.

Routed ECO
----------

The routed ECO (``make eco``'s commands, run by hand on a copy of R11's
routed database) repaired setup and hold on the extracted routes (one slew
buffer, six clones, one resize, 13 hold buffers; 21 cells, 40 nets and 230
scan-enable nets routed again) and routed to 0 violations in its first
attempt, in 46 minutes, with no DRT-1231. Its final views and GDS were judged
by a whole sign-off run (``build/signoff/eco`` of a separate work tree)::

   SIGNOFF PASS sandbank_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +12.0 ps (func) and +26.1 ps (shift) at SS, hold +5.1 ps at FF
and +16.6 ps at SS, 68,621 cells and 56.18% utilization. The release keeps
the swap database, which ``make signoff`` builds; the routed ECO stays
outside that chain.

Not done
--------

The own checks of the routed ECO database were not run. CI was not timed
again.
