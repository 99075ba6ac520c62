=====================================
Sandbank-TR Runs
=====================================

Each run that decided something is listed in the following table, failed ones
included. Slack is at SS for setup and at FF for hold, in the ``func`` mode,
with the 5% derates and the uncertainty of the specification. A dash marks a
figure that the stage does not give.

===== ========================= =============== ======== ========= ======== ======== ===== =========== =======================
Run   Stage reached             Commit          WNS (ps) TNS (ps)  Hold     Overflow DRC   Area (um2)  Record
===== ========================= =============== ======== ========= ======== ======== ===== =========== =======================
R01   synthesis                 e515424         -        -         -        -        -     8,272       r01_synthesis.rst
R02   placement and repair      e515424         -1.2     -1.2      +14.3    -        -     8,883       r02_placement.rst
R03   placement and repair      9bd2fec         -28.6    -632.5    +13.5    -        -     8,894       r03_placement_scan_bound.rst
R04   clock tree and repair     9bd2fec         +0.6     0         +9.9     -        -     -           r04_clock_tree_trial.rst
R04a  global route (trial)      e515424         -305.6   -263795   +0.2     0        -     -           r04_clock_tree_trial.rst
R05   whole sign-off, GDS       b449fef         -1.4     -1.4      +6.6     0        0     9,514       r05_first_full_pass.rst
R06   make signoff, clean       b507b46         -1.4     -1.4      +6.6     0        0     9,514       r06_clean_checkout.rst
R07   routed ECO (trial)        b94d16f         -        -         -        -        263   -           r07_eco_trial.rst
R08   routed ECO probe          b94d16f         -        -         -        -        -     -           r08_eco_probe.rst
R09   whole sign-off, GDS       a40e7ee         +11.2    0         +0.6     0        0     9,494       r09_closure_pass.rst
R10   clock tree (trial)        fc9bf52         +11.8    0         +10.0    -        -     -           runs.rst
R11   make signoff, clean       dd0f4b1         +11.5    0         +2.3     0        0     9,510       r11_release.rst
R12   make signoff, clean       6da252a         +12.0    0         +5.1     0        0     9,512       r12_release.rst
R13   make signoff, clean       37c77a6         +12.0    0         +5.1     0        0     9,512       r13_release.rst
R14   ECO on R13, sign-off      936855a         +11.2    0         +5.1     0        0     9,615       r14_eco_trial.rst
R15   ECO on R13, sign-off      35ee04f         -0.7     -0.7      +5.1     0        0     9,618       r15_eco.rst
R16   ECO on R13 (stopped)      afb4aa5         -        -         -        -        -     -           r17_eco.rst
R17   ECO on R13, sign-off      91e1678         +11.1    0         +5.1     0        0     9,614       r17_eco.rst
R18   make signoff, clean       2589787         +11.1    0         +5.1     0        0     9,614       r18_release11.rst
R19   global route (trial)      6519d5f         -10.6    -490.9    +9.5     0        -     -           r19_first_pass_20.rst
R20   routed ECO (stopped)      c161709         +2.8     0         +7.6     0        0     -           r20_release20_candidate.rst
R21   make signoff, clean       dad51e4         +13.1    0         +5.6     0        0     9,242       r21_release20.rst
R22   make signoff, sign-off    e36574b         +9.2     0         +5.1     0        0     9,294       r22_lane_reader.rst
===== ========================= =============== ======== ========= ======== ======== ===== =========== =======================

R10 took the two rows lower core through the clock tree on the RTL before
the reseed rule, to see the outline's timing, and was stopped in global
routing once that RTL was replaced. R11 started in a fresh clone at 068aaf8
and ran its swap ECO and everything after it at dd0f4b1 (run record R11).
R12 is one uninterrupted ``make signoff`` at 6da252a, with the routed ECO in
the chain; its views were built again at 4b9f4b7 (run record R12).
R13, the release run, is one uninterrupted ``make signoff`` at 37c77a6, whose
build inputs differ from R12's only in the view script; it gave R12's figures
again and passed every own check (run record R13).
R07's DRC figure is the router's count after the ECO route. R09's hold is
after the threshold-swap ECO; the routed database before it gave -0.6 ps. R05's slack is extracted from the detailed routes. The RTL is frozen at commit
2a1023a, the first commit with every function check passing (run
build/signoff/function_r05). After it, an RTL change needs a reason from a
report, a review or a failing test, written in its commit message and run
record.

R14 to R17 are the release 1.1 ECO on the routed database of R13, each in a
build folder whose ``build/flow`` holds R13's database. R14's figures are
from its sign-off run, which failed equivalence (run record R14), and R15's
from its sign-off run, which failed only slack (run record R15). R16 is the
ECO of the RTL that R15's setup miss led to, started at afb4aa5 and stopped
in its first route once the ECO flow repaired before its route. R17 is that
ECO with one detailed route, at 91e1678; its figures are from its sign-off
run, which passed (run record R17). The runs of release 1.1 are listed by the
commit of their scripts and patch.

R18, the release run of 1.1, is one uninterrupted ``make signoff`` at
2589787 in a fresh clone with an empty build folder: it built 1.0 again
(R13's layout, +12.0 ps setup and +5.1 ps hold, SIGNOFF PASS), then the ECO
on that database (R17's layout, SIGNOFF PASS), with every own check of both.
Its row gives the figures of the ECO (run record R18).

R19 is the first pass of release 2.0 on the gating base, stage by stage in
the project's build folder; its detailed route was stopped at 20% so that
R20 had the memory for its own. R20 is the release candidate of 2.0, one
``make signoff`` in a fresh clone of c161709 with an empty build folder,
stopped with the session in its routed ECO; its row gives the global route's
slack after repair and the detailed route's violation count (run record
R20).

R21, the release run of 2.0, is one uninterrupted ``make signoff`` with
``--record`` at dad51e4 in a fresh clone with an empty build folder, which
gave R20's stage figures and SIGNOFF PASS (run record R21).

R22 lays out main with the lane reader mend. Its flow to detailed route
ran in a fresh clone with an empty build folder at the stage inputs of
39123ac, and its routed ECO stopped on DRT-1231 in that session. A fresh
clone of e36574b, whose ECO routes every net again, then ran ``make signoff``
with ``--record`` on that build folder from the ECO on, and the whole
sign-off run was repeated at 8cdd685 with the new locked testbench: SIGNOFF
PASS (run record R22).

Areas are standard cells only. The seven macros add 6,113 um2.

The testbench and function checks are recorded in ``b01_function.rst``, the
closed-loop model of the timing loop in ``b02_closed_loop.rst`` and the lane
runs with crossing delays in ``b03_lane_crossings.rst``. The function checks
of release 1.1 are recorded in ``b04_release11_function.rst``, the lane
reader mend in ``b05_lane_resets.rst`` and the lane clock stop runs in
``b06_lane_clock_stops.rst``. The power
breakdown of release 1.1 on R18, which sizes the clock gating of release
2.0, is recorded in ``p01_power_breakdown.rst``.
