=====================================
Sandbank-TR Integration
=====================================

1. Design
=========

Sandbank-TR (``sandbank_tr``) is the lane alignment and timing-acquisition
front end of a 100G coherent-lite receiver DSP. It is delivered as one flat
hard block in ASAP7 with seven SRAM macros. Four ADC lanes enter on the west
edge with their forwarded clocks, and the 384-bit aligned word leaves on the
east edge. The equalizer's symbols enter on the east edge, and the 12-bit phase
word for the sampling PLL leaves on the north edge. The APB port, the scan
ports, the core clock and the core reset are on the south edge. The function,
the ports and the registers are specified in the Sandbank-TR Specification and
the Sandbank-TR Interface. This document gives what the chip needs to place,
connect, clock, power and test the block.

Release 2.0 is a new layout of the function of release 1.1, with the SRAM
clocks and the register banks that load seldom behind clock gates, a smaller
outline and the same pins, pin sides and pin order (section 12). The lane
reader mend on top of 2.0 keeps its ports, pins and outline. Its layout, run
R22, is the layout of main, and the figures of this document are those of
R22 unless a section names R21 or release 1.1.

Every measured figure names the run that gave it. R21 is the release run of
2.0, one ``make signoff`` in a clean clone of commit dad51e4 with an empty
build folder. R22 is the layout of 2.0 with the lane reader mend. Its flow
from synthesis to detailed route ran in a fresh clone with an empty build
folder, with the stage inputs of commit 39123ac. The routed ECO, which routes
every net again inside the kept global-route guides, the GDS, the hand-off
views and the block's own layout checks were then built by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e36574b on
that build folder, whose stage records matched the inputs of e36574b for
every stage up to detailed route. The outline, macro and pin figures of
section 2 come from R22's floorplan database, which the later stages keep,
and equal those of R21.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle with its origin at the lower-left corner of the die.
Its figures are given in the following table.

==================== ================================================= =====
Figure               Value                                             Run
==================== ================================================= =====
Die                  162.000 x 172.800 um                              R22
Core                 157.680 x 168.480 um, (2.160, 2.160) to           R22
                     (159.840, 170.640) um
Core margin          2.160 um on every side                            R22
Rows                 624 rows of 0.270 um, site width 0.054 um         R22
SRAM macros          three in a row along the north core edge, four    R22
                     along the south core edge
==================== ================================================= =====

The die is that of the flow settings, and the core height is 1.07 times its
width. Release 1.1 had a die of 168.480 x 174.960 um. The lane column is
6.48 um narrower and the middle band 2.16 um lower, since the gated elastic
entries lost their hold multiplexers.

The SRAM macros are placed as given in the following table, in R22's
floorplan database.

=================== ================== ====== ====================== ==========
Macro               Master             Orient Lower left to upper    Pins
                                              right (um)
=================== ================== ====== ====================== ==========
``u_cap_x``         fakeram7_64x256    R180   (22.032, 123.624) to   east
                                              (55.282, 170.424)
``u_fft_x0``        fakeram7_128x64    R180   (66.096, 149.016) to   east
                                              (82.816, 170.616)
``u_fft_x1``        fakeram7_128x64    MX     (99.036, 149.016) to   west
                                              (115.756, 170.616)
``u_cap_y``         fakeram7_64x256    MY     (22.032, 2.160) to     east
                                              (55.282, 48.960)
``u_fft_y0``        fakeram7_128x64    MY     (66.096, 2.160) to     east
                                              (82.816, 23.760)
``u_fft_y1``        fakeram7_128x64    R0     (99.036, 2.160) to     west
                                              (115.756, 23.760)
``u_tone``          fakeram7_64x256    R0     (126.576, 2.160) to    west
                                              (159.826, 48.960)
=================== ================== ====== ====================== ==========

2.2 Pins
--------

Every signal port has one pin, a rectangle 0.024 um wide and 0.2 um deep at
the die edge, centred on a routing track. Pins on the west and east edges are
on M4, and pins on the north and south edges are on M5. Within a group the
ports are spread evenly in the order listed, from south to north on the west
and east edges and from west to east on the north and south edges. Buses run
in bit order, bit 0 first. The groups are given in the following table, with
the pin centres of R22's final database.

