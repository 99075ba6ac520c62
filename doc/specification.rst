=====================================
Sandbank-TR Specification
=====================================

1. Design
=========

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. It sits between four ADC lanes and the equalizer.
It realigns the four lane streams into one 384-bit word for the equalizer,
estimates the sampling phase from the spectrum of the aligned stream, and then
tracks that phase with a Mueller-Muller loop that drives the interpolator of the
sampling PLL through a 12-bit phase word. The aligner also measures the lane
skew at every common strobe read and warns when it nears the deskew range.

The block is one flat level, ``sandbank_tr``, in ASAP7 at a 1.0625 GHz core
clock. It contains about 69,000 placed cells in 9,500 um2 of standard cells,
and seven SRAM macros. The elastic buffers are eight entries deep (D = 8), the
least depth that absorbs four words of lane skew.

This document specifies release 1.1. It adds the lane skew measure
(section 3.5) to release 1.0 as a functional ECO on the routed database of
release 1.0, and changes no port. Every function of release 1.0 is kept. The
changes are listed in section 11.

Lanes 0 and 1 carry the X polarization (in-phase, quadrature) and lanes 2 and 3
the Y polarization. Each lane word holds sixteen 6-bit two's complement samples,
sample k (k = 0 is the earliest) in bits [6k+5:6k]. At 16 GS/s and four samples
a symbol the symbol rate is 4 GBd (250 ps), and the clock tone lies 64 bins
from its partner in a 256-point spectrum.

The interfaces and registers are specified in the Sandbank-TR Interface
document. This document specifies the function, clocking, floorplan and
budgets.

2. Data flow
============

The data flow is west to east. Each lane enters on the west edge into its own
elastic buffer on its forwarded clock. The aligner reads the four buffers
together, so that their strobes coincide, and sends the aligned word across
the die to the east edge. The X and Y halves of the aligned stream feed the
acquisition engine, which captures, windows and transforms 256-point frames,
accumulates band-edge products and gives a tone phase and magnitude. The
timing loop in the north-east corner takes the symbols of the equalizer from
the east edge and drives the phase word on the north edge. The APB registers
sit at the south edge.

The units are listed in the following table.

=============== ================================================== ========= ===========
Unit            Function                                           Clock     Instances
=============== ================================================== ========= ===========
lane_rx         input register, elastic buffer, Gray write pointer lclkN     4
lane_read       pointer synchronizer, occupancy, read mux, lap tag clk_core  4
aligner         strobe search, common read, checks, skew measure,  clk_core  1
                output stages
capture         capture buffer, frame read-back, window            clk_core  2
fft             256-point constant-geometry FFT                    clk_core  2
band_edge       band-edge products, tone memory accumulation       clk_core  1
tone            acquisition state, Stokes bases, CORDIC            clk_core  1
timing_loop     Mueller-Muller detector, PI filter, accumulator    clk_core  1
apb_regs        registers, configuration and status handshakes     pclk      1
=============== ================================================== ========= ===========

The measured size of each unit in the routed database of release 1.0, runs
R12 and R13 (the release run, which gave the same figures), is given in the
following table, for all instances of a unit together. Buffers that the clock
tree, hold repair and the port buffering add belong to no unit, and tap cells
are not counted. The ECO of release 1.1 adds its cells to this database, in
the aligner, the read side of the lanes and ``apb_regs``.

=================================== ======== ===========
Unit or group                       Cells    Area (um2)
=================================== ======== ===========
lane_rx (4)                         13,594   2,213.2
lane_read (4)                       2,524    325.4
aligner                             3,867    535.7
capture (2)                         7,080    879.2
fft (2)                             12,348   1,736.1
band_edge                           6,758    943.7
tone                                6,991    898.5
timing_loop                         6,121    823.5
apb_regs                            2,217    344.0
reset synchronizers                 208      31.7
SRAM and clock gate wrappers        413      31.3
clock tree                          1,609    276.6
hold buffers                        2,703    242.8
port buffers                        1,034    75.6
other repair buffers                1,154    155.4
total                               68,621   9,512.4
=================================== ======== ===========

3. Lane alignment
=================

3.1 Elastic buffer
------------------

Every lane clock cycle, the input register of a lane captures the lane word
and its strobe, and the following cycle the word is written into the next entry
of an elastic buffer of ``ELASTIC_DEPTH`` entries (D, default 8). An entry
holds the 96 data bits, the strobe and a 2-bit lap tag. Depths from 6 to 10
are accepted. The write count runs
modulo 2D, and the lap counter (modulo 4) advances each time the entry index
wraps from D-1 to 0. The lap tag of an entry is the lap counter at the time of
its write.

The write count crosses to the core clock as a Gray code. For D = 8 this is
the 4-bit reflected Gray code. Any other depth uses the centred reflected
sequence of length 2D, so that the wrap also changes one bit. With
B = ceil(log2(2D)) and offset = 2^(B-1) - D, count i is sent as
gray(i + offset), where gray(v) = v xor (v >> 1).

The read side synchronizes the Gray pointer in two flops and keeps its own read
count in the same code, with the upper lap bit in a flop beside it. A lane has
a word available when the two codes differ, which is exactly an occupancy
(write count - read count, modulo 2D) other than zero, without a conversion on
the read path. The head entry is selected through a mux directly from the
lane's buffer flops by a one-hot copy of the read code, which steps with the
code and is decoded from it again in every cycle without a step. A read step
changes one flop of the read code, so a read decision that meets a head
changing in that cycle leaves the old or the new count, and a copy that it
split holds only until the next cycle without a step. The head lap tag is compared
with the lap count of the read side. A tag one or two laps ahead marks
overflow (the entry was overwritten) and one lap behind marks underflow.

A read of an overwritten head does not advance the read count. Two cycles
later, once the synchronized pointer has passed the word that overwrote it, the
read side takes the lap tag of that word and reads on from there. It then
stands up to D words behind its writer and catches up at the 6.25% by which
the core clock outpaces the lanes.

A flush sets the read count to the synchronized write count and reads nothing
from the head. The upper lap bit moves with the jump modulo 2D, so a read side
whose writer has run 2D to 4D - 1 words past it is left two laps off. It then
reads its head as overwritten and resynchronizes as above, a few words behind
its writer. Only a lane clock stop outside a reset makes such a jump. The
aligner flushes every lane in each DOWN cycle and in the first SEARCH cycle
after ALIGNED, and a lane whose strobe wait fails (section 3.3).

A lane clock that stops outside a reset of its lane is outside the lane
conditions of the Interface, section 1.1, and nothing is flagged while the
clock is stopped. What follows depends on the lane's source. The figures
below are those of the lane stop runs at depths 8 and 10 (run record B06),
which stop one lane for up to 4D + 4 lane cycles with its source held and
for up to 8D + 4, 100 and 1,000 with its source running.

