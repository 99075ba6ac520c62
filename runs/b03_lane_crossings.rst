=====================================
B03 Lane Runs with Crossing Delays
=====================================

B03 is ``tests/lanes/run.sh`` and ``tests/lanes/run.sh --fault`` on the RTL of
commit 98b1478 (Verilator 5.046, seeds from 1). The runner compiles the RTL
with ``lane_read`` wrapped, so that every Gray pointer bit, every data and
strobe bit of the eight entries and every lap-tag bit reaches the read side
through its own delay, drawn per run. Each bus lies in a 200 ps window with one
bit at each end. Gray and lap-tag windows are 450 to 650 ps, and data windows
either the same or 0 to 200 ps, so that new data can reach the read side
ahead of its lap tag. A scoreboard built from the lanes' stimulus checks every
``out_valid`` word against the words that the lanes sent.

Four words of skew
------------------

The following table gives the runs at the four-word limit, each 40,000 core
cycles after alignment. Every run had one alignment, FLAGS 0x000 and no wrong
word. Latency runs from the write of the latest lane to the common read, and
slack from that read to the first bit of the word that rewrites the entry.

=========== ====== ============ ======== ========= ============ ========== ======
Offset      Data   Lane phase   Words    Bubbles   Latency max  Slack min  Result
=========== ====== ============ ======== ========= ============ ========== ======
-200 ppm    late   795.8 ps     37,639   2,361     3,473.4 ps   977.4 ps   pass
-200 ppm    early  745.7 ps     37,639   2,361     3,473.5 ps   528.3 ps   pass
-100 ppm    late   596.2 ps     37,643   2,357     3,473.3 ps   977.1 ps   pass
-100 ppm    early  873.6 ps     37,643   2,357     3,473.5 ps   527.9 ps   pass
0 ppm       late   269.4 ps     37,647   2,353     3,377.6 ps   1,072.4 ps pass
0 ppm       early  222.0 ps     37,647   2,353     3,248.6 ps   752.4 ps   pass
+100 ppm    late   144.3 ps     37,651   2,349     3,473.5 ps   976.1 ps   pass
+100 ppm    early  592.0 ps     37,651   2,349     3,473.3 ps   527.3 ps   pass
+200 ppm    late   27.2 ps      37,654   2,346     3,473.4 ps   975.8 ps   pass
+200 ppm    early  855.4 ps     37,654   2,346     3,473.4 ps   526.8 ps   pass
=========== ====== ============ ======== ========= ============ ========== ======

At 0 ppm the core phase was swept in eight steps of 7.35 ps over 58.8 ps
(17 core cycles are 16 lane words there, so these eight steps cover every
phase), for each data window: all 16 runs passed, with latency 3,419.1 to
3,470.6 ps and slack at least 530.4 ps. The largest latency is
650 ps + 3 x 941.18 ps, and the smallest slack 526.8 ps against the 526 ps of
the deskew budget, so the four-word limit holds with no margin to spare.

At six words of skew, six runs (-200, 0 and +200 ppm, both data windows) each
raised SKEW_ERROR 68.4 to 69.3 lane words after the latest lane's first
strobe, with no wrong word before it. At five words, where the outcome is
unspecified, a run with late data passed unflagged, and a run with early data
gave wrong lane words without a flag from core cycle 480 (lane 3 carried word
73 for word 65). These two runs are reported and not judged.

Fault cases
-----------

``--fault`` runs four bad inputs, and each was caught: Gray bit 1 of lane 1
delayed to 1.650 ns with early data (unflagged wrong words from cycle 486),
data bit 0 of lane 1 delayed to 4.650 ns (torn words from cycle 481), a
scoreboard fed one corrupted expected word (one mismatch, output word 1,000),
and a flag demanded at four words of skew. A Gray bus over its bound with
late data was not caught, so the Gray fault case uses early data.

The fast delay model samples each delayed bit just before each core edge.
``--crosscheck`` compared it with per-bit transport delays for 3,057 cycles
of each data window and 672 cycles of the Gray fault, with equal registered
state in every cycle.

Gate-level netlist
------------------

``tests/lanes/run.sh --netlist`` runs the same cases on the flat final
netlist, with cell models from the Liberty and zero delay. The crossing nets
are found by the register names that synthesis keeps (the ``word_q`` entries,
and the Gray sources traced back from ``u_sync_gray/meta``) and counted
against the elastic depth: per lane 4 Gray nets, 776 data nets and 16 lap tag
nets, whose 3,184 core-clock loads in all are moved onto delay taps of the
same windows. On R09's netlist (``build/flow/final.v`` of commit a40e7ee,
SEED 1) the 32 judged runs passed, with the same lock, result and flag lines
as the RTL runs of the same seeds, and the words, bubbles, latency and slack
of the table above. ``--netlist --fault`` caught the four faults and refused
two copies of the netlist with one crossing register renamed. The run on the
released netlist is in the release record.

Not simulated
-------------

Metastability, delays beyond the bounds outside the fault cases, other delay
windows, lanes at different offsets, jitter, lane resets or clock stops during
a run, the configuration, status and reset crossings, and one seed per
configuration. The acquisition engine and the loop were off. The netlist
runs take no gate or wire delay from the layout, and the transport-delay
cross-check was run on the RTL only.