====== ===== ============================================== ==================== ==============
Edge   Layer Ports, in order                                Span of centres (um) Run
====== ===== ============================================== ==================== ==============
west   M4    ``lane3_data[0:47]``, ``lane3_strobe``,        y 2.412 to 51.036    R22
             ``lclk3``, ``rst_lane3_n``,
             ``lane3_data[48:95]``
west   M4    lane 2, in the same order                      y 51.468 to 85.932   R22
west   M4    lane 1, in the same order                      y 86.316 to 121.068  R22
west   M4    lane 0, in the same order                      y 121.500 to 170.412 R22
east   M4    ``out_data[0:383]``, ``out_valid``,            y 2.268 to 86.268    R22
             ``out_strobe``
east   M4    ``sym_valid``, ``sym_dec[0:31]``,              y 86.652 to 170.364  R22
             ``sym_soft[0:127]``
north  M5    ``pll_phase[0:11]``                            x 117.612 to 157.980 R22
south  M5    ``scan_in[0:19]``, ``scan_out[0:19]``,         x 3.036 to 76.092    R22
             ``scan_en``, ``scan_mode``
south  M5    ``clk_core``                                   x 80.988             R22
south  M5    ``rst_core_n``                                 x 83.484             R22
south  M5    ``pclk``, ``rst_apb_n``, ``apb_psel``,         x 85.452 to 159.372  R22
             ``apb_penable``, ``apb_pwrite``,
             ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
             ``apb_prdata[0:31]``, ``apb_pready``,
             ``apb_pslverr``, ``apb_irq``
====== ===== ============================================== ==================== ==============

Each lane has a band of the west edge next to its own logic, lane 0 at the top.
The bands are y 121.230 to 170.640 um (lane 0), 86.130 to 121.230 um (lane 1),
51.300 to 86.130 um (lane 2) and 2.160 to 51.300 um (lane 3). The lane clock
pins lie mid-band, at y 145.932, 103.692, 68.700 and 26.748 um for ``lclk0`` to
``lclk3``. The pin count, sides, layers and order are those of release 1.1,
and only the positions moved with the outline.

3. Layers and keep-outs
=======================

The block routes its signals on M2 to M7 and its clocks on M4 to M7. Its power
grid has rails on M1 and M2 under the standard-cell rows, straps on M5, M6 and
M7 over the whole core, and finer M5 straps over the SRAMs, whose own supply
rails are on M4. The abstract of the block obstructs M1 to M7 over the whole
outline, so the chip may route over the block on M8 and M9 only. R22 has no
wire of its own on M8 or M9. The use of each layer is given in the following
table.

===== ========== ============================================================ ======================
Layer Direction  Use inside the block                                         Free to the chip over
                                                                              the block
===== ========== ============================================================ ======================
M1    vertical   cell pins, VDD and VSS rails of 0.018 um under the rows      no
M2    horizontal signals, VDD and VSS rails of 0.018 um                       no
M3    vertical   signals                                                      no
M4    horizontal signals and clocks, west and east pins, SRAM pins and SRAM   no
                 supply rails
M5    vertical   signals and clocks, north and south pins, straps of 0.120 um no
                 with a VDD and VSS pair every 5.4 um (every 2.7 um over the
                 SRAMs)
M6    horizontal signals and clocks, straps of 0.288 um with a pair every     no
                 5.4 um
M7    vertical   signals and clocks, straps of 0.544 um with a pair every     vias onto the supply
                 10.8 um, which are the supply pins                           pins only
M8    horizontal not used                                                     yes
M9    vertical   not used                                                     yes
===== ========== ============================================================ ======================

Inside the block each SRAM keeps a halo of 2.16 um, and the standard cells
keep the core margin of 2.16 um from the die edge. No halo outside the outline
was set or checked for the block. Because M4 and M5 are obstructed inside the
outline, the chip must reach every signal pin from outside the die edge.

4. Clocks
=========

4.1 Clock ports
---------------

