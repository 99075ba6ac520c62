=====================================
R07 Routed ECO, Trial
=====================================

R07 is one run of the ECO stage (``scripts/eco.tcl`` as in commit b94d16f,
8 threads) on a copy of R06's routed database, in a second work tree with the
same scripts and settings. Its log is ``build/flow/logs/6_eco.log`` of that
work tree. It took 1 h 16 min, with a peak of 26.8 GB.

Repair
------

On R06's extracted parasitics (-1.4 ps setup, +6.5 ps hold), repair_design
found the 24 slew misses that sign-off reports, resized 11 cells and inserted
10 buffers. repair_timing then resized 10 cells on the 18 endpoints within
the 5 ps setup margin (one larger size, nine faster flavours), for a setup
slack of +8.1 ps on its own estimate, and hold stayed at +6.5 ps. The new
nets are estimated without wires (EST-0027), so these figures are not
extracted ones. 31 cells were new, moved or resized, and the wires of their
77 nets were removed.

Route
-----

Excerpt of the log::

   [ERROR DRT-1231] Pin lane_path\[2\].u_rx/buffer\[2\].word_q\[3\]$_DFFE_PP_/SE does not have access point
   ECO: no access point on lane_path\[2\].u_rx/buffer\[2\].word_q\[3\]$_DFFE_PP_/SE; wires of net net5482 removed
   ECO route done in 2 attempts
   Router violations after the ECO route: 263

The first attempt stopped 22 minutes in on the same scan-enable pin as in
R05, in lane 2, on a net that the ECO had not touched. The stage removed the
wires of that pin's net and ran the router again in the same session. That
attempt ran all 30 iterations and ended with 263 violations: 135 shorts,
75 end-of-line keep-out, 43 metal spacing, 6 cut spacing and 4 end-of-line
spacing (``reports/6_eco_drc.rpt``), among them shorts between nets that
neither attempt had touched. The count was already 263 at the 30% mark of
the first attempt, where the error was raised, and it did not change after
the second iteration of the second attempt. The router's state after the
error is kept in the session, so a second attempt there inherits the broken
part of the first.

Result
------

The ECO does not serve as run. The stage now fails when the route ends with
violations, and keeps the database as ``6_eco_violations.odb``; that check
was run once on R07's marker report and failed as it should. The next trial
removes the wires of that pin's net before the first route, in a new
session, so that no attempt follows an error. Until an ECO database passes a
whole sign-off run, ``finish`` reads the routed database, and the setup and
slew misses stay in ``signoff/pending``.
