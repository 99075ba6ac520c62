=====================================
B02 Closed-Loop Model of the Timing Loop
=====================================

B02 runs the closed-loop model of Specification section 5.4
(``model/closed_loop.py``, run seed 1, KP_SHIFT 4, KI_SHIFT 10) under two
sets of loop rules: the frozen ones (L = 12,288, a seed never reversed) and
the changed ones (L = 12,632, a seed reversed when the integrator is past L/2
in its direction). Each run goes through the seed path of the acquisition
engine and is judged over 40,000 cycles after lock. Logs are in
``build/model/closed_loop/`` (``frozen.txt``, ``new.txt``, ``sweep150.txt``).

Results
-------

The following table gives lock time (cycles from the seed), the worst |e|
after lock (codes) and slips. A run that does not lock gives the worst |e|
over its last 40,000 cycles. Every run of the changed rules kept |F + T|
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
locked, within 2,293 cycles, with the worst |e| after lock 22.6 codes and no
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
would keep the limit; neither was built. ``test_closed_loop_locks_at_200ppm``
stays in as a listed miss (expected to fail, strictly).

Not simulated
-------------

The wait for a strobe word and realignment after a core reset, later windows
in TRACK, any latency between sampling and the symbol word, DGD, and symbols
while the loop is outside tracking. The capture takes a constant delay (the
error at its centre) with new random symbols for each window.