With the lane's source held, the stop adds its length in words to that
lane's skew, and once the clock runs again the lanes behave as at the new
skew. Within the deskew range the stream goes on with no flag. From D - 2
words fewer than a strobe period of wrong words leave (39 at most in the
runs) before a flag ends alignment, and every later search fails as section
3.3 gives.

With the source running, the words of the stop are never written. The
lane's skew stays as it was, but its stream leads the others by the length
of the stop. Where the other lanes' writers have overwritten their heads, the
first common read after the restart flags OVERFLOW or UNDERFLOW of those
lanes. Otherwise mixed or torn words leave with no flag, fewer than a strobe
period of them (62 at most in the runs), until the next common strobe read
flags MISALIGN. The lanes then align again within two strobe periods of the
flag. Because the lap tag counts four laps,
a stop of a multiple of 4D lane cycles can pass with no flag. The stream then
goes on after up to three wrong words, with the words of the stop left out on
every lane, or breaks later with a flag and aligns again.

After a stop of up to 2D - 6 lane cycles (10 at D = 8), or of 4D + 5 to
6D - 6 and so on every 4D, the latency of section 3.2 holds from the first
word of the new alignment. After a stop of 2D - 5 to 4D + 4 lane cycles, or
of that plus a multiple of 4D, a lane that showed the error can read its
head as overwritten before the new alignment, as when the flush of the first
SEARCH cycle leaves it two laps off. It then resynchronizes a few words
behind its writer and catches up at 6.25% a word, so up to 48 words of the
new alignment are read up to 2,797 ps (three core cycles) later than section
3.2 gives, with no flag and no word lost. From three words of skew the first
two words of the new alignment can be torn, with no flag.

The read pointer never returns to the lane domain. The writer cannot stall,
and a stale occupancy there would flag overflow inside the deskew range.

3.2 Deskew range
----------------

Lane skew is the time between the strobe words of the earliest and the latest
lane at the pins, sub-word phase included. Skew up to D - 4 words (four words
at D = 8) is absorbed with no flag and no lost sample.

The four spare entries cover the crossing and the synchronizer. At the largest
skew the late lane writes a word 3,999 ps after the early lane, which rewrites
that entry 7,998 ps after its first write. The common read comes at most
650 + 3 x 941 = 3,473 ps after the late write, because it is decided in the
cycle after the second synchronizer stage with no register between. That
leaves 526 ps. One more register would cost 941 ps and break the range.

From D - 2 words of skew (six words at D = 8) an overflow or a skew error is
flagged within 256 lane words. Between D - 4 and D - 2 words the outcome is
not specified: the stream can be correct, torn words can pass, and the flag
can be missing, because the early lane rewrites the entry within one core
cycle of the latest read. The lane skew measure of section 3.5 shows such a
skew with SKEW_WARN.

3.3 Aligner states
------------------

The aligner has three states.

* DOWN: a lane is in reset (as seen in the core domain, section 6.3) or
  ALIGN_ENABLE is 0. Every lane is flushed each cycle, so that it follows its
  writer and never falls a lap behind. No check is made and ``out_valid`` is
  low.
* SEARCH: every lane discards its head word unless it is a strobe word, and a
  lane whose head is a strobe word parks there. When all four lanes hold a
  strobe word at their heads, these four words are read together as the first
  aligned word and the state becomes ALIGNED. A parked lane's head is used
  only in that decision, so it is read only once every other lane is ready.
  A parked lane whose synchronized occupancy reaches D - 1 has failed its wait,
  is flushed and searches on. No wait at a skew within the deskew range reaches
  that occupancy (section 3.2). A wait fails once when the search starts
  between the strobes of two lanes. The second failure of one lane without an
  aligned word between them raises a skew error and clears the counts of all
  lanes.
* ALIGNED: when all four lanes have a word available, the four head words are
  read together (the common read). The word is passed on with ``out_valid``
  unless a head shows overflow or underflow, or the four strobes differ. On
  such an error the word is dropped, the error is flagged and the state
  becomes SEARCH.

The state returns to DOWN from SEARCH or ALIGNED as soon as a lane reset is
seen or ALIGN_ENABLE is cleared, and leaves DOWN for SEARCH when all lanes are
up and ALIGN_ENABLE is set.

An error is flagged two cycles after it is seen, unless a lane reset is seen in
between, so that a read that meets the start of a lane reset raises no flag.

With its source held, a lane clock that stops long enough for the other
lanes' writers to lap their readers three times (about 20 to 30 lane cycles
at D = 8) raises UNDERFLOW of those lanes at the first common read after it
runs again. The stopped lane's skew then lies beyond the deskew range
(section 3.1), so every later search fails with SKEW_ERROR until a reset of
that lane or of the core. A stop of about a multiple of 64 lane cycles can
instead leave the lanes aligned on strobe words that many strobe periods
apart, with no flag.

3.4 Output
----------

The aligned word passes two register stages. The first lies beside the aligner
and also feeds the acquisition engine. The second lies at the east edge and
drives ``out_data``, ``out_valid`` and ``out_strobe``. The data of the first
stage is meaningful only with its valid bit, because each quarter loads
whenever its lane has a word available, which keeps the load enables off the
crossing path. Lane n occupies bits
[96n+95:96n] of ``out_data``. ``out_data`` and ``out_strobe`` hold their last
values while ``out_valid`` is low, through a core reset too. The core clock is 6.25% faster than the
lanes, so about one cycle in 17 carries no word. This rate headroom shows as
bubbles and never as lost samples.

3.5 Lane skew measure
---------------------

The aligner measures the lane skew in lane words at every common strobe read.
A common strobe read is a read in which all four lanes read a strobe word
together and the word is passed on. It is either the read that takes the
aligner from SEARCH to ALIGNED, or a common read in ALIGNED whose four heads
are strobe words and which shows no overflow, underflow or misalignment. Every
aligned word that leaves with ``out_strobe`` set comes from one. At 0 ppm a
common strobe read occurs every 64 lane words, which is exactly 68 core cycles.

The quantities of the measure are given in the following table. They are
taken in the cycle of the read, before it, so the head word is counted.

========== ========================================================== ==========
Quantity   Definition                                                 Range
========== ========================================================== ==========
occupancy  write count of the lane as its Gray pointer synchronizer   1 to D
           shows it, less its read count, modulo 2D (modulo 16 at
           D = 8)
offset     occupancy of the lane less the smallest occupancy of the   0 to D - 1
           four lanes
spread     largest offset of the four lanes                           0 to D - 1
========== ========================================================== ==========

The ranges hold while no strobe entry has been rewritten, as at every common
strobe read within the deskew range. Offsets and the spread are 4-bit values.
Because the occupancy counts lane words, where the core edges fall does not
enter the measure.

Two core cycles after a common strobe read, each 4-bit field of LANE_SKEW
takes the offset of its lane if the offset is larger, and SKEW_WARN is raised
if the spread is at least SKEW_LIMIT. A lane reset seen in either of those two
cycles drops both, as it drops the aligner's other events (section 3.3), so
that a strobe read that meets the start of a lane reset changes neither.