The block has six clock ports, listed with their constraints in the following
table. The periods and uncertainties are those of the Sandbank-TR
Specification, section 10.1.

============ ================= ============== ============= ================== ================
Clock        Pin               Period (func)  Period        Setup uncertainty  Hold uncertainty
                                              (shift)       (func)
============ ================= ============== ============= ================== ================
clk_core     south, x 80.988   941.0 ps       10 ns         28.3 ps            8 ps
lclk0..3     west, mid-band    999.8 ps       10 ns         30 ps              8 ps
pclk         south, x 85.452   10 ns          10 ns         300 ps             8 ps
============ ================= ============== ============= ================== ================

In the ``shift`` mode the setup uncertainty is 300 ps on every clock. The lane
clocks share the frequency of the sampling PLL, steered within 200 ppm, and
their constraint takes the fastest period. No phase relation between the
clocks is needed, because every crossing inside the block is synchronized.
The chip balances each clock only against the partners of its own interfaces.

Inside the block 69 clock gates stop the clocks of the SRAMs and of the
register banks that load seldom. None has a port or a clock of its own, and
``scan_en`` is the test enable of every one, so the gated clocks run in the
``shift`` mode (section 12).

4.2 Insertion delay
-------------------

Insertion delay is counted from the ideal edge at the clock port, with the
``BUFx4_ASAP7_75t_R`` that drives the port in the constraints. Late arrivals
carry the derate of 1.05 and early arrivals that of 0.95. The insertion of a
domain is its latest late arrival, and its skew is the spread of the late
arrivals over every clock pin of the domain (registers, registers behind the
clock gate and SRAM clock pins). The first stage is the arrival at the inputs
that the clock pin drives, so it holds the driver's delay and the pin's wire.
The figures at SS are given in the following table, in ps. They come from the
block's own clock-tree check of R22 (``make check-routed``) in the ``func``
mode, and the ``shift`` mode gave the same figures at both corners.

========================= ====== ===== ========= ========= ========= ====== ========= =========
Clock (SS, R22)           Sinks  First Late min  Late mean Insertion Skew   Early min Early max
                                 stage
========================= ====== ===== ========= ========= ========= ====== ========= =========
clk_core, all sinks       4,859  41.5  229.7     247.5     281.4     51.7   199.7     244.6
clk_core, free registers  1,548  -     229.7     236.8     248.7     19.0   199.7     214.4
clk_core, gated sinks     3,304  -     237.5     252.5     281.4     43.9   205.3     244.6
clk_core, SRAM clock pins 7      -     239.3     254.0     269.2     29.9   209.6     235.8
lclk0                     904    14.0  142.7     147.6     153.6     10.9   121.3     131.3
lclk1                     904    15.8  147.9     153.2     161.1     13.1   125.8     136.4
lclk2                     904    15.1  126.9     146.3     152.5     25.7   108.1     129.4
lclk3                     904    15.0  144.9     148.7     154.4     9.5    123.8     132.9
pclk                      303    50.1  179.9     191.1     206.4     26.5   156.8     177.3
========================= ====== ===== ========= ========= ========= ====== ========= =========

The figures at FF, from the same check, are given in the following table.

========================= ====== ===== ========= ========= ========= ====== ========= =========
Clock (FF, R22)           Sinks  First Late min  Late mean Insertion Skew   Early min Early max
                                 stage
========================= ====== ===== ========= ========= ========= ====== ========= =========
clk_core, all sinks       4,859  26.7  148.3     164.3     187.8     39.5   129.3     163.5
clk_core, free registers  1,548  -     148.3     155.0     168.4     20.1   129.3     145.4
clk_core, gated sinks     3,304  -     156.9     168.6     187.8     30.9   135.9     163.5
clk_core, SRAM clock pins 7      -     155.1     164.4     174.5     19.3   135.6     152.7
lclk0                     904    7.5   91.5      97.0      104.4     12.9   79.0      90.2
lclk1                     904    8.6   95.8      101.1     108.8     13.0   82.5      93.8
lclk2                     904    8.1   84.4      95.8      100.7     16.4   72.7      86.6
lclk3                     904    8.1   94.5      97.7      104.2     9.7    81.3      90.1
pclk                      303    31.6  114.7     124.9     139.1     24.4   100.6     119.7
========================= ====== ===== ========= ========= ========= ====== ========= =========

