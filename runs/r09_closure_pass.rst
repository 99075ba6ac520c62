=====================================
R09 Closure Pass on the 56% Outline
=====================================

R09 is the first layout of the timing loop change (commit 497d6c0) on the
outline of 168.48 x 175.50 um, with the read regions beside the lane fences
and a setup margin of 10 ps before routing. It ran stage by stage in one work
tree at 8 threads, each stage restarting from the one before it: floorplan
and placement at commit 98b1478, the clock tree from d73fb23 after a failed
first attempt, then global and detailed routing, a routed ECO trial, the
threshold-swap ECO (a40e7ee) and the final views. It is not a run from a
clean checkout.

Stages
------

The following table gives each stage's slack in the flow's own timing (SS
setup, FF hold, both modes' worst, with the 8 ps uncertainty) against R06.

========================== ============ ============ ============ ============
Stage                      Setup R06    Setup R09    Hold R06     Hold R09
========================== ============ ============ ============ ============
Placement, legalized       -46.4 ps     -43.8 ps     +14.8 ps     +14.9 ps
Clock tree and repair      +1.2 ps      -5.5 ps      +10.0 ps     +10.0 ps
Global route and repair    +1.7 ps      +11.0 ps     +10.0 ps     +9.8 ps
Routed and extracted       -1.4 ps      +11.2 ps     +6.5 ps      -0.6 ps
After the swap ECO         -            +11.2 ps     -            +0.6 ps
========================== ============ ============ ============ ============

The first clock tree stopped legalization with DPL-0036 on six clk_core leaf
buffers that the tree builder had put inside the exclusive read regions. They
now join the region of their loads, as repair buffers did already. Global
routing had no overflow (M2 38.6%, M3 36.2% used). Detailed routing took
1 h 23 min and 25.1 GB, and went from 17,923 violations after the first
iteration (R06: 20,482) to 0 after the seventh.

Sign-off of the routed database
-------------------------------

The whole sign-off run of the routed database (``build/signoff/r09_route``)
ended in FAIL with 26 checks passed. Setup met at SS in both modes by
11.2 ps, and no pin exceeded the slew limit (worst 263.5 ps), so the three
rows that R06 had left in ``signoff/pending`` failed as stale and were
removed. Hold missed at FF by 0.6 ps on one endpoint::

   fail hold/func/FF: -0.000621 ns (at least 0), u_fft_x_engine/butterfly_diff[1]$_SDFF_PP1_/QN
        to u_fft_x1/u_macro/wd_in[33]; 1 of 18119 endpoints miss

The record check failed on the outline and wire length, which runs/signoff.csv
still held from R05.

ECO
---

The routed ECO (``make eco``, scripts/eco.tcl) found the same hold miss on the
extracted parasitics and inserted one hold buffer (hold at FF +5.2 ps on its
own estimate), and freed 237 scan-enable nets as run record R08 asks. The
router passed R08's pin, but after 50 minutes, in its third iteration with
313 violations left, it stopped on another pin::

   [ERROR DRT-1231] Pin lane_path\[2\].u_rx/buffer\[3\].word_q\[9\]$_DFFE_PP_/SI does not have access point

So the cause found in R08 is wider than the scan-enable pins: any pin whose
access point is covered once the wires are read back can stop a later
iteration. The routed ECO stays outside the chain.

The swap ECO (``scripts/eco_swap.tcl``) changed the launching flop of the
missing path from LVT to RVT, a master of the same footprint, so no wire was
touched. On the routed parasitics hold at FF went from -0.6 to +0.6 ps, and
setup at SS stayed at +11.2 ps. The final views start from this database.

Sign-off of the final database
------------------------------

The whole sign-off run of the final database, from the swapped routed
database (``build/signoff/full``, with ``--record``), ended::

   SIGNOFF PASS sandbank_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run, and
runs/signoff.csv now holds its figures. The following table gives each class
before (R06) and after.

========================= ========================== ==========================
Class                     R06                        R09
========================= ========================== ==========================
Setup, SS, func / shift   -1.4 ps / -1.4 ps          +11.2 ps / +14.8 ps
Hold, FF, both modes      +6.6 ps                    +0.6 ps
Hold, SS, both modes      -                          +11.6 ps
Slew over 320 ps          24 pins, worst 467 ps      none, worst 263.5 ps
Capacitance, fanout       pass                       pass
Router violations, DRC    0, 0                       0, 0
Static IR drop            1.03%                      0.88%
Workload power            85.8 mW                    85.4 mW
clk_core skew, insertion  38.2 ps, 317.3 ps (SS)     50.1 ps, 316.7 ps (SS)
Die                       28,757 um2                 29,568 um2
Utilization               57.63%                     55.94%
Standard cells            68,637, 9,513.7 um2        68,485, 9,493.7 um2
========================= ========================== ==========================

The clk_core skew figures are the project's own check over all 4,763 sinks
in both modes (``make check-routed``), and every domain and group passes in
both modes at SS and FF.

Own checks
----------

On the final database the four-state run and the scan flush of all 20 chains
pass, the clock trees pass in both modes at SS and FF, and the Gray buses
pass (at most 175.1 ps and 85.9 ps of skew at SS). The area check fails::

   miss utilization_pct 55.94 below 56.0

The die is the target outline, but the routed design has 20 um2 fewer cells
than the frozen design that set it. The core that 56% gives for these cells
is 164.07 x 171.08 um, one row less in height. In the fault cases on the
routed database before the swap, six of seven were caught; the Gray detour
was missed, because the read regions shortened the pointer wire, and its
factor was raised from 16 to 48. On the final database all seven were
caught, and the scan flush's fault cases failed as they must.

The hand-off views of the final database were built and read back
(``make check-views``): GDS and LEF pass, and the timing of the Liberty
models fails against flat timing on most port groups, for example lane data
setup 288.4 ps in the model against 304.0 ps flat (lane2_data[30], func SS),
because the models carry no OCV derates and no minimum clock-to-output.

Not done
--------

R09 was run stage by stage, not as one ``make signoff`` from a clean
checkout. The routed ECO is not proven.
