=====================================
Sandbank-TR Interface
=====================================

1. Ports
========

All ports of ``sandbank_tr`` are listed by interface in the following table.
Resets are active low and asynchronous. Budgets are given for the ``func``
mode, and the drivers and loads used for timing are given in section 5.

=============== ========== ======================================== ========== ===================
Interface       Edge       Ports                                    Clock      Budget
=============== ========== ======================================== ========== ===================
lane n (0..3)   west       ``lclkN``, ``laneN_data[95:0]``,         lclkN      input 450 ps,
                           ``laneN_strobe``, ``rst_laneN_n``                   at the pins
aligned output  east       ``out_data[383:0]``, ``out_valid``,      clk_core   output 400 ps
                (south)    ``out_strobe``
symbols         east       ``sym_soft[127:0]``, ``sym_dec[31:0]``,  clk_core   input 470 ps
                (north)    ``sym_valid``
phase word      north      ``pll_phase[11:0]``                      clk_core   output 510 ps
APB             south      ``pclk``, ``rst_apb_n``, ``apb_*``       pclk       4 ns both ways
core and test   south      ``clk_core``, ``rst_core_n``,            clk_core   shift mode only
                           ``scan_en``, ``scan_mode``,
                           ``scan_in[19:0]``, ``scan_out[19:0]``
=============== ========== ======================================== ========== ===================

1.1 Lanes
---------

A lane delivers one word every cycle of its forwarded clock ``lclkN``, sampled
at the rising edge. Sample k of the word (k = 0 is the earliest) is in bits
[6k+5:6k], two's complement. ``laneN_strobe`` marks every 64th word. The lane
clocks share one frequency, steered within 200 ppm, and have any phase to each
other and to the core. Lane skew, measured between the strobe words at the pins,
must not exceed ELASTIC_DEPTH - 4 words (four words at the default depth of 8).
While ``rst_laneN_n`` or ``rst_core_n`` is low, lane N words are not written.

1.2 Aligned output
------------------

``out_valid`` is high in a cycle that carries an aligned word. Lane n is in
bits [96n+95:96n] of ``out_data``, and ``out_strobe`` is the common strobe of
the four lanes. Words leave in lane order, with none lost or repeated, from the
first common strobe word after alignment until an error or a reset ends
alignment. While ``out_valid`` is low, ``out_data`` and ``out_strobe`` hold
their last values. ``out_valid`` is low during a core reset and until the
strobe search completes after it. The output has no back pressure.

1.3 Symbols
-----------

``sym_soft`` holds eight symbols with 8-bit in-phase and quadrature values,
symbol i in bits [16i+15:16i] (quadrature in the upper byte). The order is X0
to X3 then Y0 to Y3, and X0 is the earliest. ``sym_dec`` holds the 2-bit level
code of each dimension, symbol i in bits [4i+3:4i] (quadrature in the upper
pair). Code c stands for the level 2c - 3. A word is taken in every cycle in
which ``sym_valid`` is high. Words are ignored during a core reset.

1.4 Phase word
--------------

``pll_phase`` is one symbol period (250 ps) in 4,096 codes and wraps. It changes
by at most four codes (modulo 4,096) from one core cycle to the next, and by at
most 3.084 codes a cycle on average over any stretch of cycles. A symbol
word sampled at a rising edge of ``clk_core`` takes effect in ``pll_phase`` after
the fifth following edge: six register stages, counting the input register and
the output register, with no dependence on bubbles. ``pll_phase`` is zero after
power-up (both ``rst_core_n`` and ``rst_apb_n`` low) and holds through a core
reset alone.

1.5 APB
-------

The APB port follows the AMBA APB protocol with a 12-bit byte address. Only
word addresses are decoded (``apb_paddr[1:0]`` are ignored). Every access
completes with no wait state: ``apb_pready`` is high in the access phase, except
during the APB reset, when it stays low. ``apb_prdata`` is valid in the access
phase of a read and zero otherwise. An access to an address outside the register
map completes with ``apb_pslverr`` high, reads zero and writes nothing. A write
to a read-only register is ignored without error. ``apb_irq`` is high while any
flag is set whose enable bit is set, one ``pclk`` cycle after the flag.