Every domain and group met the specification's limits of 350 ps insertion and
80 ps skew in R22, in both modes at SS and FF. The budgets of the symbol, output, phase, APB and scan ports count from
a reference register of the block whose arrival is nearest the mean arrival of
its clock (section 5). The chip meets those budgets as written when it clocks
its own registers on these interfaces at that same arrival. The Liberty models
of section 9 carry the insertion in their arcs, so a timer of the chip that
reads them accounts for any difference itself.

5. Port budgets
===============

The budgets are the external delays of the block's constraints, the part of
each path that lies outside the block. For an input the maximum is the latest
arrival at the pin after the clock edge. For an output it is the time that the
path outside the block takes, with the setup of the register that captures it.
The minimum is 0 ps on every port. Each budget counts either from the clock edge at a
clock pin or from the mean arrival at the block's registers (section 4.2). The
budgets are given in the following table, with the time that each leaves inside
the block in the ``func`` mode from the Sandbank-TR Specification, section
10.3.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 8 6 18 26

   * - Ports
     - Dir.
     - Clock
     - Max
     - Min
     - Counts from
     - Inside the block (func)
   * - ``laneN_data``, ``laneN_strobe``
     - in
     - lclkN
     - 450 ps
     - 0 ps
     - ``lclkN`` pin (func), mean arrival (shift)
     - 519.8 ps plus the lane tree insertion
   * - ``sym_soft``, ``sym_dec``, ``sym_valid``
     - in
     - clk_core
     - 470 ps
     - 0 ps
     - mean arrival
     - 442.7 ps
   * - ``out_data``, ``out_valid``, ``out_strobe``
     - out
     - clk_core
     - 400 ps
     - 0 ps
     - mean arrival
     - 512.7 ps
   * - ``pll_phase``
     - out
     - clk_core
     - 510 ps
     - 0 ps
     - mean arrival
     - 402.7 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - pclk
     - 4 ns
     - 0 ns
     - mean arrival
     - 5.7 ns, and 1.7 ns from an input to ``apb_prdata``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - pclk
     - 4 ns
     - 0 ns
     - mean arrival
     - 5.7 ns
   * - ``scan_in``, ``scan_out``
     - both
     - clock of the chain
     - 300 ps
     - 0 ps
     - mean arrival
     - both modes

The same budgets apply in the ``shift`` mode, where every clock runs at
100 MHz. There the lane ports count from the mean arrival like the other
ports, because no lane word is captured while the chains shift. A scan port is
timed on the clock of the register at its end of the chain (section 8).

A lane word may therefore change at the pins from the rising edge of its
``lclkN`` at the pin and must be stable 450 ps after that edge. Hold at the lane
input registers is met inside the block, whose lane inputs carry delay cells
of about the lane tree's insertion. Because every minimum is 0 ps, the chip's
own paths must cover the hold time of the chip's registers that capture the
block's outputs.

The reset pins (``rst_core_n``, ``rst_apb_n``, ``rst_lane0_n`` to
``rst_lane3_n``) are asynchronous and need no timing against any clock. Inside
the block each is bounded at 650 ps to its synchronizers, with no hold check.
``scan_en`` and ``scan_mode`` are static in each mode. ``apb_paddr[1:0]`` are
not decoded and have no timing.

Every budget assumes that each input, clock inputs included, is driven by
``BUFx4_ASAP7_75t_R`` and that each output carries 4 fF. A weaker driver or a
larger load must be timed at the chip with the block's Liberty models.

The chip must also keep the conditions of the Sandbank-TR Interface, sections
1.1 and 1.2. The four lane clocks share one frequency within 200 ppm, and the
lane skew between the strobe words at the pins must not exceed four words at
the default elastic depth of 8. The aligned output has no back pressure. The
4 fF load of ``pll_phase`` leaves its route across the die to the PLL side
(Sandbank-TR Specification, section 10.2).