LANE_SKEW therefore holds the largest offset of each lane at any common strobe
read since the aligner last left DOWN. It clears when the aligner leaves DOWN,
which starts every search after a reset and after ALIGN_ENABLE is set, and on
a core reset. It holds while the aligner is DOWN and through a return from
ALIGNED to SEARCH. Because it is a running maximum, every status snapshot
carries it, although a snapshot completes every 30 ns and a common
strobe read comes only every 64 ns.

SKEW_LIMIT is 4 after reset. A limit of 0 warns at every common strobe read.
The spread within the deskew range is at most D - 1 = 7, so a limit of 8 or
more never warns there. The registers are described in the Sandbank-TR
Interface, section 2.

3.6 Skew band
-------------

The spread that a given skew gives follows from the crossing bounds of
section 6.2. Lane i writes its strobe word at time t_i, taken at the clock pin
of its write pointer, and the lane period is u. Step m of its pointer, the
write of word m after the strobe word, reaches the first stage of its
synchronizer at t_i + m u + d, where d is the delay of the one Gray bit that
the step changes, 0 to 650 ps. The bits of one bus lie within 200 ps of each
other, which is less than u, so the steps arrive in order and the first stage
always holds the code of a whole count. Core edge c reaches that stage at
c + s_i. The crossing bound ignores clock latency, so the core skew between
the synchronizers of two lanes, up to 80 ps (section 6.1), adds to it.

At a common strobe read every head is its lane's strobe word, so the
occupancy of lane i is the number of its steps that arrived before edge c,
at which the first stage sampled the pointer that the read sees:

    O_i = ceil((c + s_i - t_i - d_i) / u)

with d_i an effective delay within the bound. The bound includes the setup
time of the first stage, so a bit caught in its aperture resolves to a count
that the formula allows. For two lanes whose strobe words are written x lane
words apart (t_j = t_i + x u) the difference is

    O_i - O_j = floor(z) or ceil(z), with z = x + (s_i - s_j + d_j - d_i) / u

where ``|s_i - s_j + d_j - d_i|`` is at most 650 + 80 = 730 ps. The difference
therefore lies from floor(x - 730 / u) to ceil(x + 730 / u), and both ends
occur within the bounds. The spread is the difference of one pair of lanes,
and no two lanes are further apart than the lane skew.

With a limit K, the spread stays below K up to a skew of K - 1 - 730 / u
words and reaches K from K + 730 / u words. At two words and the default
K = 4, x + 730 / u = 2.73 at 0 ppm, so the spread is at most ceil(2.73) = 3,
and the skew can grow by (3 - 2.73) x 1,000 ps = 270 ps before a spread of 4
can occur. At five words, x - 730 / u = 4.27, so the spread is at least
floor(4.27) = 4, with the same 270 ps to spare. In general both margins are
u - 730 ps. Without the core skew they would be 350 ps at 0 ppm. The points
and margins at the slowest, nominal and fastest lane clock are given in the
following table.

========== ============ ========================== ========================== =========
Offset     Lane period  Spread at most 3 up to     Spread at least 4 from     Margin
========== ============ ========================== ========================== =========
-200 ppm   1,000.2 ps   2.27015 words, 2,270.6 ps  4.72985 words, 4,730.8 ps  270.2 ps
0 ppm      1,000.0 ps   2.27000 words, 2,270.0 ps  4.73000 words, 4,730.0 ps  270.0 ps
+200 ppm   999.8 ps     2.26985 words, 2,269.4 ps  4.73015 words, 4,729.2 ps  269.8 ps
========== ============ ========================== ========================== =========

At -200 ppm 730 / 1,000.2 = 0.72985, so the margin is 0.27015 x 1,000.2 ps
= 270.2 ps. At +200 ppm 730 / 999.8 = 0.73015, and the margin is
0.26985 x 999.8 ps = 269.8 ps.

Skew is counted at the pins (section 3.2), and the lane clock trees add the
difference of their arrivals at the write pointers. In the routed database of
release 2.0 with the lane reader mend (run R22) the lane registers, write
pointers included, are clocked within 126.9 to 159.2 ps at SS and 84.4 to
108.8 ps at FF, so they differ by at most 32.3 ps, which the margin of
269.8 ps covers.

3.7 Outcome by skew
-------------------

The outcome at whole words of skew and the default limit is given in the
following table. The spread is the range of section 3.6.

=========== ========== ==========================================================
Lane skew   Spread     SKEW_WARN at SKEW_LIMIT 4
=========== ========== ==========================================================
0 words     0 to 1     never
1 word      0 to 2     never
2 words     1 to 3     never
3 words     2 to 4     can be set
4 words     3 to 5     can be set
5 words     4 to 6     set at the first common strobe read, unless the search
                       fails and SKEW_ERROR is raised
6 words     5 to 7     set if a common strobe read occurs, otherwise SKEW_ERROR
                       is raised
=========== ========== ==========================================================

From five words the strobe search completes only if the late lane's strobe
word is read while the early lane's strobe entry still holds that word, and
before the early lane's synchronized occupancy reaches D - 1 (section 3.3).
The read comes two to three core cycles after the late lane's pointer step
reaches its first synchronizer stage, so d_L + 1,882 ps to d_L + 2,824 ps
after the late write, where d_L is the delay of that step. The rewrite reaches
the read side (8 - x) u + d_E after the late write, where d_E is the smaller of
the delays of that entry's strobe bit and lap tag. The early lane's occupancy
reaches D - 1 two to three core cycles after the pointer step of its word
written (6 - x) u after the late write reaches the first synchronizer stage.
At five and six words the outcome therefore depends on the crossing delays and
the core phase.

When the search completes, SKEW_WARN is set at that read. When it does not,
the waits of the early lane fail, and the second failure raises SKEW_ERROR
(section 3.3) with no common strobe read, so SKEW_WARN stays clear and
LANE_SKEW keeps 0. A skew of five words or more therefore always shows as
SKEW_WARN or SKEW_ERROR. From six words section 3.2 also applies, and OVERFLOW
or SKEW_ERROR is flagged within 256 lane words.

4. Acquisition engine
=====================

4.1 Sequence
------------

The acquisition engine runs on ``clk_core``, and every one of its clock gates
stops while ACQ_ENABLE is clear (section 6.4). It works in windows. A window of F frames (WINDOW.FRAMES, 1 to 7,
where 0 counts as 1) uses exactly one capture, so that all its frames come from
one short stretch of the stream.

1. The tone unit starts a window while the aligner is ALIGNED.
2. Each capture unit waits for an aligned word with its strobe set and writes it
   and the next 63 aligned words into its capture buffer (1,024 complex samples).
3. For frame f = 0 to F-1, each capture unit loads samples 128f to 128f+255,
   windowed, into bank 0 of its FFT. The FFTs run their eight stages. The
   band-edge unit then accumulates the products of frame f into the tone
   memory. Frame 0 writes the tone memory without adding what it reads, so
   neither a reset nor power-up leaves old sums.