1.6 Test
--------

In the ``shift`` mode every clock runs at 100 MHz, ``scan_en`` and ``scan_mode``
are high, and each ``scan_in[c]`` shifts through chain c to ``scan_out[c]``.
``scan_mode`` bypasses the reset synchronizers, so the reset pins act directly.
In the ``func`` mode ``scan_en`` and ``scan_mode`` must be low, and the value of
``scan_out`` is not specified. In the RTL the scan outputs are tied low, and the
chains are stitched after placement, so that in the netlist each ``scan_out[c]``
follows the last register of its chain.

2. Registers
============

The registers of release 1.1 are listed in the following table. Reset values
are those after an APB reset. Read-only status comes from the last snapshot of
the core (section 3.2). Offsets from 0x040 upwards are outside the register
map. Section 6 gives the changes from release 1.0.

======= ================ ====== ============ =====================================================
Offset  Name             Access Reset        Fields
======= ================ ====== ============ =====================================================
0x000   ID               RO     0x53540101   block identifier and revision (1.1)
0x004   CTRL             RW     0x00000407   [0] ALIGN_ENABLE, [1] ACQ_ENABLE, [2] LOOP_ENABLE,
                                             [3] FORCE_TRACK, [11:8] SKEW_LIMIT
0x008   WINDOW           RW     0x00000207   [2:0] FRAMES, [11:8] LOWER_COUNT
0x00C   THRESH_HI        RW     0x00000300   [31:0] upper tone threshold
0x010   THRESH_LO        RW     0x00000180   [31:0] lower tone threshold
0x014   LOOP             RW     0x000000A4   [3:0] KP_SHIFT, [7:4] KI_SHIFT, [27:16] PHASE_TRIM
0x018   IRQ_ENABLE       RW     0x00000000   [12:0] one enable for each bit of FLAGS
0x01C   FLAGS            W1C    0x00000000   [3:0] OVERFLOW (per lane), [7:4] UNDERFLOW (per
                                             lane), [8] MISALIGN, [9] SKEW_ERROR,
                                             [10] TONE_ACQUIRED, [11] TONE_LOST,
                                             [12] SKEW_WARN
0x020   STATUS           RO     0x0000F100   [0] SNAPSHOT_VALID, [1] ALIGNED, [2] TRACKING,
                                             [7:4] LANE_DOWN (core view), [8] CORE_IN_RESET,
                                             [15:12] LANE_IN_RESET
0x024   TONE_MAG         RO     0x00000000   tone magnitude of the last window
0x028   TONE_PHASE       RO     0x00000000   [11:0] tone phase of the last window
0x02C   PHASE            RO     0x00000000   [11:0] ``pll_phase``
0x030   FREQUENCY        RO     0x00000000   integrator, 2^-12 code a cycle, sign-extended
0x034   FRAME_INTERVAL   RO     0x00000000   [15:0] last, [31:16] largest since core reset
0x038   WINDOW_COUNT     RO     0x00000000   [15:0] windows evaluated since core reset
0x03C   LANE_SKEW        RO     0x00000000   [3:0] lane 0, [7:4] lane 1, [11:8] lane 2,
                                             [15:12] lane 3, largest offset in lane words
======= ================ ====== ============ =====================================================

Unused bits read as zero. Fields of the written registers are described here.

* ALIGN_ENABLE: when 0 the aligner stays in DOWN and discards every lane.
* ACQ_ENABLE: when 0 the clock of the acquisition engine stops. The window in
  progress and the acquisition state hold, and resume when it is set again. A
  capture that it interrupts resumes with the aligned words after the restart.
  While it is 0 the engine sees neither alignment losses nor lane resets.
* LOOP_ENABLE: when 0 the loop does not integrate and applies no proportional
  term. The phase word keeps ramping at the last frequency.
* FORCE_TRACK: when 1 the loop tracks as if the tone had been acquired, without
  a seed. STATUS.TRACKING then reads 1.
