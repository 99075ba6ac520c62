=====================================
R22 Layout of the Lane Reader Mend
=====================================

R22 lays out main with the lane reader mend (run record B05) in a fresh clone
with an empty build folder, the flow on 8 threads. Its first pass at
b46c5dc decoded the head select from the Gray count in front of the head
mux, which grew each read side from 848 to 1,134 cells. The read regions then
took the room of the lane fences beside the macro rows, and the legalizer of
the global-route stage could not place lane 3's clock root in a fence filled
to 0.83 after the tree (DPL-0017). Packing the read regions at 0.70
(4a34639) stopped global placement at 113% in a read region and was
reverted. The select went back into flops beside the Gray count (39123ac),
which gave 893 cells a read side, and the flow ran again from synthesis. The stage inputs of 39123ac
equal those of the commit of this record.

1. Flow
=======

The flow's own timing (SS setup, FF hold, 8 ps uncertainty) is given in the
following table against R21.

============================== ================== ================== ============
Stage                          R21 (2.0)          R22                R22 time
============================== ================== ================== ============
Clock tree and repair          -10.9 / +9.2 ps    -6.5 / +5.5 ps     4 min 50 s
Global route and repair        +2.8 / +7.6 ps     +5.2 / +8.2 ps     5 min 43 s
Detailed route, violations     0                  0                  1 h 1 min
Extracted before the ECO       -64.9 / +1.4 ps    -32.8 / +5.3 ps    1 min 50 s
Routed ECO, repaired           +12.9 / +5.5 ps    +8.5 / +5.3 ps     -
============================== ================== ================== ============

The clock-tree stage inserted 5,099 hold buffers (R21: 4,765) and global
routing 113 (135). The first attempt of the routed ECO stopped on a pin
without access (DRT-1231, ``lane_path[3].u_rx/buffer[4].word_q[15]``), and
the stage's second attempt removed that net's wires and routed again.
The second attempt stopped on another entry pin of lane 3
(``lane_path[3].u_rx/buffer[2].word_q[16]``) after its route had come down to
1,090 violations, and the third attempt was routing when this record was
last written. Each attempt repairs and routes the whole ECO again, about
30 minutes, and frees only the nets named by the last stop. Lane 3's fence
holds more hold buffers than in R21 (5,099 inserted in all), which leaves its
entry pins the fewest access points. The ECO has not ended, so R22 has no GDS,
sign-off run, layout checks or views.

2. Checks on R22's Databases
============================

On the placed database, the floorplan and scan check passed (placed
utilization 53.90% against 53.2 +- 1, 20 chains of at most 1,000 flops,
8,700 scan flops) and ``signoff run --early`` passed 5 checks, as CI runs
them. The checks that need no layout passed on the commit of this record
(run record B05).

The Gray-bus check, which now judges the latest late arrival of a bus
against the earliest early arrival, passed on the routed database before the
ECO with its extracted parasitics (``make check-gray-buses-ss`` and ``-ff``
with ``CHECK_ODB=build/flow/6_route.odb``). Its figures are given in the
following table, in ps.

====== ========== ========= ========== =========
Lane   SS delay   SS skew   FF delay   FF skew
====== ========== ========= ========== =========
0      201.4      111.3     102.5      55.2
1      235.0      132.8     119.3      66.3
2      178.1      86.3      91.6       43.0
3      208.1      114.2     105.9      57.5
====== ========== ========= ========== =========

Every bus lies within 650 ps of delay and 200 ps of bit-to-bit skew. The
spread of the late delays alone, the figure the check gave before, is 64.6 to
110.5 ps at SS, so the early arrivals add 19.6 to 22.3 ps. On R21's final
database the same check gave 86.4 to 90.8 ps at SS and 42.8 to 44.8 ps at FF.
The ECO changes few nets, and the figures of R22's final database are still
to be measured.

3. Not Run
==========

The routed ECO of R22 did not end within the session, so the GDS, the
sign-off run with ``--record``, the release bars, the layout checks (scan
flush, lane runs on the netlist, clock trees, area, views) and the power
figure of the mended design are not known. ``runs/signoff.csv`` still holds
R21's figures.