4. After frame F-1 the tone unit reads the tone memory, sums it, forms the six
   Stokes bases, runs its CORDIC on each and updates the acquisition state.

The two polarizations run in lockstep. A window during which the aligner left
ALIGNED at any time is completed but not used. It changes neither TONE_MAG,
TONE_PHASE and WINDOW_COUNT nor the acquisition state.

4.2 Capture and window
----------------------

A capture buffer word holds the 16 complex samples of one aligned word. Bits
[12k+5:12k] hold the in-phase sample k and bits [12k+11:12k+6] the quadrature
sample k. Bits [255:192] are written as zero.

The window is a symmetric table of 128 unsigned 12-bit values,
T[n] = round(4095 sin^2(pi (n + 0.5) / 256)) for n = 0 to 127. Here and in
every table below, round(v) is floor(v + 0.5). Point n of a
frame (n = 0 to 255) uses W(n) = T[n] for n < 128 and T[255 - n] otherwise.
With s = 128f + n the windowed point is

* re(n) = (I(s) x W(n)) >>> 2
* im(n) = (Q(s) x W(n)) >>> 2

where >>> is an arithmetic shift right (rounding toward minus infinity). Both
fit in 16 bits.

4.3 FFT
-------

The FFT is a 256-point radix-2 constant-geometry decimation in frequency with
16-bit complex points. Each FFT bank word holds two points: word w (0 to 127)
holds point w in bits [31:0] and point w+128 in bits [63:32], with the real
part in the lower 16 bits of each half.

Stage s (0 to 7) reads bank s mod 2 and writes the other bank. For n = 0 to 127
it takes a = P[n] and b = P[n+128] and writes P'[2n] and P'[2n+1]:

* P'[2n] = sat16((a + b + 1) >>> 1), per component
* P'[2n+1] = sat16(((a - b) x W(e) + 2^15) >>> 16), per component of the
  complex product, with e = (n >> s) << s

The twiddle factor W(e) has the components
wr(e) = clamp(round(32768 cos(2 pi e / 256))) and
wi(e) = clamp(round(-32768 sin(2 pi e / 256))), clamped to the 16-bit range
-32768 to 32767. sat16 saturates to the same range. After stage 7 the result is
in bank 0, and position p holds bin bitrev8(p) of the spectrum, scaled by 1/256.

Each stage reads words j and j+64 (j = 0 to 63) in turn, one a cycle, and
writes words 2j and 2j+1 to the other bank once both butterflies are done. A
stage ends when its last write is done, so eight stages take about 1,120
cycles.

4.4 Band-edge products
----------------------

For the 64 bin pairs j = 0 to 63, with k = 192 + j and partner k + 64 = j
(modulo 256), the band-edge unit forms four products, where a x conj(b) has
the real part ar br + ai bi and the imaginary part ai br - ar bi:

* XX = X(k) conj(X(j)), YY = Y(k) conj(Y(j)),
* XY = X(k) conj(Y(j)), YX = Y(k) conj(X(j)).

Each part is rounded to r = (p + 32) >>> 6 before accumulation. Tone memory word
j holds eight 32-bit fields, from the lowest: XX.re, XX.im, YY.re, YY.im,
XY.re, XY.im, YX.re, YX.im. Frame 0 of a window writes the rounded products.
Later frames add them, modulo 2^32 in each field. With at most seven frames no
field can overflow.

4.5 Tone estimate
-----------------

At the end of a window the tone unit sums each field over the 64 words into
38-bit sums Sxx, Syy, Sxy and Syx (complex). It forms the Stokes components

* S0 = Sxx + Syy, S1 = Sxx - Syy, S2 = Sxy + Syx, S3 = j (Sxy - Syx),

so that S3 has the real part -(Sxy.im - Syx.im) and the imaginary part
Sxy.re - Syx.re. The six bases are, in order, S0 + S1, S0 - S1, S0 + S2,
S0 - S2, S0 + S3 and S0 - S3, each 40 bits signed. When the principal states
of the channel lie on a basis axis, the two bases of that axis each carry the
tone of one principal state, free of the cancellation that S0 suffers at 0.5 UI
of differential group delay. The basis with the largest tone magnitude
(x[33:2] of its CORDIC output) gives the tone, the first one on a tie. The tone phase is therefore that
of one principal state, up to half the differential group delay from the mean
delay, and with principal states between the axes the magnitude falls by up to
a factor of the square root of 3.

Each basis c passes an iterative CORDIC in vectoring mode with the inputs
x = c.re >>> 8 and y = c.im >>> 8 (32 bits signed, held in 34-bit registers).
If x < 0, x and y are negated and the angle z starts at 32768, else at 0.
Then, for i = 0 to 15:

* if y >= 0: x += y >>> i, y -= x >>> i, z += A[i]
* else: x -= y >>> i, y += x >>> i, z -= A[i]

using the values of x and y from before the step. A[i] = round(atan(2^-i)
65536 / (2 pi)) and z wraps modulo 2^16. The tone magnitude is x[33:2] of the
best basis and the tone phase is z[15:4].

4.6 Acquisition state
---------------------

The acquisition state is ACQUIRE or TRACK. In ACQUIRE, a window whose tone
magnitude exceeds THRESH_HI seeds the loop with
(tone phase + LOOP.PHASE_TRIM) modulo 4096, and the state becomes TRACK. In
TRACK, the state returns to ACQUIRE when the magnitude is below THRESH_LO in
WINDOW.LOWER_COUNT consecutive windows (0 counts as 1), when the aligner leaves
ALIGNED and on any lane or core reset. The two thresholds give hysteresis, so a
tone near one threshold does not reseed repeatedly.

Windows follow each other in TRACK as in ACQUIRE. A window in TRACK whose
magnitude is not below THRESH_LO reseeds the loop with the same sum when all
of the following hold:

* the loop was on its rail when the window started (ON_RAIL, section 5.3),
* INTEG stayed beyond L/2 in size and no seed was pending through the window,
* the loop is on its rail at the window's end,
* the seed lies beyond the lock bound, above 256 and below 3,840.

A reseed keeps the state in TRACK and gives no event.

The tone unit also measures the number of cycles between consecutive frame
completions (FRAME_INTERVAL, whose fields stop at 0xFFFF) and counts the
windows.

5. Timing loop
==============

5.1 Pipeline
------------

The timing loop has six register stages from the symbol inputs to
``pll_phase``, fixed for loop stability:

1. input register (``sym_soft``, ``sym_dec``, ``sym_valid``),
2. detector terms,
3. per-symbol sums,
4. adder tree and gain shift,
5. PI sum and phase accumulation,
6. output register.

