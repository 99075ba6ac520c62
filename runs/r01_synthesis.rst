=====================================
R01 First Synthesis and Elastic Depth
=====================================

The first synthesis of the full design ran in the stock flow at the slow
corner with LVT, RVT and SLVT libraries, an empty adder map, ``-noabc`` and
hierarchical synthesis, at a 941 ps clock and ELASTIC_DEPTH = 8. It took 78 s.
The cells of each unit are given in the following table, with the macros
counted once each.

=================================== ======== ====== ============= ==========
Unit                                Cells    Flops  Area (um2)    Plan cells
=================================== ======== ====== ============= ==========
lane_rx (4)                         14,616   3,588  1,998.8       7,200
lane_read (4)                       3,252    92     372.8         2,800
aligner                             3,404    803    431.9         2,000
capture (2)                         7,746    672    884.0         3,000
fft (2)                             12,832   946    1,707.4       11,000
band_edge                           6,891    665    905.5         5,000
tone                                7,056    762    841.7         4,000
timing_loop                         5,873    535    752.6         6,000
apb_regs                            2,706    513    345.1         3,000
wrappers and top level              221      65     32.2          300
Total standard cells                64,597   8,641  8,272.0       44,300
Macros (7)                          7                6,113.1
=================================== ======== ====== ============= ==========

The standard-cell area (8,272 um2) is the plan's estimate of 8,300 um2, but the
count is 46% above the plan's 44,300 logic cells. The ASAP7 flops have only an
inverted output (DFFHQN), so most flops come with an inverter, and every
enabled storage flop needs its own mux. The four lane buffers alone hold 3,588
flops and 14,616 cells, about 1,600 cells for each entry of depth over the
four lanes.

With the placement additions of the plan (about 10,700 cells) the placed count
would be about 75,000. Coming nearest to 52,000 placed cells would call for a
depth well below 6, outside the accepted range and short of the four words of
deskew that the specification requires. ELASTIC_DEPTH therefore stays at 8. No
function was cut or padded to move the count, and the placed count is reported
against the 52,000 of the plan in the runs table.

Source: ``build/flow/reports/synth_units.txt`` and the stock flow's synthesis
log of this run. Not checked in this run: timing (see the placement records).
