=====================================
R04 Clock Trees, First Trials
=====================================

The clock-tree stage (``scripts/cts.tcl``) was run on the placed database of
R03. It takes the seven SRAM clock pins off the clock net before the tree is
built and joins them to a leaf of the register tree afterwards, builds the
trees with SLVT BUFx12 and a BUFx24 root with clock wires modelled on M5, keeps
each lane tree in its lane fence, sources the constraints again with the clock
tree marked built, and repairs setup at SS and hold at FF.

The trees measured by the stage are given in the following table, in ps at SS
(late) for the registers that the stage's own report counts.

========= ======= =============== =============== ============
Clock     Sinks   Insertion max   Insertion mean  Skew
========= ======= =============== =============== ============
clk_core  4,762   341.3           320.3           37.7
lclk0     901     105.7           104.5           3.0
lclk1     901     105.8           103.9           3.6
lclk2     901     106.6           105.1           3.2
lclk3     901     106.7           105.2           3.0
pclk      281     169.1           153.1           23.7
========= ======= =============== =============== ============

After the tree and repair, the worst setup slack is +0.6 ps at SS and the worst
hold slack +9.9 ps at FF, at 57% utilization. Each lane tree has 125 to 133
buffers, none outside its fence.

The clk_core row counts 4,762 sinks, fewer than the registers of the core
domain, so the registers behind the clock gate and the SRAM clock pins are not
yet in this report. The specification's 80 ps of skew and 350 ps of insertion
per domain are therefore not shown by this run, and design-review case DR-11
stays open until the project's skew script measures every domain with its
gated branch and SRAM pins on a routed database.

An earlier trial of the global-route stage, on the R02 database, routed with no
overflow (27.8% of the resources used, 704,890 um of wire) but read -305.6 ps
of setup at SS, on the scan-enable tree that R02 had left unrepaired, and its
repair then failed to legalize two hold buffers in a full lane fence
(DPL-0036). The global route of the R03 database, detailed routing, fill and
GDS have not run.

Sources: ``build/backend/logs/5_cts.log`` and ``build/backend/logs/6_grt.log``.
