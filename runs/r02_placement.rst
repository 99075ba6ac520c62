=======================================
R02 Placement on the Designed Floorplan
=======================================

The full design was placed on its designed floorplan at the 941 ps clock:
floorplan from the synthesized area at 56% utilization, macros placed by
script in two rows with their pin edges facing their logic, lane fences in the
west, power grid, DFFHQN to SDFH swap, timing-driven global placement, scan
stitching by location into 20 chains, detailed placement, and repair at SS
(setup) and FF (hold) with the 5% derates, 10% on the SRAMs, and the
uncertainty of the specification.

==================================== ================== ====================
Figure                               Measured           Target
==================================== ================== ====================
Core                                 161.84 x 168.75 um aspect 1.0 to 1.25
Aspect (height / width)              1.04               1.0 to 1.25
Utilization after repair             55%                56%
Standard cells after repair          63,888             about 52,000 (plan)
Standard-cell area                   8,883 um2
SLVT share                           30.4%              at most 35%
Worst setup slack, SS, func          -1.2 ps            about -47 ps or better
Total negative slack, SS             -1.2 ps
Worst hold slack, FF                 +14.3 ps           0 ps or better
Hold buffers added                   2,215
Static IR estimate at SS (VDD, VSS)  5.56%, 6.12%       3%
==================================== ================== ====================

The worst setup paths all cross from lclk0 into clk_core, under the 650 ps bound
of the crossing. They start at a lap-tag flop of the lane 0 buffer and run
through the head mux and lap compare of ``lane_read``, the common-read decision
of the aligner and back into the read pointer of ``lane_read``, 14 cells deep.
This is the read decision that the deskew budget requires to be taken in the
cycle after the second synchronizer stage, so it cannot take a register. The
worst clk_core path lies in the tone estimator with +62.5 ps. The worst hold
paths are SRAM write-data inputs and scan inputs near +14 ps.

Report lines (``build/flow/reports/worst_setup_ss_paths.txt``)::

     1    0.7   15.2   30.3  627.9 v lane_path[0].u_read/_1251_/Y (OR3x2_ASAP7_75t_SL)
                      650.0  650.0   max_delay
                      -23.3  626.7   library setup time
                              -1.2   slack (VIOLATED)

The shorter excerpts are in ``runs/r02_worst_setup_ss.txt`` and
``runs/r02_worst_hold_ff.txt``, and the picture is ``runs/place.png``.

Failed and open:

* The static IR estimate at placement is 5.56% on VDD and 6.12% on VSS against
  3% per rail. The worst spot is a cluster of timing-loop cells near
  (150, 135) um. The grid needs a denser M5 pitch or more M7 feed, which the
  routed database must show.
* Two slew violations of about 9 ps remain on scan-enable buffers.
* In this run ``scan_en`` and ``scan_mode`` had no delay in the flow's
  constraints, so their fan-out was waived as unconstrained. The constraints
  now bound them at 900 ps in the flow only, and the next run repairs their
  trees.
* FX0 and FY0 face east rather than west as first planned, so that both banks
  of each FFT face their engine, which lies between them.
* Global placement diverged (GPL-0305) with soft blockages reserved for hold
  buffers at the macro pin edges, so that reserve was dropped. The channels
  (10.8 and 16.2 um) and a placement density of 0.65 hold the buffers instead.
* Each check of the CI flow was seen to fail once on a bad input: a routing
  layer of M9, a constraint naming a missing port, an unconstrained endpoint,
  a disconnected supply pin and macros closer than two halos.

Run time on 8 threads: synthesis 1:30, global placement 9:28, repair 3:24,
largest memory 2.2 GB.