* FRAMES: frames in a window, 1 to 7 (0 counts as 1).
* LOWER_COUNT: consecutive windows below THRESH_LO that end tracking (0 counts
  as 1).
* KP_SHIFT, KI_SHIFT: right shifts of the proportional and integral gains.
* PHASE_TRIM: added to the tone phase to form the seed, modulo 4096.
* SKEW_LIMIT: spread of one common strobe read, in lane words, at which
  SKEW_WARN is raised (0 to 15, default 4). A limit of 0 warns at every common
  strobe read, and within the deskew range a limit of 8 or more never warns.

Each field of LANE_SKEW is the largest offset of its lane at any common strobe
read since the aligner last left DOWN. The offset of a lane is its occupancy
(words written and not yet read, as its pointer synchronizer shows them) less
the smallest occupancy of the four lanes. The common strobe read, the
occupancy and the band of skew in which the default limit warns are
specified in the Sandbank-TR Specification, sections 3.5 to 3.7. In short, at
SKEW_LIMIT 4 the warning is never raised at two words of skew or less, and at
five words or more it is raised at the first common strobe read, or the
search fails with SKEW_ERROR. In the core, LANE_SKEW clears when the aligner
leaves DOWN and on a core reset, and holds while the aligner is DOWN.

The snapshot bits of STATUS (ALIGNED, TRACKING, LANE_DOWN) and the registers
from 0x024 to 0x03C hold their last values while SNAPSHOT_VALID is 0.
CORE_IN_RESET and LANE_IN_RESET are the live view of the APB domain. The flag
and status events are described in section 4.

3. Handshakes
=============

3.1 Configuration
-----------------

Each APB write to CTRL, WINDOW, THRESH_HI, THRESH_LO or LOOP updates the
register image in the ``pclk`` domain and then flips a configuration toggle.
When the core sees the toggle change through its two-flop synchronizer, it loads the
whole image into its own copy in one cycle. The image is held for at least two
``pclk`` cycles after each flip, which is longer than the synchronizer takes.
A new value takes effect in the core within 6 ns of the end of the write. The
core copy resets to the defaults on a core reset and loads the whole image
again once its synchronizer has settled after release. After an APB reset the
toggle flips once, so the core takes the defaults. Two writes to the same
register in a row leave the later value. The order of writes to different
registers is kept.

3.2 Status snapshot
-------------------

The ``pclk`` side requests a snapshot by flipping a request toggle. The core
answers on seeing the change: it captures its status and the events since the
previous snapshot into a holding register and copies the request into its
acknowledge toggle. When the ``pclk`` side sees the acknowledge equal to its
request, it loads the holding register into its status registers, sets the
captured events in FLAGS and requests the next snapshot. A round trip takes
three ``pclk`` cycles, so a snapshot completes every 30 ns.

What a snapshot carries is given in the following table.

=================================== ==============================================
Content                             Value carried
=================================== ==============================================
ALIGNED, TRACKING, LANE_DOWN        state of the core at the capture
TONE_MAG, TONE_PHASE                last window before the capture
PHASE, FREQUENCY                    ``pll_phase`` and the integrator at the capture
FRAME_INTERVAL, WINDOW_COUNT        counts at the capture
LANE_SKEW                           largest offset of each lane since the aligner
                                    last left DOWN, up to the capture
events of FLAGS                     every event since the previous capture
=================================== ==============================================

A common strobe read reaches LANE_SKEW two core cycles after it, so a
snapshot can miss a read of its last two core cycles, and the next snapshot
carries it. Events that occur while a snapshot is in flight are
carried in the next one. A core reset clears the core's status and its events
not yet captured in a snapshot, and sets no event of its own. The ``pclk`` side
sees the reset as SNAPSHOT_VALID low.

While the core is in reset (as seen by the ``pclk`` side), SNAPSHOT_VALID is 0
and no snapshot is loaded. The first snapshot completed after the core leaves
reset sets it again. An APB access never waits on another domain.