6. Resets
=========

Every reset is active low. It asserts asynchronously into a two-flop reset
synchronizer in each domain that observes it, followed by a two-flop level
synchronizer. All other flops that need a reset have a synchronous one, so a
reset takes effect only while the clock of its domain runs, two to three
cycles of the observing clock after the pin falls. With ``scan_mode`` high the
reset synchronizers are bypassed and the pins act directly. A low pulse of at
least 1 ns on a reset pin is a reset, and it resets every domain that
observes the pin in full (Sandbank-TR Specification, section 6.3). The effect of each
reset alone is given in the following table, from the Sandbank-TR
Specification, section 6.3.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
``rst_core_n``  The aligner goes to DOWN, every lane buffer restarts, the
                acquisition engine restarts in ACQUIRE, and the loop's
                integrator and pipeline clear. ``pll_phase`` takes the step
                already in the accumulator and then holds. Symbols are ignored
                and ``out_valid`` is low, while ``out_data`` and
                ``out_strobe`` hold. After release the core loads the
                whole configuration image from the APB side.
``rst_laneN_n`` Lane N stops writing and its buffer restarts. The aligner goes
                to DOWN and discards the other lanes, and the acquisition
                returns to ACQUIRE. The phase word keeps ramping at the last
                frequency. After release the strobe search restarts on all
                four lanes.
``rst_apb_n``   The registers return to their defaults, FLAGS clears and
                ``apb_pready`` is low. After release the core takes the
                default configuration. The core keeps running.
all together    As above, and the phase accumulator and ``pll_phase`` clear to
                zero. This clear and the clear of the handshake toggles take
                place only while ``rst_core_n`` and ``rst_apb_n`` are both low.
=============== ===============================================================

No port accepts a transfer while the logic behind it is in reset. The order at
power-up is as follows.

1. Start every clock (``clk_core``, ``lclk0`` to ``lclk3`` and ``pclk``) with
   ``scan_en`` and ``scan_mode`` low.
2. Hold every reset low together until every observing domain has seen it,
   so that ``pll_phase`` clears to zero. At three cycles of the observing
   clock (Sandbank-TR Specification, section 6.3) that is 30 ns of ``pclk``.
   The testbench holds them for 60 ns.
3. Release ``rst_apb_n`` and ``rst_core_n``. The specification sets no order
   between them, and the testbench releases ``rst_apb_n`` first. Then program
   the registers over APB. A write to CTRL also sets SKEW_LIMIT (section 11).
4. Release the lane resets, in any order, once the lane clocks run. The strobe
   search starts when all four lanes are out of reset and ALIGN_ENABLE is set.

A reset of one domain alone may be applied at any time later, as in the table.
``pll_phase`` is zero after power-up and holds through a core reset alone.

7. Power
========

The block has one supply domain, with the nets VDD and VSS. Its supply pins
are the M7 straps of its grid, each 0.544 um wide and running the height of
the core from y 2.151 to 170.649 um, 10.8 um apart for each net, with VSS
5.4 um from VDD. In R22 VDD has 15 straps, from x 8.288 um, and VSS has 15,
from x 2.888 um (left edges). The chip should connect every strap, because the
IR-drop figure below assumes an ideal supply on every pin shape. M8 straps of
the chip, crossing the M7 straps, reach all of them. Inside the block the M7
straps connect down through M6 and M5 to the M2 and M1 rails, and the SRAMs'
M4 rails connect to M5 straps over each macro.

The sign-off limit is 3% static IR drop per rail at SS (0.63 V, 100 C), and
the part that the block does not take is left to the chip's grid. The block's
share of that limit and its power are given in the following table.

===================================== ============================== =======
Figure                                Value                          Run
===================================== ============================== =======
Static IR drop, VDD, SS               0.75% (4.70 mV)                R22
Static IR drop, VSS, SS               0.77% (4.82 mV)                R22
Left to the chip's grid, worst rail   2.23% (14.08 mV)               R22
Power of the sustained workload       63.6 mW                        R22
(``func``, SS)
of which SRAM macros                  38.4 mW                        R22
of which clock network                7.8 mW                         R22
of which leakage                      2.8 mW                         R22
===================================== ============================== =======

