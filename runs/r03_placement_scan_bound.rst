============================================
R03 Placement with the Scan Controls Bounded
============================================

R02 waived the fan-out of ``scan_en`` and ``scan_mode`` as unconstrained,
because the flow's constraints gave them no delay. The scan-port constraints now
start both on clk_core in the flow only and bound them at 900 ps to the
registers of every clock, with no hold check, while sign-off still holds them
constant. The CI flow rebuilt the block from synthesis to detailed placement
with this bound, and ``make place`` then ran the repair and the reports on that
database.

==================================== ============== ============== ===============
Figure                               R02            R03            Target
==================================== ============== ============== ===============
Standard cells after repair          63,888         63,950         about 52,000
Utilization after repair             55%            55%            56%
Worst setup slack, SS                -1.2 ps        -28.6 ps       about -47 ps
Total negative slack, SS             -1.2 ps        -632.5 ps
Failing setup endpoints, SS          1              66
Worst hold slack, FF                 +14.3 ps       +13.5 ps       0 ps
SLVT share                           30.4%          30.4%          at most 35%
Static IR estimate, VDD / VSS        5.56% / 6.12%  5.70% / 5.48%  3%
==================================== ============== ============== ===============

The ten worst setup endpoints of R03 all run from ``scan_en`` to the scan-enable
pins of ``apb_regs`` flops on pclk, seven cells deep, against the 900 ps bound
of the flow. They do not exist in either sign-off mode, where ``scan_en`` is
constant, but the bound keeps the tree built for the shift mode. The bound is
tighter than the shift mode needs (10 ns). A looser bound, or ``-ignore_clock_latency``
on it, would clear these endpoints, and is the next change.

Report lines (``build/flow/reports/worst_setup_ss.txt``)::

   -28.6     7  (top level)   u_apb_regs   scan_en -> u_apb_regs/status_interval_last[9]$_SDFFE_PN0P_/SE

The stage report took the worst slack from the first path group only. It now
sorts the paths by slack, and the R03 summary was written with the fix.

Not checked in this run: global routing, the clock trees and any parasitics
beyond the placement estimate.
