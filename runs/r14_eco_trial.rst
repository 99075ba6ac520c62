=====================================
R14 First Routed Functional ECO
=====================================

R14 is the first run of the release 1.1 ECO on the routed database of release
1.0 (run R13). It started from R13's ``final.odb`` with the ECO scripts of
commit 936855a and the 1.1 synthesized netlist of the patch's first RTL, in
which the occupancy was taken modulo 2^B. It reached GDS with 0 router
violations, and its sign-off run (``signoff run
signoff/sandbank_tr_eco.toml`` at commit fdcdad1) failed equivalence on one
register. The cause was a cut of the cone finder that rested on signatures
alone, and R15 is the run with the fix.

Logic patch
-----------

The cone finder compared the two synthesized netlists endpoint by endpoint
with the cells' Liberty functions. The figures of its report are given in
the following table.

============================================================ ==========
Item                                                         Count
============================================================ ==========
Endpoints changed                                            113
New register pins                                            95
Changed register pin (``u_apb_regs/irq``)                    1
Changed output ports (``apb_prdata[15:0]``, ``apb_pslverr``) 17
Endpoints proven unchanged by enumeration                    8,353
Endpoints unchanged by 14,336 random vectors only            1,877
Cone cells copied                                            899
Cuts onto 1.0 nets, proven / by signatures only              140 / 1
============================================================ ==========

The patch removed 231 dead gates (230 of them in the 1.0 read mux and event
accumulation of ``apb_regs``), placed 994 cells around the locked 1.0 cells
(largest move 38.4 um), hung the 95 new registers on the clock leaf, scan
enable and chain of their nearest register of the same clock, and routed
1,369 nets again with the wires of 235 scan-enable nets, as 1.0's routed
repair does. The detailed route ended with 0 violations in its first attempt
(53 min, 25.9 GB). Straight after it the extracted slack was -36.6 ps for
setup at SS (total -697 ps) and +1.3 ps for hold at FF. The worst paths ran
from ``scan_en`` to the SE pins of ``pclk`` registers, as in 1.0's routed
database before its repair (-32.3 ps).

1.0's chain then ran unchanged on the patched routes: the routed repair added
4 buffers and 3 hold buffers and resized 4 cells (setup +7.9 ps at SS, hold
+5.1 ps at FF, 49 min with its incremental route, 0 violations), and the
final stage gave setup +11.2 ps at SS and +142.9 ps at FF, hold +10.1 ps at
SS and +5.1 ps at FF.

Sign-off
--------

The first frozen check named two kinds of exception. A repair buffer of 1.0
(``wire5613``), upsized by the routed repair and legalized anew, had moved
by 2.7 um, and the 95 added flops matched no change of the placement item.
The frozen table therefore keeps ``clock_tree`` as well, with the added
flops listed, and ``scripts/eco_moved.tcl`` lists the start cells that the
repair moved. With both, frozen passed 7 of 7 items.

Equivalence failed on one register::

    FAIL  equiv        5 of 6 items passed, 566 s
            fail registers: 1 of 8741 registers' next states differ from the
            synthesised netlist: u_aligner.strobe_read_seen

The cone finder had connected the D pin of the new register
``strobe_read_seen`` straight to a 1.0 net of the aligner (the output of
``u_aligner/_5183_``), the one cut that matched on 14,336 vectors but had a
support too wide to enumerate. The sign-off's proof shows that the two
functions differ. The cone finder now takes a cut only where enumeration
proves it (commit 35ee04f), so such a net gets its own copied cone.

The same commit also matches the one register that synthesis numbers from a
counter of the whole run (``u_tone_estimator/_13294_``). Synthesis of the
patch's final RTL numbered it ``_12976_``, and the cone finder stopped on an
endpoint of 1.0 that was gone.

The same fault failed the ``rtl`` check on that register, and the gate-level
run of ``apb`` then ``laneskew`` on the ECO netlist (SKEW_WARN set with no
strobe read, after a lane reset, from all four starts), while it passed on
the synthesized netlist. The sign-off ended SIGNOFF FAIL with 26 checks
passed and equiv, rtl, gatesim and record failed. The record row in
``signoff/pending`` was dropped, since the run wrote the first figures of
``sandbank_tr_eco`` to ``runs/signoff.csv``. The figures of the run are
given in the following table, against R13.

=============================== =============== ===============
Figure                          R13 (1.0)       R14
=============================== =============== ===============
Setup at SS, func / shift       +12.0 / +26.1   +11.2 / +22.1 ps
Hold at FF / SS                 +5.1 / +16.6    +5.1 / +15.7 ps
Placed cells                    68,621          69,393
Cell area                       9,512.4 um2     9,614.5 um2
Utilization                     56.18%          56.54%
Power of the workload           85.4 mW         85.7 mW
Static IR drop (VSS)            0.90%           0.90%
DRC, router violations          0, 0            0, 0
Cells added, removed, resized   -               1,003, 231, 4
Cells moved, nets rerouted      -               1, 2,027
Mutants, all / control logic    28/30, 19/20    28/30, 20/20
Coverage, lines / branches      100 / 99.85%    100 / 100%
=============================== =============== ===============

R14's database is not the one that ``make`` builds from the committed
scripts, and none of its figures stands for release 1.1.
