=====================================
R15 Routed Functional ECO
=====================================

R15 is the release 1.1 ECO built by ``make -o build/flow/final.odb eco-gds``
at commit 35ee04f, in a fresh clone whose ``build/flow`` holds R13's database
of release 1.0 (the database that ``make`` builds from ed0f47c). It ran on 8
threads pinned to 7 cores, from 07:26 to 09:34 (2 h 8 min). Its sign-off run
(``signoff run signoff/sandbank_tr_eco.toml --record``) started at 09:35 on
the other 8 cores.

What the ECO changed
--------------------

The cone finder (1 min) took the 1.0 register that synthesis had numbered
``_13294_`` as the new netlist's ``_12976_``, and found 113 changed
endpoints: the 95 pins of new registers, the D pin of ``u_apb_regs/irq``,
``apb_prdata[15:0]`` and ``apb_pslverr``. It proved 8,353 unchanged endpoints
by enumeration and left 1,877 to 14,336 random vectors, which the
equivalence check then proved. It copied 936 cone cells, made 166 proven
cuts onto 1.0 nets, and refused 38 that rested on signatures.

The logic patch (59 min, 25.8 GB) removed 231 dead gates, placed 1,031 cells
around the locked start cells (largest move 38.6 um), and routed 1,435 nets
again with the wires of 234 scan-enable nets, with 0 router violations in its
first attempt. The 95 new registers (51 in the aligner on ``clk_core``, 44 in
``apb_regs``, 22 of them on ``pclk``) hang on the clock leaf, scan enable and
chain of their nearest register of the same clock. The ``pclk`` chain grew
from 262 to 284 registers, and seven ``clk_core`` chains grew, the longest to
449.

Straight after the patch the extracted slack was -313.0 ps for setup at SS
(total -1,175.5 ps) and -8.3 ps for hold at FF. 1.0's routed repair (51 min)
added 4 buffers and 5 hold buffers and resized 82 cells (6 upsized, 76
threshold swaps), routed 198 nets and 238 scan-enable nets again with 0
violations, and reached setup +8.4 ps at SS and hold +5.0 ps at FF. The final
stage (10 min) reported the figures of the following table.

==================== ========= =========
Check                SS        FF
==================== ========= =========
Setup, worst         -0.7 ps   +139.2 ps
Hold, worst          +10.1 ps  +5.1 ps
==================== ========= =========

The pictures ``runs/route_eco.png`` and ``runs/eco_cells.png`` were made
from R15 and have since been replaced by those of R17 (run record R17). In
R15's, the added cells lay as in R17's: the copied cones and new registers lie beside
the aligner west of the core's middle and in ``apb_regs`` to the east, with
a few at the lanes' read side on the west edge.

The setup miss
--------------

The one failing endpoint is the new register ``u_aligner/strobe_read_seen``,
on the 650 ps bound of the lane crossing (the flow's report, SS)::

    Startpoint: lane_path[0].u_rx/buffer[6].word_q[97]$_DFFE_PP_ (lclk0)
    Endpoint:   u_aligner/strobe_read_seen$_SDFF_PN0_ (clk_core)
      lane_path[0].u_read/_1284_/Y (NOR2x1_ASAP7_75t_R)   304.8
      eco_37/Y (AO21x1_ASAP7_75t_R)                       380.2
      eco_417/Y (AOI21x1_ASAP7_75t_SL)   12.3 fF  140 ps  511.2
      eco_418/Y (NOR2x2_ASAP7_75t_SL)    13.4 fF          578.8
      eco_503/Y (AND2x4_ASAP7_75t_SL)                     629.6
    data arrival 631.2, required 630.5 (650 max_delay, setup 19.5), slack -0.67

The RTL took the strobe read from the head strobes (``word_valid &
&head_strobe``), which cross from the lane clocks with 650 ps to spare. In
1.0 the aligner keeps its load enables off that path, and the copied cone
added six gates after the head mux, two of them driving 12 to 13 fF. The
cause lies in the RTL, which put a new register on that path. The stream stage of 1.0 already registers the valid
and the strobe of every read, and the four strobes of a valid word are
equal, so commit afb4aa5 takes the strobe read from ``stream_valid &
stream_strobe``. The new register and its crossing path are gone, and the
offsets still come two cycles after the read. Run R16 is the ECO of that
RTL. On its patched copy the lane runs gave the table of run record B04
again, the four-state run passed, and ``signoff run --only
lock,design,bench`` passed (bench 20 of 20); its logic patch was running
when this record was written, with 94 new registers.

Sign-off
--------

The sign-off run ended SIGNOFF FAIL with 28 checks passed and slack failed
on the miss above::

    FAIL  slack        40 of 42 items passed, 651 s
          fail setup/func/SS: -0.000667 ns (at least 0),
          lane_path[0].u_rx/buffer[6].word_q[97]$_DFFE_PP_/QN to
          u_aligner/strobe_read_seen$_SDFF_PN0_/D; 1 of 18352 endpoints miss

and the same in the shift mode. Equivalence (6 of 6, the cone finder's fix
of R14), rtl, frozen (7 of 7, with 231 removed gates, 3 start cells moved by
the routed repair and the 95 added flops listed), gate-level runs (24 of 24),
bench, coverage, mutants, crossings, clocks, DRC, LVS, routing, power, IR and
goals passed. Its figures were written to ``runs/signoff.csv`` (``--record``)
and are given in the following table, against R13.

=============================== =============== ==================
Figure                          R13 (1.0)       R15
=============================== =============== ==================
Setup at SS, func / shift       +12.0 / +26.1   -0.7 / -0.7 ps
Hold at FF / SS                 +5.1 / +16.6    +5.1 / +15.5 ps
Placed cells                    68,621          69,432
Cell area                       9,512.4 um2     9,618.5 um2
Utilization                     56.18%          56.56%
Power of the workload           85.4 mW         85.7 mW
Static IR drop                  0.90%           0.91%
DRC, router violations          0, 0            0, 0
Cells added, removed, resized   -               1,042, 231, 55
Cells moved, nets rerouted      -               3, 2,244
Mutants, all / control logic    28/30, 19/20    28/30, 20/20
Coverage, lines / branches      100 / 99.85%    100 / 100%
=============================== =============== ==================

Cells added and nets rerouted lie within the goals of 2,000 and 3,400. The
scan flush of the ECO netlist (``make eco-test-scan``) passed on all 20
chains. Its fault mode caught the first corrupted netlist (a chain cut) and
was stopped during the second, with the other layout checks, so that R16
could use the cores.

Not run
-------

The clock trees,
Gray buses, area and SLVT checks, the lane runs on the ECO netlist, the
views of 1.1 and their read-back, and the routed-check fault cases on the
ECO database.