A word sampled at one clock edge changes ``pll_phase`` at the fifth edge after
it, and a valid bit travels with it through the stages. Only that bit enables
the integrator, the proportional term and the previous-symbol register, so a
bubble (``sym_valid`` low) neither stalls the pipeline nor adds a stale error.

5.2 Detector
------------

Symbol i (0 to 7, X0 to X3 then Y0 to Y3) has the soft values
yI = ``sym_soft[16i+7:16i]`` and yQ = ``sym_soft[16i+15:16i+8]`` and the
decisions dI = 2 ``sym_dec[4i+1:4i]`` - 3 and dQ = 2 ``sym_dec[4i+3:4i+2]`` - 3.
Symbols 0 to 3 follow each other in time, as do symbols 4 to 7. For each symbol
n with predecessor m in its polarization, where the predecessor of X0 and Y0 is
X3 and Y3 of the last valid word, the Mueller-Muller term is

    e(n) = yI(n) dI(m) - yI(m) dI(n) + yQ(n) dQ(m) - yQ(m) dQ(n)

and the error is the sum e of the eight terms (15 bits signed). After a core
reset the stored predecessors have zero soft values and zero decision levels.

5.3 PI filter and accumulator
-----------------------------

The loop works in units of 2^-12 code. The phase accumulator ACC has 24 bits,
and ``pll_phase`` is ACC[23:12], one symbol period (250 ps) in 4,096 codes. The
stage limit is L = 12,632, or 3.084 codes a cycle. At the 941.18 ps core cycle
it steers the sampling clock by at most 199.99 ppm, so the steered lane clocks
stay within the 999.8 ps period of their constraint (section 6.1).

Stage 4 forms P = (e << 8) >>> KP_SHIFT and I = (e << 8) >>> KI_SHIFT.
Stage 5 then computes, every cycle, with the loop active when it is tracking
(or FORCE_TRACK is set), LOOP_ENABLE is set and no seed offset is pending:

* if the word is valid and the loop active: INTEG = clamp(INTEG + I, -L, L)
* F = clamp(INTEG + (valid and active ? P : 0), -L, L), with INTEG as updated
* T = clamp(PENDING, -L - F, L - F)
* ACC = ACC + F + T, modulo 2^24, and PENDING = PENDING - T.

The activity is registered once before stage 5, so a configuration load
applies the new gains and the new activity from the same symbol word, and
TRACK acts one cycle after the tone unit enters it.

A seed sets PENDING, a 25-bit register, to the seed offset, read as a signed
12-bit value, times 4096, so the accumulator approaches the measured phase at
the remaining slew. A seed is taken in the first cycle of its pulse. A seed of
the same sign as INTEG, while ``|INTEG|`` exceeds L/2 (6,316), is taken the other
way round the symbol period. PENDING is then the seed offset times 4096 minus
2^24 for a positive seed, or plus 2^24 for a negative one, which is the seed
with bit 24 inverted. The slew therefore has at least L/2 of headroom in the
seed's direction, or 1.5 L against it, and every seed drains within
2048 x 4096 / (L/2) = 1,329 cycles. Note that a reversed seed ends on the
same sampling phase one symbol period away, so the symbol stream shifts by one
symbol.

Because ``|F + T|`` never exceeds L, ``pll_phase`` changes by at most four codes
between any two cycles, seed included. Outside tracking the integrator holds,
and the phase word keeps ramping at the integrator's last frequency, so that
the phase of the tone does not drift against the symbols while the loop
reacquires.

The loop is on its rail (ON_RAIL) when ``|INTEG|`` is at least L - 64 = 12,568,
which is within 1 ppm of the limit, and no seed is pending. On the rail the
loop cannot remove an error in the rail's direction, since that needs a step
beyond L, and the tone unit then reseeds it (section 4.6). The flag and a
second one for ``|INTEG|`` beyond L/2 with no seed pending are registered, and
both are low during a core reset.

5.4 Closed-loop behaviour
-------------------------

The loop is specified closed through the sampling phase. Symbol words arrive at
the aligned word rate of 0.94118 words a core cycle (941.18 ps against four
symbols of 250 ps), and ``sym_valid`` is low in the other cycles. The pattern
is fixed. An accumulator adds 94,118 every cycle, and a cycle carries a word
when the sum reaches 100,000, which is then subtracted. At a frequency offset
of x ppm the symbol phase s advances by 4x 10^-6 UI with each word. The timing
error of a word is e = p / 4096 - s, where p is ``pll_phase`` in the cycle
that carries the word, counted without wrapping, so a larger ``pll_phase``
delays the sampling clock. A late sample (e > 0) gives a negative detector
error, about -5,120 e for small e, and the feedback is therefore negative. Each
soft value is its 16QAM level times 32, plus the first-order ISI
32 sin(2 pi e) / (2 pi) times the next level less the previous one, plus
Gaussian noise of 6 LSB rms, and the decisions are sliced from it.

Up to the seed the acquisition state is ACQUIRE and the integrator holds. A
window starts at power-up and whenever the state returns to ACQUIRE, and its
seed is taken at most W = 10,942 cycles later at seven frames (up to 68
cycles of waiting for a strobe word, 68 cycles of capture, seven frames of
1,476 cycles and 474 cycles of read-out and CORDIC). The capture holds one
period of dual-polarization 16QAM with root-raised-cosine pulses of roll-off
0.3, at 8 LSB rms and delayed by -e of the centre of the capture, rounded to
1/64 UI. The seed is its tone phase with the default registers (seven frames,
THRESH_HI 0x300, PHASE_TRIM 0). With the integrator at zero the phase word
stands still during the window, so the seed is stale by the drift since the
capture, 0.056 UI per ppm of offset. Above about 9 ppm the loop therefore
pulls in from an arbitrary phase. A held integrator carries the noise of the
loop into the ramp, which also leaves the seed stale, by 0.19 UI for the
INTEG of 214 held at 0 ppm in the runs below.

The loop is locked from the first word of a stretch of 2,000 cycles in which
every ``|e|`` is at most 1/16 UI (256 codes). A slip is a change of the whole UI
nearest to the unwrapped e after lock. With KP_SHIFT 4 and KI_SHIFT 10, at
every offset up to 200 ppm either way, the loop must

* lock within 2 W + 5,000 = 26,884 cycles of the seed that starts TRACK,
* then hold ``|e|`` within the lock bound for 40,000 cycles without a slip,

from power-up, after a core reset alone (integrator cleared, accumulator
kept) and after a return to ACQUIRE with the integrator held (reacquire). In
every cycle ``|F + T|`` is at most L and ``pll_phase`` moves by at most four
codes.