3.3 Flags
---------

FLAGS bits are set by events and cleared by writing 1 to them. If an event and
the clearing write meet on one bit in one cycle, the bit is set.

3.4 Reset of one domain
-----------------------

The effect of a reset of one domain alone on the registers of the lane skew
measure is given in the following table. The Sandbank-TR Specification,
section 6.3, gives the effect on the rest of the block.

============== ===================================== ===================================
Reset          Core (LANE_SKEW, warning, limit)      APB side (LANE_SKEW copy, FLAGS,
                                                     IRQ_ENABLE, CTRL image)
============== ===================================== ===================================
rst_core_n     LANE_SKEW clears, and a warning not   The copy holds its last value,
               yet raised is dropped. SKEW_LIMIT is  with SNAPSHOT_VALID 0, until the
               4 until the core loads the image      first snapshot after release.
               after release.                        FLAGS, IRQ_ENABLE and the image
                                                     are kept.
rst_laneN_n    A common strobe read in the two       Nothing changes. The next
               cycles before the reset is seen is    snapshots carry the held value.
               dropped. LANE_SKEW holds while the
               aligner is DOWN and clears when the
               search restarts. SKEW_LIMIT is kept.
rst_apb_n      LANE_SKEW and the measure run on.     The copy reads 0, FLAGS and
               The core takes SKEW_LIMIT 4 with the  IRQ_ENABLE clear, and the image
               defaults after release.               returns to SKEW_LIMIT 4. The next
                                                     snapshot carries the core's
                                                     LANE_SKEW again.
============== ===================================== ===================================

4. Events
=========

The events that set FLAGS are listed in the following table.

============== ====================================================================
Flag           Event
============== ====================================================================
OVERFLOW[n]    In ALIGNED, the head of lane n showed overflow at a common read.
UNDERFLOW[n]   In ALIGNED, the head of lane n showed underflow at a common read.
               Lane n's writer has then lapped its reader three times, while
               another lane's clock was stopped, and lane n has not run dry.
MISALIGN       In ALIGNED, the four strobes of a common read differed.
SKEW_ERROR     In SEARCH, two strobe waits of one lane in a row failed.
TONE_ACQUIRED  The acquisition state changed from ACQUIRE to TRACK.
TONE_LOST      The acquisition state changed from TRACK to ACQUIRE, for any cause
               but a core reset.
SKEW_WARN      A common strobe read gave a spread of SKEW_LIMIT or more. A lane
               reset seen in the two cycles after the read drops it.
============== ====================================================================

A reseed in TRACK (Sandbank-TR Specification, section 4.6) sets no flag. It
shows as a step of ``pll_phase`` at the slew limit after the window, and as a
change of TONE_PHASE.

5. Port timing
==============

Every input, clock inputs included, is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 4 fF. The budgets of the table in section 1 are the external
delays, and the Sandbank-TR Specification, section 10, derives the time that
each leaves inside the block.

6. Changes from release 1.0
===========================

Release 1.1 changes no port and keeps every field of release 1.0. Its changes
at the registers are given in the following table.

================ ========================== ====================================
Register         Release 1.0                Release 1.1
================ ========================== ====================================
ID               0x53540100                 0x53540101
CTRL             reset 0x00000007, [11:8]   reset 0x00000407, [11:8] SKEW_LIMIT
                 read as zero
IRQ_ENABLE       [11:0]                     [12:0], bit 12 enables SKEW_WARN
FLAGS            [11:0]                     [12] SKEW_WARN added
0x03C            unmapped, ``apb_pslverr``  LANE_SKEW, read-only
                 high
================ ========================== ====================================

Software written for release 1.0 that writes CTRL with zeros in [11:8] sets
SKEW_LIMIT to 0, and SKEW_WARN is then set at every common strobe read. Such
software should write CTRL with SKEW_LIMIT in [11:8] (4 for the default), or
read CTRL and write it back with only its own fields changed. SKEW_WARN raises
``apb_irq`` only when IRQ_ENABLE bit 12 is set, which it is not after an APB
reset.