The worst drop on VDD lies at the SRAM ``u_fft_x0`` (74.456, 159.816 um), and
the worst drop on VSS at the SRAM ``u_fft_y0`` (74.456, 12.576 um). The power
comes from the activity of the testbench's sustained workload run without cell
delays, so glitch power is left out. The SRAM macros have no power model
beyond what their Liberty view and the sign-off configuration state, so the
macro power and the IR drop are estimates.

8. Scan
=======

The block has 20 scan chains, built per clock domain after placement, so that
no chain crosses a domain and no lock-up latch is needed. Reset synchronizer
flops and the first stage of every synchronizer are left out of the chains.
The scan ports are given in the following table.

=================== ===== ==============================================================
Port                Dir.  Function
=================== ===== ==============================================================
``scan_en``         in    shift enable of every scan flop, and test enable of every
                          clock gate
``scan_mode``       in    bypasses the reset synchronizers, so the reset pins act
                          directly
``scan_in[19:0]``   in    chain inputs, ``scan_in[c]`` feeds chain c
``scan_out[19:0]``  out   chain outputs, ``scan_out[c]`` follows the last flop of chain c
=================== ===== ==============================================================

Two modes are constrained and signed off. In the ``func`` mode ``scan_en`` and
``scan_mode`` are low, and the value of ``scan_out`` is not specified. In the
``shift`` mode both are high and every clock runs at 100 MHz. No other setting
of the two controls is constrained. The chains are given in the following
table. A chain marked inverting gives at ``scan_out`` the complement of the
bit shifted into ``scan_in``.

============ ========== ============== ==========
Chains       Clock      Length (R22)   scan_out
============ ========== ============== ==========
0            lclk0      451 flops      inverting
1            lclk0      450 flops      true
2            lclk1      451 flops      inverting
3            lclk1      450 flops      true
4            lclk2      451 flops      inverting
5            lclk2      450 flops      true
6            lclk3      451 flops      inverting
7            lclk3      450 flops      true
8            pclk       284 flops      true
9 to 18      clk_core   438 flops each true
19           clk_core   432 flops      true
============ ========== ============== ==========

The chains hold 8,700 flops in R22, none over the limit of 1,000, every gated
register among them. Every clock gate takes ``scan_en`` as its test enable,
so each gated register shifts with its chain. The order of the flops, and with
it the inversion of a chain, is set by the stitching of each run, so the test
program must take both from the netlist of the release. The lengths and
inversions above are those that the flush of R22's final netlist measured
(``make test-scan``).

9. Hand-off views
=================

``make views`` writes the hand-off views to ``build/views`` from the final
database, one session for each mode and corner. ``make check-views`` reads them
back with ``tests/views/run.sh``, KLayout for the layout and OpenSTA for the
timing. The files are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - File
     - Content
     - Check
   * - ``final.gds``
     - layout of the block
     - KLayout: one top cell, bounding box and die boundary equal to the die,
       a label and a pin shape for every signal pin
   * - ``sandbank_tr.lef``
     - abstract, class BLOCK, signal pins, VDD and VSS on M7, M1 to M7
       obstructed
     - name, size and every signal pin's edge, layer and shape against the
       database and the GDS
   * - ``sandbank_tr_func_ss.lib``, ``sandbank_tr_func_ff.lib``,
       ``sandbank_tr_shift_ss.lib``, ``sandbank_tr_shift_ff.lib``
     - Liberty timing model of each mode at SS and FF
     - OpenSTA: the model in a wrapper against the flat netlist with its
       parasitics, every port, 10 ps tolerance
   * - ``sandbank_tr_func.sdc``, ``sandbank_tr_shift.sdc``
     - the block's constraints of each mode, as applied
     - read by the model sessions, not checked on their own
   * - ``final.v``
     - netlist
     - ports against the abstract and the database
   * - ``final.spef``
     - parasitics of SS and FF alike: the platform's extraction rules have
       one process corner, and sign-off's extraction of SS, TT and FF is
       one file too
     - read by the flat side of the timing check

