========================================
B02 Closed-Loop Model of the Timing Loop
========================================

B02 runs the closed-loop model of Specification section 5.4
(``model/closed_loop.py``, run seed 1, KP_SHIFT 4, KI_SHIFT 10) under two
sets of loop rules: the frozen ones (L = 12,288, a seed never reversed) and
the changed ones (L = 12,632, a seed reversed when the integrator is past L/2
in its direction). Each run goes through the seed path of the acquisition
engine and is judged over 40,000 cycles after lock. Logs are in
``build/model/closed_loop/`` (``frozen.txt``, ``new.txt``, ``sweep150.txt``).
The first two sections were run at commit 497d6c0, before the reseed on the
rail. The section after them gives the runs with the reseed, in the model and
in the testbench.

Results
-------

The following table gives lock time (cycles from the seed), the worst ``|e|``
after lock (codes) and slips. A run that does not lock gives the worst ``|e|``
over its last 40,000 cycles. Every run of the changed rules kept ``|F + T|``
within 12,632 and the ``pll_phase`` step within four codes, and every run of
the frozen rules within 12,288 and three codes.

========= ============ ================================ ===========================
Offset    Start        Frozen rules                     Changed rules
========= ============ ================================ ===========================
-200 ppm  power-up     no lock, 3 slips                 no lock, worst 1,523, no slip
-200 ppm  core reset   no lock, 7 slips                 no lock, worst 615, no slip
-200 ppm  reacquire    no lock, seed never drains       lock 379, worst 174.5
-100 ppm  power-up     lock 763                         lock 757, worst 20.4
-100 ppm  core reset   lock 674                         lock 669, worst 30.1
-100 ppm  reacquire    lock 345                         lock 327, worst 30.1
0 ppm     power-up     lock 117                         lock 114, worst 19.9
0 ppm     core reset   lock 0                           lock 0, worst 29.1
0 ppm     reacquire    lock 473                         lock 479, worst 29.1
+100 ppm  power-up     lock 792                         lock 787, worst 20.2
+100 ppm  core reset   lock 664                         lock 659, worst 29.7
+100 ppm  reacquire    lock 513                         lock 513, worst 29.7
+200 ppm  power-up     no lock, 3 slips                 no lock, worst 1,756, no slip
+200 ppm  core reset   no lock, 7 slips                 no lock, worst 597, no slip
+200 ppm  reacquire    no lock, seed never drains       lock 340, worst 171.9
========= ============ ================================ ===========================

At +150 and -150 ppm, 96 runs of the changed rules from 16 initial phases
and each of the three starts (``--ppm 150 -150 --phases 16 --seed 2``) all
locked, within 2,293 cycles, with the worst ``|e|`` after lock 22.6 codes and no
slip. In 16 of the 32 reacquire runs the seed was reversed. Under the frozen
rules at +200 ppm a 100,000-cycle run slipped every 17,476 to 17,683 cycles.

Findings
--------

The seed rule closes review case R-5: with the integrator at +L and a
positive seed the frozen rules never drain the seed (``check_seeds_drain``
fails on them), and the changed rules drain every seed within 1,329 cycles.
The reacquire runs at 200 ppm lock for the same reason.

The larger limit does not close DR-16 and R-1 at 200 ppm from power-up or
after a core reset. The offset's own rate at 200 ppm is 12,632.3 units a
cycle, just beyond L, so the phase error left when the integrator reaches L
is never removed. With the integrator at zero the phase word stands still
through the 14,958-cycle window, so the seed is stale by 0.056 UI per ppm and
gives no useful phase at 200 ppm. In the model, a limit of 13,896 (220 ppm)
locks at +200 ppm in 2,503 to 3,217 cycles over four phases, and 15,160
(240 ppm) in 1,623 to 2,041, but either would steer the lane clocks below the
999.8 ps that they are signed off at. A frequency estimate at acquisition
would keep the limit; neither was built. At commit 497d6c0
``test_closed_loop_locks_at_200ppm`` stood as a listed miss (expected to
fail, strictly); the reseed below closes it.

Reseed on the rail
------------------

