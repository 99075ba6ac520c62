=====================================
Sandbank-TR Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it.
Each worked concrete cases through the plan and reported only faults that it
could show. A second reading of the plan and the requirements added the cases
R-1 to R-6, and a review of the first full pass added DR-16 to DR-22. A review
of the plan of release 1.1 added DR-23 to DR-27, a review of release 1.0 (run
R13) added DR-28 and DR-29, a review of release 1.1 (run R18) added DR-30 to
DR-33, and a review of the plan of release 2.0 added DR-34 to DR-36. The
following table gives each failing case, its severity, the fix or the reason
for none, and the test or run that covers it. A test named ``bench:NAME`` is a
run of the top-level testbench, and a row marked open has no covering test or
run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - At four words of skew, a read decided one register after the second
       synchronizer stage captures the late lane's word 174 ps after the early
       lane overwrote it.
     - high
     - Skew is counted at the pins with phase included. The common read is
       decided in the cycle after the second synchronizer stage, which leaves
       526 ps at the limit.
     - bench:skew (four words, core phase swept, no flag)
   * - DR-2
     - The first band-edge pass after a reset adds products to unwritten SRAM
       words, so the sums and the seed are unknown.
     - high
     - The first frame of each window writes the tone memory without adding.
     - bench:fourstate in the four-state simulator, two windows below
       threshold
   * - DR-3
     - A seed of 120 degrees steps ``pll_phase`` by 83 ps in one cycle, far
       beyond the 0.2 ps a cycle that 200 ppm allows.
     - medium
     - The seed is a pending offset, and the step of the accumulator is
       clamped to L a cycle in the PI stage (three codes, 3.084 codes since
       DR-16), with no added latency.
     - bench:tone and bench:loop check the step on every cycle, seed included
   * - DR-4
     - A bubble either stalls the loop (seven cycles of latency) or integrates
       a stale error.
     - medium
     - A valid bit travels with each word and alone enables the integrator, the
       proportional term and the previous-symbol register.
     - bench:loop (latency of every word, random bubbles and one every 17
       cycles)
   * - DR-5
     - With 0.5 UI of differential group delay at 45 degrees, XX + YY cancels
       and arg(XY) carries the unknown relative phase.
     - medium
     - The tone memory also accumulates Y(k) X*(k+64). The tone is taken from
       the strongest of six Stokes bases.
     - bench:tone against the model, relative phases 0, 90, -90 and 45
       degrees
   * - DR-6
     - A lane-side overflow flag built on the returned read pointer fires
       inside the deskew range.
     - high
     - The read pointer is not returned. Overflow and underflow come from a
       2-bit lap tag checked at the read side.
     - bench:skew (four words without a flag, six words flagged, a lane
       stopped for 16 words), bench:lanes at +200 and -200 ppm
   * - DR-7
     - After an even number of APB writes, a core reset leaves the core with
       defaults while APB reads back programmed values, and the snapshot
       keeps a stale state.
     - high
     - The core loads the whole image on leaving reset, the APB side flips the
       toggle after its own reset, and the pclk side marks the snapshot stale
       while another domain is in reset.
     - bench:resets (each reset alone after an even and an odd number of
       writes, access in the first cycle after)
   * - DR-8
     - A modulo-20 binary-reflected Gray count wraps with three bits changing.
     - high
     - Any depth other than 8 uses the centred reflected sequence of length
       2 x depth.
     - ``tests/gray/run.sh`` at depths 6 to 10, seen to fail on a
       binary-reflected modulo-20 count
   * - DR-9
     - A 16-word lane reset stops the common read, so the other lanes are
       overrun by exactly two laps and alias back with no flag.
     - medium
     - While a lane is down the aligner discards the others at their arrival
       rate with checks masked, and the lap tag has two bits.
     - bench:resets (each lane reset for 8, 16 and 2,000 words)
   * - DR-10
     - After a lane reset the seed is not renewed, and a tone near a single
       threshold reseeds repeatedly.
     - medium
     - Acquisition is a state with upper and lower thresholds and returns on
       loss of alignment, a reset, or a weak tone for LOWER_COUNT windows.
     - bench:acquisition (tone lost and regained, tone near threshold)
   * - DR-11
     - With many unbalanced clock gates and SRAMs on their own macro tree,
       clk_core skew reaches 84 ps and the SRAMs are clocked 150 ps early.
     - high
     - One coarse gate, SRAM clock pins hung on the register tree, clock
       wires modelled on M5.
     - R05 skew script (build/flow/reports): clk_core 4,762 sinks with the
       gated branch and the 7 SRAM pins, skew 38.2 ps and insertion 317.3 ps
       at SS, 25.1 ps and 203.2 ps at FF; SRAM pins 309 to 317 ps
   * - DR-12
     - The locked cell count is twice the estimate.
     - medium
     - No change. It is a ceiling, because synthesis settings alone move the
       count by half. The placed count is measured and reported.
     - synthesis and placement run records
   * - DR-13
     - Skew, insertion and utilization have no locked goal, and the IR corner
       was unstated.
     - medium
     - Skew, insertion and utilization are measured by the project's own
       scripts. The IR target is stated at SS.
     - R05 whole sign-off run: static IR 1.03% at SS (6.5 mV), fed over the
       M7 pins
   * - DR-14
     - Lane inputs timed from the mean clock arrival hide 55 ps of hold at FF.
     - medium
     - Lane inputs are timed against the pin, and hold is closed by delay.
     - R05 whole sign-off run: worst hold +6.6 ps at FF over every endpoint,
       lane inputs timed at the pins included
   * - DR-15
     - The unit table summed to 41,400 cells, and the depth rule would have
       pushed the depth to 10.
     - medium
     - Corrected table and additions by item. The depth is set within 8 to 10
       from the measured count.
     - run record R01 (64,597 cells at the first synthesis, depth kept at 8)
   * - DR-16
     - A stage limit of three codes a cycle steers at most 194.6 ppm, so a
       symbol stream 200 ppm off slips a symbol (every 17,476 to 17,683
       cycles in the closed-loop model).
     - medium
     - L = 12,632 (3.084 codes a cycle, 199.99 ppm), which keeps the lane
       clocks at 999.8 ps or more. Lock at 200 ppm from power-up or a core
       reset also needs the reseed on the rail (see R-1).
     - run record B02, tests/loop/run.sh (15 runs), bench:loop (step at most
       four codes a cycle and ceil(k x 12632 / 4096) + 1 over k cycles)
   * - DR-17
     - All 24 slew misses of R06 are buffer outputs of lanes 0 and 3 that
       cross the west side to read muxes near mid-height.
     - medium
     - Each lane's read side has a region beside its fence, and fences and
       read regions are sized for their hold buffers.
     - run record R09: no pin over 320 ps (worst 263.5 ps); congestion
       estimates of the west side before and after in runs/
   * - DR-18
     - The repairs before routing keep no setup margin, and extraction took
       3.1 ps from the global-route estimate (-1.4 ps in R06).
     - medium
     - SETUP_SLACK_MARGIN of 10 ps at every repair before routing.
     - run record R09: setup +11.2 ps at SS, routed and extracted
   * - DR-19
     - Every routed ECO stopped with DRT-1231 on an untouched pin.
     - medium
     - The cause is the routed database read back (R08): pin access is
       computed again with every wire in place, and a pin that its net joins
       away from its access point can lose it. Freeing the scan-enable nets
       passed the first pin, but the route then stopped on an SI pin (R09).
       The ECO now frees the scan-enable nets and, when the router still
       names pins without access, their nets too, and runs again.
     - run record R11: the routed ECO on R11's database routed to 0
       violations in its first attempt and its whole sign-off run gave
       SIGNOFF PASS; since then it is in the chain to GDS, and run records
       R12 and R13 give it in one ``make signoff`` (0 router violations
       after the ECO route)
   * - DR-20
     - Utilization is reported but not judged, and the outline is not the
       56% one.
     - low
     - Die of 168.48 x 175.50 um for the frozen design; the area check judges
       56% or more and the die at 29,600 um2 or less. R09's routed cells came
       out 20 um2 smaller (55.94%), so the core is two rows lower.
     - run records R11, R12 and R13: die 168.48 x 174.96 um (29,477 um2),
       utilization 56.17%, 56.18% and 56.18%, the area check passes
   * - DR-21
     - Skew behind the clock gate is measured in the func mode only.
     - low
     - The clock-tree check runs in both modes at SS and FF.
     - run records R09, R11, R12 and R13: every domain and group passes in
       both modes (R13: clk_core 70.7 ps skew, 320.2 ps insertion at SS)
   * - DR-22
     - CI takes 44 minutes against an aim of about 20.
     - low
     - Independent parts run side by side, the mutants in a sign-off run of
       their own; long simulations are in ``make signoff``. Global placement
       (about 20 minutes, 13 of them in the first timing-driven rebuffering)
       sets the time. A placement without the timing-driven passes took
       2 minutes but missed the floorplan check's placed utilization, so CI
       keeps the full placement.
     - CI of commit 40752eb: passed in 1,915 s (32 minutes); a rehearsal on
       commit 37c77a6, pinned to 7 cores beside the release run's flow,
       passed in 1,934 s; open against the aim of 20 minutes
   * - DR-23
     - An offset counted in core cycles keeps the quantization of the
       synchronizer, because at 0 ppm 64 lane words are exactly 68 core
       cycles and every strobe read sees the same core phase. With the late
       lane's pointer at 650 ps and the early lane's at 0 ps, three words read
       as 4 cycles at 88% of phases, and five words the other way round as 4
       at 38%, so a limit of 4 warns at three words and a limit of 5 misses
       five.
     - high
     - The offset is the lane occupancy at a common strobe read, in lane
       words. With the 650 ps Gray bound and 80 ps of core skew the spread is
       at most 3 at two words and at least 4 at five words, each with
       u - 730 ps to spare (270.0 ps at 0 ppm, 269.8 ps at +200 ppm), so
       SKEW_LIMIT defaults to 4 (Specification, section 3.6).
     - band sweep of the reference model in ``make test-model`` (delays 0 to
       650 ps, core skew, phase, -200 to +200 ppm); lane runs of release 1.1
       at 0 to 6 words with crossing delays at both ends of their bounds and
       the core phase swept (run record B04): every LANE_SKEW within its
       band, no warning at two words or less, a warning at the first common
       strobe read in every run that aligns at five and six words; the runs
       that never align (27 and 135 of 160) raise SKEW_ERROR instead, which
       the lane runs judge since DR-33
   * - DR-24
     - A LANE_SKEW that holds the largest offset since the previous snapshot
       is empty in 38% to 53% of snapshots, because a snapshot completes every
       30 to 40 ns and a common strobe read comes every 64 ns, and it reads 0
       on a board at five words.
     - high
     - LANE_SKEW holds each lane's largest offset since the aligner last left
       DOWN and clears on a core reset, so every snapshot carries it.
     - the LANE_SKEW model in ``make test-model``; bench:lanes of release
       1.1, LANE_SKEW read in every snapshot, 1,260 reads a run, none below
       the band after the first common strobe read (B04)
   * - DR-25
     - An ECO that copies only the fan-in cones of registers keeps the APB
       read path of release 1.0, because ``apb_prdata`` and ``apb_pslverr``
       are decoded from ``apb_paddr`` with no register between. A read of
       LANE_SKEW then returns 0 with ``apb_pslverr`` high, ID still reads 1.0
       and the new ``pclk`` status flops drive nothing.
     - medium
     - The ECO copies the fan-in cone of every changed endpoint, output ports
       included.
     - equivalence of the ECO database against the resynthesized RTL of
       release 1.1 in the ECO's sign-off, which failed in R14 on a cut that
       rested on signatures and led to proven cuts only (run record R14);
       bench:apb then laneskew on the ECO netlist (gate-level runs of the
       ECO's sign-off); runs R15, R17 and R18 (equivalence 6 of 6,
       gate-level runs 24 of 24)
   * - DR-26
     - The frozen placement item of the ECO's sign-off fails on any cell of
       release 1.0 that is moved or removed, and the ECO removes the dead
       gates of the cones it replaces (the read mux and the event
       accumulation of release 1.0).
     - medium
     - The removed cells, and the added flops for the clock tree, are listed
       as exceptions of the frozen table, each with its reason.
     - the ECO's own sign-off: frozen 7 of 7 in R14 with the removed gates,
       the start cell that the routed repair moved and the added flops
       (``clock_tree`` kept) listed, generated by ``make eco-except-update``
       and checked by ``make eco-except-check``; run R15, and runs R17 and
       R18 with the 231 removed gates and 94 added flops, no start cell
       moved
   * - DR-27
     - The reset pointer of a lane can reach the reader one or two cycles
       before the core sees the lane down. At zero skew with the read count
       at 9, a pointer back at 0 in the cycle of a common strobe read gives
       (0 - 9) mod 16 = 7 words and a spread of at least 5, so SKEW_WARN would
       be set and LANE_SKEW would record 5 or 6 for the other lanes.
     - medium
     - The warning and the LANE_SKEW update pass the two-cycle hold and the
       lane-reset mask of the other aligner events.
     - the lane-reset case of the LANE_SKEW model in ``make test-model``;
       bench:resets then skewresets (each lane and the core reset alone at
       zero skew, 16 read-count phases) and the lane-reset trials next to a
       strobe read in bench:apb then laneskew (B04). The race itself needs
       delays, and the zero-delay sweep alone passes with the mask removed
   * - DR-28
     - Bit 7 of WINDOW_COUNT survives as a mutant, because no run lasts 128
       windows.
     - low
     - A run that passes 128 windows and reads WINDOW_COUNT, in
       ``make signoff`` if it is too long for CI. The inverted clock at the clock
       gate and the tone-memory enable stuck at 1 stay listed with their
       reasons (run record B01).
     - bench:near with ``+windows``, 129 one-frame windows with WINDOW_COUNT
       read at every step; the bit-7 mutant is caught, 28 of 30 and 20 of 20
       (B04)
   * - DR-29
     - No run raises UNDERFLOW, so its four flag bits and their interrupt
       path are not tested.
     - low
     - A run that produces it, for example with a Gray pointer pushed past
       its bound or a read pointer forced one lap ahead, or a written
       argument that it cannot occur, with the flag kept listed.
     - ``make test-underflow`` and its fault mode in ``make signoff``: an
       injected lap error on each lane, FLAGS, interrupt and clearing checked
       (B04)
   * - DR-33
     - From five words of skew the lane runs listed as misses the runs whose
       strobe search never completes (27 of 160 at five words, 135 of 160 at
       six), although they raise SKEW_ERROR with no common strobe read, as the
       outcome table allows (Sandbank-TR Specification, section 3.7). A run
       with neither SKEW_WARN nor SKEW_ERROR would have been listed the same
       way and not failed.
     - low
     - From five words a run passes with SKEW_WARN two core cycles after the
       aligning read, or with no common strobe read, SKEW_ERROR seen at the
       event and in FLAGS and SKEW_WARN clear, and fails otherwise. A fault
       case holds SKEW_ERROR at 0 in a five-word run whose search fails, and
       the same run without the fault must pass on SKEW_ERROR.
     - ``tests/lanes/run.sh`` on the RTL at commit 52a19e5: 1,130 of 1,130
       runs pass, at five words 133 with SKEW_WARN at the first common strobe
       read and 27 with SKEW_ERROR (20 to 24 events) and no common strobe
       read, at six words 25 and 135 (10 to 12 events); ``--fault`` catches
       9 of 9. Not yet run on the final netlist
   * - DR-30
     - A CTRL write from software of release 1.0 leaves zeros in [11:8], so
       SKEW_LIMIT becomes 0 and every common strobe read sets SKEW_WARN
       (``spread >= 0``) on a good board.
     - medium
     - The function of release 1.1 is kept exactly in release 2.0, so the
       weakness stays until a functional change makes a limit of 0 turn the
       warning off or moves the field to a register of its own. The
       integration notes keep the caution.
     - open, listed in ``tb/pending`` (``skew_limit_zero``); the lane runs'
       fault case with SKEW_LIMIT 0 at two words shows the warning
   * - DR-31
     - The recorded sign-off figures of release 1.0 were those of R09 (die
       29,568 um2, 9,493.7 um2 of cells, hold +0.6 ps), not those of the
       release run R13.
     - low
     - The figures of release 2.0 are written with ``signoff run --record``
       on its own build, and the rows of releases 1.0 and 1.1 leave the
       table, since main no longer builds them.
     - R21 (``make signoff SIGNOFF_FLAGS=--record``), whose 19 figures
       alone stand in ``runs/signoff.csv``
   * - DR-32
     - No release-bar run was recorded for release 1.1.
     - low
     - ``signoff run --release`` on every release build, with its result in
       the release record.
     - R21, run record section 4
   * - DR-34
     - In release 1.1 the latest clk_core sink arrived at 320.2 ps and the
       SRAM clock pins at the late end. A gate of 35 to 45 ps after a leaf
       would put an SRAM pin past 350 ps and 110 ps from the earliest sink,
       and the SRAMs behind the trunk gate of ``clk_acq`` would pass two
       gates.
     - high
     - The trunk gate is gone, and ACQ_ENABLE with the core reset joins the
       enable of every acquisition gate, so no sink passes more than one
       gate. The gates are nodes of the tree, balanced by the tree builder
       against the free sinks. The first trial showed a fault of its own:
       the RTL's ICGx1 took 170 ps into an SRAM clock pin, and the tree
       builder delayed every free register to match (378.4 ps at SS). Every
       gate now takes its ICGx4 SLVT twin before the tree is built.
     - ``make cts-trial`` on the first placement of 2.0 (run R19): clk_core
       316.3 ps insertion and 49.8 ps skew at SS, 204.6 ps and 34.2 ps at
       FF, free, gated and SRAM groups each within both limits, every
       domain passing in both modes; ``check-routed`` on the routed
       database
   * - DR-35
     - Every flop resets synchronously, so a bank whose gate opens only on
       its load condition gets no clock edge during a reset of its domain
       alone. With THRESH_HI written to 0x1000 and its image gated by the
       write strobe, ``rst_apb_n`` alone would leave 0x1000 in place of the
       default 0x300.
     - high
     - Every gate's enable holds its domain's reset and any clear term. The
       snapshot holding registers keep no reset, as specified, and their
       gate opens only on a capture.
     - bench:resets (each reset alone in mid-traffic, an access in the first
       cycle after it) on the RTL of 2.0; on the final netlist in the
       sign-off's gate-level runs
   * - DR-36
     - Removing the hold multiplexers drops utilization below 56% on the
       outline of release 1.1: the 3,168 lane entry flops alone lose about
       277 to 795 um2, which gives 53.9% to 55.7%.
     - medium
     - The outline is sized again from the first synthesis of 2.0 and fixed
       at its first full pass, with pin sides and macro rows kept: die 162.00
       x 172.80 um (27,994 um2). The lane entries lost 194 um2 each at
       synthesis.
     - ``make check-routed`` (area check) on the routed database of 2.0
   * - R-1
     - Holding the phase word during reacquisition lets the sampling phase
       drift by 91 ppm against the symbols, so the seed is stale, and a window
       over two captures can cancel the tone.
     - high
     - The phase word keeps ramping at the integrator's last frequency, and a
       window is confined to one capture (at most seven frames). After
       power-up or a core reset the integrator starts from zero and the seed
       is stale (0.056 UI per ppm). At 200 ppm no headroom is left above the
       offset's own rate, so the error that the stale seed leaves in the
       rail's direction stays. A window in TRACK reseeds the loop when the
       loop has stayed on its rail (``|INTEG|`` at least L - 64) through the
       window and the phase lies beyond the lock bound. Lock is required
       within two windows and 5,000 cycles of the first seed.
     - bench:loop (ramp at +1.43 and -1.44 codes a cycle held exactly over
       2,434 cycles out of tracking; +200 ppm from power-up locked by a
       reseed); tests/loop/run.sh, 15 runs at -200 to +200 ppm from every
       start, all locked, and run record B02, which also gives the three
       rules tried before this one and how each failed.
   * - R-2
     - A reset synchronizer releases synchronously but asserts at any time,
       so running logic in another domain can load part of a word.
     - high
     - Every observed reset passes a two-flop level synchronizer after its
       reset synchronizer.
     - bench:resets (each reset alone, phase word step checked every cycle)
   * - R-3
     - The phase word cannot both hold through a core reset and be known after
       power-up.
     - medium
     - The accumulator and output register clear only while the core and APB
       resets are both low, and hold through a core reset alone.
     - bench:resets, bench:fourstate
   * - R-4
     - Without wire delay a skew of five words is never flagged, and with
       crossing delays torn words can pass unflagged.
     - medium
     - The flag is guaranteed only from D - 2 words (six), and between four
       and six words the outcome is unspecified.
     - bench:skew (six words flagged); run record B03: 32 runs at four
       words with every Gray, data and lap-tag bit delayed within the bounds,
       -200 to +200 ppm and the core phase swept, no wrong word, no flag;
       six words flagged in every run
   * - R-5
     - With the integrator at its limit of three codes a cycle and a seed of
       the same sign, the pending offset has no headroom and never drains, so
       the loop stays inactive.
     - medium
     - PENDING has 25 bits, and a seed of the same sign as INTEG while
       ``|INTEG|`` exceeds L/2 is taken the other way round the symbol period,
       so every seed drains within 1,329 cycles.
     - bench:loop (five seeds with INTEG at +-L and near L/2, each drained
       within its bound; on the frozen RTL the seeds at +-L never drained),
       run record B02
   * - R-6
     - A core reset while tracking was to set TONE_LOST, and no event was to
       be lost, but the core's event store is itself cleared by that reset,
       so the event cannot be carried to the APB side.
     - low
     - Specification changed: a core reset sets no event and clears the
       events not yet captured in a snapshot. SNAPSHOT_VALID low shows the
       reset on the APB side.
     - bench:acquisition (core reset while tracking, TONE_LOST clear)