The views were built from R22's final database in R22's ``make signoff`` and
read back (``make check-views``). The layout check passed with no miss: the LEF
size and the GDS bounding box equal the die of 162.000 x 172.800 um, and all
1,083 signal pins lie on their planned edges and layers. The timing check
passed in both modes at SS and FF. No port differs by more than 9.6 ps at SS
or 8.0 ps at FF, and the differences (model less flat) of the main port
figures at SS are given in the following table. The fault mode of the check,
run on R13's final database, caught its four faults (a LEF pin moved off its
edge, a setup arc removed, an output renamed and a clock-to-output 50 ps
slower). It was not run on R21's or R22's.

================== =============== ==================
Figure             Difference      Port
================== =============== ==================
APB setup          -9.6 ps         ``apb_paddr[10]``
scan setup         -9.6 ps         ``scan_in[8]``
APB hold           +9.5 ps         ``apb_pwdata[10]``
symbols setup      -7.6 ps         ``sym_soft[119]``
out_data c2q_min   +7.4 ps         ``out_data[290]``
APB in2out_max     -1.7 ps         ``apb_paddr[5]``
================== =============== ==================

The views written at 6da252a, in R12's ``make signoff``, missed on six
port figures at SS by up to 11.6 ps (``scan_in[1]``, ``apb_paddr[5]``). Those
models timed each data input from an ideal ramp at the pin, so that a long
port net came out slower than with the real driver. The writer now keeps the
driving cell of the constraints on each data input while the model is
characterised, and takes its delay into the model pin's capacitance off the
arcs.

The GDS holds the SRAM macros (``fakeram7_64x256`` and ``fakeram7_128x64``) as
empty cells, because the platform has no layout for them. The hand-off
constraints refer to register clock pins inside the block, so they serve the
flat netlist and not the chip's own constraints. The known limits of the
Liberty models are given in the following table, with what the chip must
allow for.

====================================== ================================================================
Limit                                  What the chip must allow for
====================================== ================================================================
Nominal delay arcs                     The delay arcs hold nominal delays, and the setup and hold arcs
                                       carry the block's derates of 5% on cells and nets (10% on the
                                       SRAMs). The chip must derate the delay arcs with its own
                                       on-chip variation.
Minimum clock-to-output                Each delay arc has a min-delay twin from the earliest arrival at
                                       the output, at the output's own load. An arc without an earliest
                                       arrival (a hold false path) keeps its late table for both.
Port driver                            The ``BUFx4_ASAP7_75t_R`` of the constraints is taken off every
                                       arc. Data inputs are characterised with it on their routed net,
                                       clock inputs with its slew alone. With another driver the input
                                       figures moved by -4.2 to +3.5 ps against flat timing (BUFx2 to
                                       BUFx24, on R11's routed ECO database).
Untimed scan ports in ``shift``        The ``shift`` models of R22 have no arcs on ``scan_in[1]`` to
                                       ``scan_in[5]``, ``scan_in[7]``, ``scan_in[10]`` to
                                       ``scan_in[18]``, ``scan_out[0]``, ``scan_out[2]`` to
                                       ``scan_out[8]``, ``scan_out[10]`` to ``scan_out[13]`` and
                                       ``scan_out[15]`` to ``scan_out[17]``, whose chain ends lie
                                       behind a clock gate, because OpenSTA passes no edge through a
                                       gate with its test enable held high. The read-back does not compare them, and
                                       sign-off times these paths flat.
Clock-timed ports                      Figures against ``clk_core`` read about 8 ps pessimistic for
                                       setup and clock-to-output, because the clock input is still
                                       characterised without its driver.
Supply pins                            VDD and VSS are plain input pins in the models, not pg_pins.
SRAM timing                            The SRAMs have a typical view only, so every figure through an
                                       SRAM is an estimate.
====================================== ================================================================

10. Open items
==============

R22's final database passed the whole sign-off run, SIGNOFF PASS with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults
and record, which that run wrote), as R21's did. Utilization is 58.41% in
R22, and the block's area check passes. The following items are open.

