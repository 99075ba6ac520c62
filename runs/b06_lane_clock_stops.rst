=====================================
B06 Lane Clock Stops
=====================================

The Sandbank-TR Specification, section 3.1, described a lane clock stop
outside a reset only with the lane's source held, and said that after an
overflow or underflow the flush of the first SEARCH cycle puts every lane at
its writer's position, so that the latency of section 3.2 holds from the
first word of the next alignment. The flush takes the write count modulo 2D
and moves the upper lap bit by the jump modulo 2D. A read side whose writer
has run 2D to 4D - 1 words past it is therefore left two laps off, reads its
head as overwritten and resynchronizes a few words behind its writer. This
record gives the lane stop runs that measured the outcome with the source
held and running, and the sections as corrected. The RTL is not changed; it
is the RTL of 39123ac, laid out in R22.

Runs
----

``tests/stops/run.sh --full`` (commit dd50eab) builds the bench for depths 8
and 10 with the crossing delay model of the lane runs and stops ``lclk2``
with the clock low:

* source running, 1 to 4D + 4 cycles, at every half word of skew up to
  D - 4, at -200, 0 and +200 ppm, with lane 2 the late, the early or a middle
  lane, two seeds each, the stop starting at a random word of the strobe
  period;
* the same for 1 to 4D cycles with the stop 0 to 10 words after the first
  aligned word, at whole words of skew and one seed;
* source running, 4D + 5 to 8D + 4, 100 and 1,000 cycles;
* source held, 1 to 4D + 4 cycles.

The bench judges every run (task ``judge``), and 48,456 of 48,456 passed in
461 s on 7 threads. The default plan of 2,452 runs, a subset of the same
sets, runs in ``make signoff`` and CI as ``make test-stops`` and passed in
64 s on 4 threads. ``make test-stops-fault`` caught 5 of 5 planted faults in
23 s:

::

   fault expect caught: error: 1 wrong words after the new alignment
   fault bound caught: error: a word read 3926.9 ps after its latest write, over 3473.5 ps
   fault torn caught: error: 1 torn words at the start of the new alignment at 4.00 words of skew
   fault noflag caught: error: no flag after a stop of 32 lane cycles
   fault noresync caught: error: aligned stream not running at the end of the run

Results
-------

The following table gives the runs with the source running, by the stop's
length modulo 4D, from the class table of the full plan. Late runs are
flagged runs in which a word of the new alignment was read more than
3,473.5 ps (650 ps and three core cycles) after its latest lane write, and
Over is the largest excess.

===== ======================== ====== ======= ====== ======== ===== ========= ===== ==== ===========
Depth Stop (cycles, mod 4D)    Runs   No flag O or U MISALIGN Late  Over (ps) Words Torn Wrong first
===== ======================== ====== ======= ====== ======== ===== ========= ===== ==== ===========
8     up to 2D - 6             4,635  0       2,611  2,024    0     -         0     0    61
8     2D - 5 to 4D - 1         10,017 0       8,493  1,524    4,501 2,797.0   48    13   62
8     0 (multiple of 4D)       477    366     60     51       25    1,751.5   30    0    24
8     1 to 4, from 4D          873    0       152    721      7     1,428.2   25    0    61
10    up to 2D - 6             9,198  0       5,100  4,098    0     -         0     0    61
10    2D - 5 to 4D - 1         16,938 0       14,565 2,373    7,797 2,795.0   48    11   62
10    0 (multiple of 4D)       738    477     190    71       105   2,449.4   42    1    16
10    1 to 4, from 4D          1,188  0       181    1,007    27    1,969.6   34    0    61
===== ======================== ====== ======= ====== ======== ===== ========= ===== ==== ===========

Every flagged run aligned again within two strobe periods of the flag, with
no wrong word after the first two words of the new alignment and no flag
after it. Wrong first is the most words that left mixed or torn before the
flag. The first one or two words of the new alignment were torn in 25 runs,
all at three words of skew or more. The runs of a multiple of 4D with no
flag passed up to three wrong words and then carried every lane with the
words of the stop left out. All 12,462 late runs had a read side that
resynchronized between the restart and the new alignment. No run flagged
while the clock was stopped, and no run with the source running raised
SKEW_ERROR.

With the source held, the 432 runs whose new skew lay within the deskew
range raised no flag, passed no wrong word and stayed within 3,473.5 ps. The
3,810 runs at D - 2 words or more all raised a flag and SKEW_ERROR and never
aligned again, after up to 39 wrong words. The 150 runs between D - 4 and
D - 2 words are not judged (section 3.2).

The following table gives the statements of section 3.1 before and after.

============================= =================================== =========================================
Statement                     Before                              After
============================= =================================== =========================================
Source of the stopped lane    held only                           held, and running
Latency after a flagged stop  holds from the next alignment       holds after up to 2D - 6 cycles (mod 4D);
                                                                  up to 48 words up to 2,797 ps late after
                                                                  2D - 5 to 4D + 4
Words before the flag         not given                           mixed or torn, fewer than a strobe period
Stop of a multiple of 4D      not given                           can pass with no flag after up to three
                                                                  wrong words
Torn words after alignment    not given                           first two, from three words of skew
============================= =================================== =========================================

Section 3.3 now says that its paragraph on stops is for a held source.

Not checked
-----------

* The runs use the RTL with the crossing delay model, not the netlist.
* Only ``lclk2`` stops, always with the clock low, and the held source only
  up to 4D + 4 cycles, so the stops of about a multiple of 64 cycles of
  section 3.3 are not run.
* Metastability is not modelled, and no stop meets a lane reset.
* The comment on the flush in ``rtl/lane_read.v`` says that the jump is
  shorter than 2D, which holds only inside the lane conditions. It is left as
  it is, because a change to an RTL file moves the stage inputs of R22's
  layout.
