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

Not run or not checked in this record: the figures of the whole sign-off run
and of the project's own checks on this database are given in the runs table
once they have run.