* Sign-off does not time ``scan_en``, since it is static in each mode, and
  the chip must hold it so. The flow holds it to a bound of 900 ps of its
  own, which R22's final database meets with +8.3 ps at SS
  (``u_apb_regs/status_pll_phase[3]``).
* The clock-input offset of the Liberty models given in section 9.

11. Release 1.1
===============

Release 1.1 adds a measure of the lane skew and a margin warning, so that a
board whose skew lies near or beyond the deskew range can be told from a good
one. It is built as a functional ECO on the routed database of release 1.0.
It changes no port, pin, clock, reset or timing constraint, and the chip
connects it as release 1.0. Its sign-off compares the ports, pins, outline
and placement with the final database of release 1.0.

The changes that the chip's software sees are given in the following table,
from the Sandbank-TR Interface, section 6.

================ ===========================================================
Item             Release 1.1
================ ===========================================================
ID               reads 0x53540101
LANE_SKEW        new read-only register at 0x03C, the largest offset of each
                 lane in lane words since the aligner last left DOWN, 4 bits a
                 lane
SKEW_WARN        FLAGS bit 12, set when one common strobe read shows a spread
                 of SKEW_LIMIT or more, with its enable in IRQ_ENABLE bit 12
SKEW_LIMIT       CTRL[11:8], default 4, so CTRL resets to 0x00000407
0x03C            answers without ``apb_pslverr``, and offsets from 0x040
                 still answer with it
================ ===========================================================

Software written for release 1.0 that writes CTRL with zeros in [11:8] sets
SKEW_LIMIT to 0, and SKEW_WARN is then set at every common strobe read, about
every 64 ns. Such software must write SKEW_LIMIT with the other CTRL fields,
or read CTRL and write it back with only its own fields changed. At the
default limit the warning is never set at two words of lane skew or less, and
at five words or more it is set at the first common strobe read or the search
fails with SKEW_ERROR (Sandbank-TR Specification, section 3.7). A board that
meets the skew condition of section 5 can still show SKEW_WARN at three or
four words.

The hand-off views of release 1.1 are built from the ECO database by
``make eco-views`` into ``build/eco/views``, with the scripts and the read-back
of release 1.0 (section 9). The views for the chip come from run R18, the
release run of 1.1 (one ``make signoff`` from a clean checkout), whose ECO
database passed its own sign-off: GDS and LEF pass, and the four Liberty
models lie within 8.4 ps of flat timing at SS and 6.7 ps at FF at every port,
against 10 ps, as in run R17, whose ECO database is the same layout. The
abstract keeps the outline, pins and pin order of release 1.0, which the
ECO's sign-off holds frozen.

12. Release 2.0
===============

Release 2.0 keeps the function, the ports, the registers and the ID
(0x53540101) of release 1.1, so the chip's software sees no difference. What
changes for the chip is given in the following table.

================== ==========================================================
Item               Release 2.0
================== ==========================================================
Outline            die 162.000 x 172.800 um (27,994 um2), in place of
                   168.480 x 174.960 um (section 2.1)
Pins               the same ports, sides, layers and order, at positions
                   scaled to the new edges (section 2.2)
Macros             the same rows and orientations, moved with the outline
Clock gating       69 clock gates inside the block (Sandbank-TR
                   Specification, section 6.4). Every gate takes
                   ``scan_en`` as its test enable, so all of them are open in
                   the ``shift`` mode and every gated register shifts with its
                   chain. ``clk_acq`` and its trunk gate are gone.
Clock insertion    at most 281.4 ps for clk_core, 161.1 ps for a lane clock
                   and 206.4 ps for pclk at SS in R22 (1.1: 320.2, 105.5 and
                   143.9 ps)
Power              63.6 mW on the sustained workload in R22 (1.1: 85.7 mW),
                   38.4 mW of it in the SRAMs with their 30 mW allowance
                   for IR
================== ==========================================================

The lane clocks now reach a gate before each elastic entry, so their
insertion grew by about 55 ps at SS. The lane interfaces are timed at the
lane clock pin, and the Liberty models of the block carry the insertion in
their arcs, so the chip needs no change for it.