Near the steering limit only L less the offset's own rate, 63.16 units a cycle
per ppm, is left to move the phase, so the pull-in slows. At an offset of x ppm
half a symbol of phase error takes at least 2^23 / (L - 63.16 x) cycles to
remove, 2,656 cycles at 150 ppm. At 200 ppm the offset's own rate is
12,632.3 units a cycle, just beyond L, so the phase error that is left when
the integrator reaches L is never removed by the loop. A seed taken with the
integrator at zero, after power-up or a core reset, is stale by the drift of
the window and leaves such an error. The reseed of section 4.6 removes it.
The window that starts with the first seed still sees the seed pending, so
the second window after the seed is the first that can reseed, and the lock
time above allows for it. A reseed is stale by the part of the error that the
loop removed during the window, at most W times L less the offset's own rate,
so what is left after it lies against the rail's direction, where the loop
removes it at full gain. A reseed in the rail's direction is taken the other
way round, as any seed. The runs of
the closed-loop model are recorded in run record B02.

6. Clocks, crossings and resets
===============================

6.1 Clocks
----------

The clocks are listed in the following table. The lane clocks share the
frequency of the sampling PLL, steered within 200 ppm, so their constraint uses
the fastest period.

============ ================ ==================== ====================================
Clock        Period (func)    Registers (est.)     Tree
============ ================ ==================== ====================================
clk_core     941.0 ps         6,500 and 7 macros   root buffer at the die centre, fed
                                                   from the south-edge pin
lclk0..3     999.8 ps         850 each             from its west pin, in its lane region
pclk         10 ns            700                  south
============ ================ ==================== ====================================

In the ``shift`` mode every clock runs at 100 MHz with ``scan_en`` and
``scan_mode`` set, and every clock gate is then open through its test enable.
Release 2.0 gates the SRAM clocks and the register banks that load in fewer
than about half of the workload's cycles (section 6.4). The gates are nodes of
the tree, not sinks. Each is placed beside the logic it clocks, takes its
clock from the upper levels of its domain's tree and drives a subtree of its
own, and the tree builder balances the gated and free sinks of a domain
against each other. No sink passes more than one gate.

In each domain the clock skew is at most 80 ps and the insertion delay at most
350 ps, at SS and at FF in both modes. Insertion is the latest arrival at a
clock pin, counted from the clock port with its driver, and skew is the spread
of the latest arrivals over every clock pin of the domain: free registers,
registers behind a gate, and the SRAM clock pins. Each of the three groups is
also held to both limits on its own. The RTL instantiates ICGx1 through the
clock gate wrapper, and the flow gives every gate its SLVT twin of four times
the drive (ICGx4) before the tree is built. An ICGx1 needs about 170 ps at SS
to drive an SRAM clock pin (25 fF), and the tree builder then delays every
free register by as much to balance them (run record R19). SLVT cells are at
most 35% of all standard cells.

6.2 Crossings
-------------

Every crossing has a bound of at most 650 ps (a maximum delay that ignores clock
latency, with no hold check), and no clock group is used. The crossings are:

* the Gray write pointer of each lane (lclkN to clk_core, 200 ps bit-to-bit
  skew),
* the writer's reset of each lane (lclkN to clk_core), into a two-flop
  synchronizer,
* the buffer entries, read through the read mux and qualified by the
  synchronized write pointer,
* the configuration image (pclk to clk_core), SKEW_LIMIT included, qualified
  by a toggle synchronizer,
* the status snapshot (clk_core to pclk), LANE_SKEW and SKEW_WARN included,
  qualified by a request and acknowledge toggle pair,
* every reset observer.

6.3 Resets
----------

Every reset is active low. It asserts asynchronously into a two-flop reset
synchronizer of the domain that observes it, and that output then passes a
two-flop level synchronizer. All other flops that need a reset have a
synchronous one, because ASAP7 scan flops have no reset pin, and every flop that
keeps running therefore sees both edges of the reset on its own clock. The
toggles of the configuration and status handshakes are cleared only at
power-up, when the core and APB resets are both low, and the snapshot holding
register has no reset, so that a reset of one domain never flips a toggle seen
by the other. A reset takes effect two to three cycles of the observing clock
after its pin falls, and four to five lane cycles at a lane's write side.
``scan_mode`` bypasses the reset synchronizers.

A low pulse of at least 1 ns on a reset pin is a reset, and it resets every
domain that observes the pin in full. The slowest reset synchronizer flop of
the kit needs a clear pulse of 321 ps at the largest input slew, and the
pin's path to any synchronizer, bounded at 650 ps, can shorten the pulse by
no more than its own delay. A shorter pulse can reach some observing domains
and not others.

The write side of a lane takes the lane's reset and ``rst_core_n`` on its own
clock, and the read side takes them on ``clk_core``. A short pulse can reach
one side and not the other, or release the two far apart. The write side
therefore reports its reset to the core through a flag (``write_ready``) and
a two-flop synchronizer. The flag falls two lane cycles before the writer
takes its reset and rises a lane cycle after the writer's release, so the
flag reaches the core ahead of the writer's reset Gray code when the reset
starts and after it when the reset ends. The core counts a lane as in reset
(``lane_down``) while its own synchronizer for that lane shows the reset,
while the flag is low, and for seven core cycles after its own view of a lane
or core reset ends, which covers the time the same pulse takes to reach the
flag. The read side is held in reset meanwhile, and when the aligner leaves
DOWN it is flushed to its writer's position. A pulse that only the writer
takes therefore holds the reader until the writer is out of reset, and one
that only the read side takes moves the reader to its writer's position.

The effect of each reset alone is given in the following table.

============== ================================================================
Reset          Effect
============== ================================================================
rst_core_n     The aligner goes to DOWN, every lane buffer restarts (write and
               read side), the acquisition engine and state restart in ACQUIRE,
               and the integrator, pending offset and loop pipeline clear.
               ``pll_phase`` takes the step already in the accumulator and
               then holds. Symbols are ignored. ``out_valid`` is low, and
               ``out_data`` and ``out_strobe`` hold. LANE_SKEW and any skew
               warning not yet raised clear, and SKEW_LIMIT returns to 4.
               After release
               the core loads the whole configuration image, SKEW_LIMIT
               included. The APB side reports the core in reset and marks the
               snapshot stale. Flags, the status registers and the
               configuration in the APB domain are kept.
rst_laneN_n    Lane N stops writing and its buffer restarts. The aligner goes to
               DOWN and discards the other lanes at their arrival rate, the
               acquisition state returns to ACQUIRE, and after release the
               strobe search restarts on all four lanes. The phase word keeps
               ramping at the last frequency. A common strobe read in the two
               cycles before the reset is seen neither warns nor updates
               LANE_SKEW, which holds while the aligner is DOWN and clears
               when the search restarts. The APB side reports the lane in
               reset.
rst_apb_n      Registers return to their defaults, FLAGS and IRQ_ENABLE clear,
               and the status registers, LANE_SKEW included, read 0 until the
               next snapshot. ``apb_pready`` is low. After release the
               configuration toggle flips once, so the core takes the
               defaults, SKEW_LIMIT 4 among them. The core keeps running, and
               its own LANE_SKEW is kept.
all together   As above, and the phase accumulator and ``pll_phase`` clear to
               zero. They clear only while ``rst_core_n`` and ``rst_apb_n`` are
               both low, as at power-up.
