=====================================
R05 First Full Pass to GDS
=====================================

R05 is the first run of the full-size block through every stage: floorplan,
grid, scan swap, placement, stitching, repair, clock trees, global and
detailed routing, filler and GDS. It ran from commit b449fef (flow) on the
RTL that is frozen at commit 2a1023a. The run differs from R04 in three
places. The north-row SRAMs are moved down by the offset of their M4 pins from
the tracks, so that detailed routing reaches them. The scan controls start on
a virtual clock of the flow, so that the 650 ps crossing bound no longer
overrides their 900 ps bound. Repair on the global routes uses a slew margin of
30% and a capacitance margin of 20%.

The following table gives the figures of each stage. Slack is in the ``func``
mode of the flow's constraints, setup at SS and hold at FF.

================================= =========== =========== =========== ===========
Figure                            Placement   Clock tree  Global rt.  Routed, ext.
================================= =========== =========== =========== ===========
Standard cells                    64,075      -           -           -
Utilization                       55%         57%         58%         58%
Worst setup slack, SS             -46.4 ps    -           +1.7 ps     -1.4 ps
Worst hold slack, FF              +14.8 ps    -           +10.0 ps    +6.5 ps
Global-route overflow             -           -           0           -
Router violations                 -           -           -           0
clk_core insertion / skew, SS     -           340 / 38    353 / 42    -
================================= =========== =========== =========== ===========

The placement misses are all on the flow's own scan-enable bound, which
sign-off does not time because it holds ``scan_en`` constant. The clock-tree
figures are those of the stage report (``build/flow/reports/cts_clocks.txt``
and ``grt_clocks.txt``), counted from the port with its driver, whose delay
is 58 ps at SS. Global routing took 12 minutes and detailed routing 44 minutes
on 8 threads, with a peak of 25.7 GB.

Report lines (``build/flow/logs/6_route.log``, ``6_eco.log``)::

   [INFO DRT-0199]   Number of violations = 0.
   Routed, extracted
     setup ss: worst slack     -1.4 ps, total negative slack       -1.4 ps
     hold  ff: worst slack      6.5 ps, total negative slack        0.0 ps

ECO on the routed database
--------------------------

A repair stage on the extracted routes fixed the setup miss (+8.1 ps on the
repair's own estimate) and resized 11 cells for 24 slew misses. Detailed
routing of the 77 changed nets then stopped with DRT-1231 on the scan-enable
pin of ``lane_path[2].u_rx/buffer[2].word_q[3]``, a flop whose cell and
neighbours had not changed. Removing the wires of every cell within a micron
and one row of the changes (1,083 nets) gave the same stop. A version limited
to flavour swaps of one footprint crashed in ``repair_timing`` (signal 11).
The stage was withdrawn, so the final database is the routed one, and the
setup and slew misses stay open.

Whole sign-off run
------------------

The whole ``signoff run`` on this database (``build/signoff/full``, repeated
with ``--record`` in ``build/signoff/full_record``) passed 26 checks, among
them bench, coverage, mutants, gatesim, equivalence, crossings, routing, DRC,
LVS, power and IR, and failed two. The following table gives its figures and
those of the project's own checks (``build/own_checks_r05.log``).

================================== ========================== ===============
Figure                             R05                        Target
================================== ========================== ===============
Setup slack, SS                    -1.4 ps, one endpoint      0
Hold slack, FF                     +6.6 ps                    0
Slew                               24 pins over, worst 467 ps 320 ps
Static IR drop, SS                 1.03% (6.5 mV)             3%
Power of the workload              85.8 mW                    -
clk_core skew / insertion, SS      38.2 / 317.3 ps            80 / 350 ps
clk_core skew / insertion, FF      25.1 / 203.2 ps            80 / 350 ps
Lane clocks, worst, SS             9.2 / 107.6 ps             80 / 350 ps
pclk, SS                           14.6 / 146.4 ps            80 / 350 ps
Gray delay / skew, worst, SS       220.3 / 86.7 ps            650 / 200 ps
Gray delay / skew, worst, FF       119.9 / 55.1 ps            650 / 200 ps
SLVT share of cells                30.2%                      35%
Scan flush of 20 chains            pass                       pass
Four-state run                     pass                       pass
================================== ========================== ===============

The clk_core figures count all 4,762 sinks: 1,710 registers, 3,045 behind the
clock gate and the 7 SRAM clock pins, which arrive 309 to 317 ps after the
port at SS. The four-state run first failed to build in Icarus on a string
ternary of the bench, and passed once that was written as an if-else.

Area and outline
----------------

The final standard-cell area is 9,514 um2 in 68,637 cells (taps and fillers
excluded), with 111 um2 of taps and 6,113 um2 of macros. With the core of
161.84 x 168.75 um that is 57.6% utilization ((cells + taps + macros) / core).
At 56% the same area gives a core of 164.17 x 171.18 um and a die of
168.49 x 175.50 um, the outline proposed for the next pass.

Not run or not checked
----------------------

The fault modes of the own checks (``make test-routed-checks`` and
``make test-scan-fault``) were run on the routed trial database of R04, not on
this one. The hand-off views (``make views``) have not been built. Shift-mode
skew behind the clock gate is not measured by the skew script.