At 200 ppm the loop can remove an error only against the rail's direction,
so the error that a stale seed leaves in the rail's direction has to be
removed by a second, fresh seed. With the integrator on its rail the phase
word ramps within 0.3 units a cycle of the symbols, so a window then measures
the error that is left. Four rules were tried, each first in the model:

===================================== =========================================================
Rule                                  Result
===================================== =========================================================
Half a symbol against the rail after   model: 36 to 38 slips at +-200 ppm from every start. After
256 updates on the rail                the slip the integrator falls below the offset's rate while
                                       the late error drains, and the early error built while it
                                       climbs back cannot be removed.
Reseed when the loop is on the rail    model: 15 of 15 runs lock. Testbench: 9 of 15; at 200 ppm
at the window's start and end          the window that starts with a seed read the rail flag before
                                       the seed was pending, and reseeded a locked loop from a
                                       capture taken while the seed drained (slips 10,660 cycles
                                       after lock).
As above, with the rail held through   model: no lock at +-200 ppm after a core reset. A single
the window                             detector sample of INTEG below L - 64 cleared the flag.
As above, held while abs(INTEG) > L/2 model: 15 of 15. Testbench: 15 of 15 (table below).
and no seed is pending
===================================== =========================================================

The last rule is in the RTL (``timing_loop.v`` and ``tone.v``, Specification
sections 4.6 and 5.3). In the model at seven frames every run locks; the runs
at 0 and +-100 ppm are unchanged from the changed rules above, and the runs at
+-200 ppm from power-up and after a core reset are reseeded by the second
window after the seed (29,916 cycles) and lock 30,256 to 30,326 cycles after
the first seed, worst ``|e|`` 170.3 to 174.4 codes, no slip. The reacquire runs
at +-200 ppm lock in 604 and 605 cycles (worst 186.7 and 189.1). The model's
tests (``make test-model``) now require lock at +-200 ppm from power-up with
one-frame windows, and fail once with the reseed bound set beyond every phase.

The testbench runs (``make test-loop``, ``tests/loop/run.sh``, Verilator,
+test=closed, seeds 41 to 55, logs in ``build/loop/``) put the RTL in the
loop of the sampling phase. The following table gives lock time (cycles from
the first seed), cycles held, slips and the worst ``|e|`` after lock. Every run
kept the ``pll_phase`` step within four codes.

========= ============ ========= ======== ====== ===========
Offset    Start        Lock      Held     Slips  Worst ``|e|``
========= ============ ========= ======== ====== ===========
-200 ppm  power-up     22,200    40,159   0      0.0414 UI
-100 ppm  power-up     1,187     40,151   0      0.0063 UI
0 ppm     power-up     406       40,158   0      0.0062 UI
+100 ppm  power-up     569       40,155   0      0.0058 UI
+200 ppm  power-up     22,128    40,161   0      0.0406 UI
-200 ppm  core reset   22,124    40,153   0      0.0412 UI
-100 ppm  core reset   320       40,170   0      0.0053 UI
0 ppm     core reset   0         40,164   0      0.0058 UI
+100 ppm  core reset   311       40,163   0      0.0061 UI
+200 ppm  core reset   22,122    40,164   0      0.0411 UI
-200 ppm  reacquire    599       40,168   0      0.0413 UI
-100 ppm  reacquire    497       40,156   0      0.0052 UI
0 ppm     reacquire    0         40,160   0      0.0050 UI
+100 ppm  reacquire    138       40,159   0      0.0069 UI
+200 ppm  reacquire    600       40,157   0      0.0407 UI
========= ============ ========= ======== ====== ===========

The window of the RTL is shorter than the specification's 14,958 cycles
(the first seed comes at cycle 11,118 to 11,183), so the reseeded runs lock
about 22,100 cycles after the first seed, within the 34,916 that the
specification allows. At 200 ppm the error after lock stays on the side that
the loop cannot remove, up to 0.041 UI, against 0.007 UI at 100 ppm.

Not simulated
-------------

The wait for a strobe word and realignment after a core reset, any latency
between sampling and the symbol word, DGD, and symbols while the loop is
outside tracking. The capture takes a constant delay (the error at its
centre) with new random symbols for each window. Offsets between 150 and
200 ppm were not run with the reseed, and the bench ran one seed at each
offset and start.