============== ================================================================

No port accepts a transfer while the logic behind it is in reset. Lane words
are not written, symbols are ignored and ``apb_pready`` stays low.

6.4 Clock gating
----------------

Every gate is an ICG behind the clock gate wrapper, with ``scan_en`` as its
test enable, so that every gated register stays in its domain's scan chain
and shifts with it. Synthesis infers no gates. A gated register loads on every
edge of its gated clock, so the gate's enable is the register's load
condition. Every flop has a synchronous reset, so the enable also holds the
domain's reset (active) and any clear term, and a reset of one domain alone
reaches every gated bank of that domain. ACQ_ENABLE stops the whole
acquisition engine, as the trunk gate of release 1.1 did, by joining the
enable of every acquisition gate. The 384-bit stream stage, the lane input
registers, the pointers and synchronizers, and the timing loop load in nearly
every cycle and stay on free clocks.

The gates are listed in the following table. In the enable column, ``reset``
is the active reset of the gate's domain and ``acq`` is ACQ_ENABLE as the core
sees it.

.. list-table::
   :header-rows: 1
   :widths: 28 9 33 30

   * - Gate
     - Clock
     - Enable
     - Registers
   * - ``u_cap_x``, ``u_cap_y``, ``u_fft_x0``, ``u_fft_x1``, ``u_fft_y0``,
       ``u_fft_y1``, ``u_tone``: ``u_clock_gate``
     - clk_core
     - the macro's ``ce`` (an access), with acq
     - the SRAM clock pin
   * - ``lane_path[n].u_rx.buffer[e].u_entry_gate`` (32)
     - lclkN
     - write index at entry e, lane out of reset
     - elastic buffer entry e (99 bits)
   * - ``u_unit_gate`` in ``u_capture_x``, ``u_capture_y``,
       ``u_fft_x_engine``, ``u_fft_y_engine``, ``u_band_edge``,
       ``u_tone_estimator``
     - clk_core
     - acq or reset
     - the unit's control registers
   * - ``u_capture_x``, ``u_capture_y``: ``u_read_gate``
     - clk_core
     - RELOAD or LOAD, with acq, or reset
     - ``sample_a``, point registers
   * - ``u_capture_x``, ``u_capture_y``: ``u_load_gate``
     - clk_core
     - a frame point is valid, with acq, or reset
     - frame load address and data
   * - ``u_fft_x_engine``, ``u_fft_y_engine``: ``u_sum_hold_gate``,
       ``u_diff_hold_gate``
     - clk_core
     - running at an odd or even count, with acq, or reset
     - ``sum_hold``, ``diff_hold``
   * - ``u_band_edge``: ``u_x_upper_gate``, ``u_y_upper_gate``
     - clk_core
     - read phase 1 or 3, with acq, or reset
     - upper bins of X and Y
   * - ``u_band_edge``: ``u_datapath_gate``
     - clk_core
     - a frame is running, with acq, or reset
     - operands, product tree, scaled products, previous word, tone memory
       write data
   * - ``u_tone_estimator``: ``u_field_gate``, ``u_sum_gate``,
       ``u_cordic_gate``, ``u_step_gate``, ``u_best_gate``
     - clk_core
     - tone memory data valid, sum write, CORDIC load, CORDIC iteration,
       best-basis keep, each with acq, or reset
     - fields, basis sums, CORDIC state and steps, best magnitude and phase
   * - ``u_tone_estimator``: ``u_result_gate``, ``u_interval_gate``
     - clk_core
     - window evaluation, frame done while armed, each with acq, or reset
     - TONE_MAGNITUDE, TONE_PHASE, WINDOW_COUNT, FRAME_INTERVAL
   * - ``u_apb_regs``: ``u_thresh_hi_gate``, ``u_thresh_lo_gate``,
       ``u_loop_gate``
     - pclk
     - write of THRESH_HI, THRESH_LO or the loop gains, or reset
     - the configuration images of those registers
   * - ``u_apb_regs``: ``u_status_gate``
     - pclk
     - snapshot load, or reset
     - the status images
   * - ``u_apb_regs``: ``u_config_gate``
     - clk_core
     - configuration load (reload after reset or a toggle change), or reset
     - the core copy of the configuration
   * - ``u_apb_regs``: ``u_holding_gate``
     - clk_core
     - snapshot capture (out of reset only)
     - the snapshot holding registers, which have no reset (section 6.3)

The effect of a reset of each domain alone is that of section 6.3. A reset
opens every gate of its domain for as long as it is asserted, so every gated
register with a reset takes its reset value, and an access in the first cycle
after the reset ends reads the default. The snapshot holding registers keep
their value, as in release 1.1, and the SRAM contents are kept. A gate never
opens for a reset of another domain.

The enables are timed by the clock-gating check of the ICG in both modes at
SS and FF, with no timing exception. Each enable is a decode or an AND and OR
of register outputs, so no look-ahead register was needed. The frame load
address and data into FFT bank 0 and the write data of bank 1 come from gated
registers, so they hold while the bank is idle. The write data of each capture
buffer is the aligned stream itself, and holding it would cost a 192-bit
register, so it toggles while the buffer is idle.

7. Floorplan
============

The outline is a rectangle whose height is 1.0 to 1.25 times its width, sized
for 56% utilization ((standard cells + macros) / core area). The macros stand
in two rows, flush with the north and south core edges, each with its pin edge
facing the logic that drives it. Each lane occupies a west region about 40 um
high next to its own pins, so that its clock tree stays local. The aligner lies
east of the lanes at mid-height. The aligned bus crosses to the east edge in
the middle band. The timing loop sits in the north-east corner, so that its
symbol inputs (east edge, north half) and phase outputs (north edge, east part)
are short. The aligned-output pins take the south half of the east edge, and
the APB, scan, core clock and core reset pins the south edge.

::

             north: pll_phase (east part)
   +-------------------------------------------------------------+
   | lane0 | [CAP_X]> fft_x <[FX0][FX1]            | timing_loop  |
   | lane1 |          capture_x                    |   (NE)       |< sym_*
 W |       |  aligner  ==== 384-bit bus ==========================> |> out_*
   | lane2 |          capture_y      band_edge, tone              |
   | lane3 | [CAP_Y]> fft_y <[FY0][FY1]  <[TONE]   apb_regs       |
   +-------------------------------------------------------------+
             south: APB, scan, clk_core, rst_core_n

8. Memories
===========

All seven memories are fakeram7 macros of the ASAP7 platform, each behind a
wrapper. They have one read-write port, a typical-only Liberty view (clock to
output 218 ps, setup and hold 50 ps) and all their pins on one edge on M4. A
read loads the output register at the clock edge. A write, or a cycle without
an access, leaves it unchanged, and the engine relies on that.

The memories are listed in the following table.

