=====================================
B01 Testbench, Mutants and Goals
=====================================

The self-checking testbench was written from the specification and the
reference model. Its twelve runs passed in the sign-off bench check, in 36 s
with the build, after three faults that its first runs found had been fixed in
the RTL:

* STATUS.TRACKING did not read 1 with FORCE_TRACK set (interface, section 2).
* ``pll_phase`` took one late step a few cycles after a core reset alone,
  because the output register froze one cycle behind the accumulator
  (specification, section 6.3).
* The configuration and snapshot toggles, which had no reset, stayed unknown in
  the four-state run, so SNAPSHOT_VALID never set. They are now cleared at
  power-up only.

The figures of the runs are given in the following table.

============================================ ============ ===============
Figure                                       Measured     Goal
============================================ ============ ===============
bench_frame_cycles                           2,060        at most 2,600
bench_max_loop_latency_cycles                6            at most 6
loop_latency_spread_cycles                   0            0
Mutants caught, all                          28 of 30     26 of 30
Mutants caught, control logic                19 of 20     14 of 20
============================================ ============ ===============

The mutant draw first left 26 of 30 and 15 of 20. Tests were added for each
survivor that a port can show: the read latency of every aligned word against
the deskew budget, a lane clock stopped for 16 words so that the other lanes
overflow by two laps, the cycle in which a new KI_SHIFT takes effect, the frame
interval bound in the workload, and a one-cycle core reset with the engine
clock stopped. Three survivors remain. A tone-memory enable stuck at 1 only adds
reads in idle cycles whose data is never used. An inverted clock at the clock
gate only moves the engine to the falling edge, which no zero-delay simulation
shows. Bit 7 of WINDOW_COUNT needs 128 windows, longer than the runs.

The four-state run (``tb/run_icarus.sh``, Icarus Verilog) failed on the
unknown toggles above and passes since. The Gray pointer check
(``tests/gray/run.sh``) passes at depths 6 to 10 and fails, as it must, on a
binary-reflected modulo-20 count.

Not run: gate-level simulation and coverage. The bench has no crossing or wire
delay, so the deskew margin of the specification is checked only by the latency
bound of each word. UNDERFLOW is never produced by any run.
