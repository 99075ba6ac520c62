======================================
R06 Make Signoff from a Clean Checkout
======================================

R06 is one ``make signoff`` in a fresh checkout of commit b507b46, with an
empty build folder, on 8 threads. It took the full-size block from synthesis
through every stage to GDS, ran the whole ``signoff run`` in both modes at SS,
TT and FF, and then the project's own checks: the four-state run, the scan
flush of every chain, skew and insertion per domain, the Gray-bus report,
SLVT share, utilization and outline. The command ended without an error.
Its output is ``build/r06_make_signoff.log``, the stage logs are in
``build/flow/logs`` and the sign-off run is in ``build/signoff/full``.

Repeatability
-------------

Every figure that R05 gave came out the same, so the flow repeats exactly
at 8 threads:

================================= =========== =========== =========== ===========
Figure                            Placement   Clock tree  Global rt.  Routed, ext.
================================= =========== =========== =========== ===========
Worst setup slack, SS             -46.4 ps    +1.2 ps     +1.7 ps     -1.4 ps
Worst hold slack, FF              +14.8 ps    +10.0 ps    +10.0 ps    +6.5 ps
Global-route overflow             -           -           0           -
Router violations                 -           -           -           0
================================= =========== =========== =========== ===========

The placement figures are bounded by the flow's own scan-enable bound, which
sign-off does not time (R03). Stage times on this machine were: synthesis
3:32, repair after placement 7:05, clock trees 5:46, global route and repair
22:34, detailed route 1:41:26 (25.7 GB peak, against 44:44 for R05 on the
earlier machine), finish 6:48, GDS 0:26, the sign-off run 40 minutes and the
own checks 13 minutes. The whole command took 3 h 39 min.

Whole sign-off run
------------------

``SIGNOFF OPEN``: 27 checks pass, two are open on the pending list, and
frozen, antenna, rebuilt, levels and faults have nothing to judge. Excerpt
of the run's summary::

   OPEN  electrical   11 of 13 items passed, 871 s
           fail slew/func/SS: 24 pins over; worst lane_path[3].u_read/_0951_/A2 0.4673 ns (at most 0.32)
           fail slew/shift/SS: 24 pins over; worst lane_path[3].u_read/_0951_/A2 0.4673 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 874 s
           fail setup/func/SS: -0.001363 ns (at least 0), u_tone_estimator/phase[1]$_DFF_P_/QN
                to u_tone_estimator/cordic_y[32]$_DFFE_PP_/D; 1 of 18152 endpoints miss
   SIGNOFF OPEN sandbank_tr (not signed off): 27 passed; open: slack, electrical;
           not applicable: frozen, antenna, rebuilt, levels, faults

================================== ========================== ===============
Figure (``report.json``)           R06                        Target
================================== ========================== ===============
Setup slack, func, SS              -1.4 ps, one endpoint      0
Setup slack, shift, SS             +0.9 ps                    0
Hold slack, FF                     +6.6 ps                    0
Slew                               24 pins over, worst 467 ps 320 ps
Static IR drop, SS                 1.03% (6.5 mV)             3%
Power of the workload              85.8 mW                    -
Router and DRC violations          0, 0                       0
Placed cells, cell area            68,637, 9,513.7 um2        -
Coverage, lines / branches         100% / 99.84%              90%
Mutants, all / control             93.3% / 95.0%              bars
================================== ========================== ===============

The 24 slew pins are on the lane paths: outputs of elastic-buffer cells in
``u_rx`` of lanes 0 and 3 that drive long wires to the read mux in
``u_read``, and the read-mux inputs they reach
(``build/signoff/full/timing/func/SS/max_slew.rpt``).

Own checks
----------

All pass, with the R05 figures: clk_core skew and insertion 38.2 and
317.3 ps at SS, 25.1 and 203.2 ps at FF, over all 4,762 sinks; lane clocks at
most 9.2 and 107.6 ps; pclk 14.6 and 146.4 ps; Gray delay and bit-to-bit skew
at most 220.3 and 86.7 ps at SS; SLVT 30.2% of cells; utilization 57.63%;
20 chains flushed; four-state run pass.

Not run or not checked
----------------------

The fault modes of the own checks were not run again in R06.

Hand-off views
--------------

``make views`` first stopped while make expanded its recipe (an unterminated
``foreach``), and ran once the four sessions were written out. It built the
Liberty of each mode at SS and FF, one session a corner, the abstract LEF,
the constraints of each mode, and copies of the netlist, SPEF and GDS in
``build/views`` from R06's final database, in about 2.5 minutes a session.
The clock-to-output of ``pll_phase[0]`` at the smallest load reads 447 ps at
SS and 270 ps at FF, so the fast view does not carry the slow delays. The
views were not read back by any other tool.