=================== ================== ===================================================
Instance            Macro              Contents
=================== ================== ===================================================
u_cap_x, u_cap_y    fakeram7_64x256    16 complex samples per word
u_fft_x0, u_fft_x1  fakeram7_128x64    two 16-bit complex points per word, banks 0 and 1
u_fft_y0, u_fft_y1  fakeram7_128x64    the same for Y
u_tone              fakeram7_64x256    per bin pair XX, YY, XY, YX, eight 32-bit fields
=================== ================== ===================================================

9. Test
=======

Scan chains are built per clock domain after placement, by swapping every
DFFHQN for an SDFH and stitching by location, so no chain crosses a domain and
no lock-up latch is needed. There are 20 chains: two for each lane clock, one
for ``pclk`` and eleven for ``clk_core``, each of at most 1,000 flops. Reset
synchronizer flops and the first stage of every synchronizer are left out of
the chains. Every clock gate takes ``scan_en`` as its test enable, so every
gated register shifts with its chain.

10. Timing constraints
======================

The constraints are written per mode, in ps and fF, the units of the ASAP7
libraries. The ``func`` and ``shift`` modes each have their own file, and the
scan ports are constrained in a second file that both modes read after their
own. The flow reads the ``func`` constraints with ``scan_en`` and ``scan_mode``
free, so that it also repairs hold on the shift paths. Sign-off holds both low
in ``func`` and high in ``shift`` by case analysis.

The same files serve before and after the clock tree. Before it the clocks are
ideal and every budget counts from the clock edge. After it the clocks are
propagated, and the budgets of the symbol, output, phase, APB and scan ports
count from the mean clock arrival at the registers of their clock, through a
reference pin chosen at every corner. The lane budgets count from the lane
clock pin in ``func``, because each lane clock is forwarded with its data.

10.1 Clocks
-----------

=========== =============== ============== ================== ================
Clock       Period (func)   Period (shift) Setup uncertainty  Hold uncertainty
=========== =============== ============== ================== ================
clk_core    941.0 ps        10 ns          28.3 ps            8 ps
lclk0..3    999.8 ps        10 ns          30 ps              8 ps
pclk        10 ns           10 ns          300 ps             8 ps
=========== =============== ============== ================== ================

In ``shift`` the setup uncertainty is 300 ps on every clock. The outputs of
the clock gates have no clocks of their own, because each gate only passes
its domain's clock to its registers or SRAM. Every enable is timed as a
clock-gating check on the gate's clock, with no exception.

10.2 Drivers and loads
----------------------

Every input, clock inputs included, is driven by ``BUFx4_ASAP7_75t_R``, which
stands for the output stage of the neighbouring block. Its drive of 4 is below
the limit of 8 and gives the port buffers a realistic input slew. Every output
carries 4 fF, the input of a port buffer in the neighbouring block and a short
channel route. The phase word has the same load, because the route across the
die to the PLL belongs to the PLL side.

10.3 Port budgets
-----------------

The budgets are the external delays of the constraints. The time left inside
the block is the period less the budget and the setup uncertainty.

============== ================ ============== ==========================================
Ports          External delay   Counts from    Time inside the block (func)
============== ================ ============== ==========================================
laneN_data,    450 ps, min 0    lclkN pin      519.8 ps plus the lane tree insertion
laneN_strobe
sym_*          470 ps, min 0    mean arrival   442.7 ps to the first register
out_*          400 ps, min 0    mean arrival   512.7 ps from the last register
pll_*          510 ps, min 0    mean arrival   402.7 ps from the last register
apb_* inputs   4 ns, min 0      mean arrival   5.7 ns, and 1.7 ns from an input to
                                               ``apb_prdata``
apb_* outputs  4 ns, min 0      mean arrival   5.7 ns
scan_in*,      300 ps, min 0    mean arrival   on the clock of the chain, both modes
scan_out*
============== ================ ============== ==========================================

A lane input has 999.8 - 450 - 30 = 519.8 ps from the pin to the input
register, and the capture edge comes later by the insertion delay of the lane
tree. Because the minimum delay at the pin is 0 ps, hold at the input register
needs an input path at least as long as that insertion delay plus the hold
time and the 8 ps hold uncertainty. Every lane input therefore carries delay
cells of about the lane tree insertion.

In ``shift`` the functional ports keep their functional values. No lane word is
captured while the chains shift, so there the lane pins count from the mean
arrival like the other ports.

Each scan port is timed on the clock of the register at its end of the chain,
which is found in the netlist, because every chain stays in one domain. A scan
port whose chain is not stitched yet reaches no register and has no delay. The
300 ps at each end keep the shift paths within one functional period, at which
the flow times them.

10.4 Exceptions
---------------

Every exception bounds a crossing or an asynchronous input to 650 ps of data
path delay, clock latency excluded, and removes its hold check. None is a
clock group or a plain false path, and there is no multicycle path.

========================== ================ ============================================
From                       To               Reason
========================== ================ ============================================
lclkN (each lane)          clk_core         Gray write pointer and writer reset into
                                            their two-flop synchronizers, and the
                                            buffer entries, read through the read mux
                                            once the synchronized pointer shows them
                                            written
pclk                       clk_core         configuration image and its toggle, snapshot
                                            request toggle
clk_core                   pclk             status snapshot and its acknowledge toggle
rst_core_n, rst_apb_n,     all registers    asynchronous reset pins into the reset
rst_lane0_n..rst_lane3_n                    synchronizers, and with ``scan_mode`` high
                                            into the level synchronizers
========================== ================ ============================================

No other pair of clocks has a path. The same bounds apply in ``shift``,
because the first stage of every synchronizer is left out of the chains and
keeps capturing across clocks there. Every chain stays in its own domain, so
no shift path crosses a clock.

10.5 Derates
------------

Cells and nets are derated by 5% early and late (0.95 and 1.05). The SRAM
macros have a typical view only, so their cell delays are derated by 10%
(0.90 and 1.10).

The constraints set no maximum transition or fanout of their own. The Liberty
limits apply, and the clock-pin slew limit of sign-off is met by the tree.

11. Revision history
====================

The releases are listed in the following table.

======== ============ ===============================================================
Release  ID           Changes
======== ============ ===============================================================
1.0      0x53540100   First release, signed off in run R13.
1.1      0x53540101   Lane skew measure (section 3.5): LANE_SKEW at 0x03C, SKEW_WARN
                      in FLAGS bit 12 with its enable in IRQ_ENABLE bit 12,
                      SKEW_LIMIT in CTRL[11:8], so CTRL resets to 0x00000407.
                      Offset 0x03C no longer answers with an error. Built as a
                      functional ECO on the routed database of release 1.0, with
                      no port changed.
2.0      0x53540101   Clock gates on the SRAM clocks and on the register banks that
                      load seldom (section 6.4), in a new layout with a smaller
                      outline. The function, the registers and the ID are those
                      of 1.1, so software tells 2.0 from 1.1 by no register.
                      Signed off in run R21.
======== ============ ===============================================================
