# Sandbank-TR

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. Four ADC lanes come in on their forwarded clocks
and leave as one 384-bit aligned word. An FFT-based tone estimator finds the
sampling phase from the aligned stream, and a Mueller-Muller loop on the
equalizer's symbols tracks it through a 12-bit phase word to the sampling PLL.
The block is one flat level, `sandbank_tr`, in ASAP7 at a 1.0625 GHz core
clock, with seven SRAM macros. Sign-off covers the functional and scan-shift
modes at SS and FF.

Release 2.0 is a power recovery in a new full-layer layout. Its function,
ports, registers (ID 0x53540101), clocks, modes and testbench are those of
release 1.1, which added the lane skew measure (Sandbank-TR Specification,
sections 3.5 to 3.7). Each SRAM clock passes its own clock gate, enabled in
the cycles of an access, and every register bank of 16 bits or more that
loads in fewer than about half of the workload's cycles sits behind a gate
whose enable is its load condition: the 32 elastic buffer entries, the
capture, FFT hold, band-edge and tone banks and the configuration and status
images, 69 gates in all (Sandbank-TR Specification, section 6.4). The trunk
gate of release 1.1 is gone, so no sink passes more than one gate. The
outline is 162.00 x 172.80 um, with the pin sides and order of 1.1. The
workload power is 63.0 mW, against the goal of at most 72 mW and 85.7 mW for
release 1.1.

Main holds release 2.0 with a mend of the lane reader. A lane's read side is
held in reset until the core has seen its writer's reset too, and every
reader is flushed to its writer's synchronized position when the aligner
leaves DOWN, so a reset pulse of any width, or one that only some domains
take, leaves no reader out of step (Sandbank-TR Specification, section 6.3).
A lane that waits at a strobe word no longer reads its head until the other
lanes are ready, and its wait fails on its synchronized occupancy, so no
register loads from a buffer entry that its writer is rewriting (section
3.3). `out_data` and `out_strobe` hold through a core reset. Ports, pins,
outline, registers and the ID are those of 2.0. Main's layout, run R22, is
signed off (SIGNOFF PASS, 28 checks) with 63.6 mW on the workload, and the
figures below name the run that gave them.

![Routed layout of main, run R22](runs/route.png)

## Releases

The releases are built from their own commits, each in a fresh clone with an
empty build folder, as given in the following table.

| Release | Commit | Built by | Layout run | State |
|---|---|---|---|---|
| 1.0 | ed0f47c | `make signoff` (layout of 37c77a6) | R13, again R18 | signed off, SIGNOFF PASS (29 checks) |
| 1.1 | 2589787 | `make signoff`, which builds 1.0, applies the functional ECO to its routed database and signs both off | R18 | signed off, SIGNOFF PASS (30 checks) |
| 2.0 | dad51e4 | `make signoff` (`SIGNOFF_FLAGS=--record` for its first run) | R21 | signed off, SIGNOFF PASS (28 checks), release bars SIGNOFF PASS (29 checks) |
| 2.0 with the lane reader mend | main (layout of e36574b, sign-off at 8cdd685) | `make signoff SIGNOFF_FLAGS=--record` | R22 | signed off, SIGNOFF PASS (28 checks), release bars SIGNOFF PASS (29 checks) |

Main builds its own design alone under `signoff/sandbank_tr.toml`, with the
lane skew patch of 1.1 folded into the RTL, testbench and lane runs. The ECO scripts of 1.1
(`scripts/eco_cones.py`, `scripts/eco_logic.tcl`, `scripts/spef_merge.py`,
`scripts/eco_route_check.tcl`, `eco/frozen_except.sh`) run at 2589787, whose
`make signoff` applies them, and stay in main outside the build as the
block's ECO flow for a later functional change; CI runs only the unit test of
`scripts/spef_merge.py`. Release 1.0 was signed off in run R13
(run record [runs/r13_release.rst](runs/r13_release.rst)) and release 1.1 in
run R18, one `make signoff` of 2589787 in 5 h 5 min on 8 threads (run record
[runs/r18_release11.rst](runs/r18_release11.rst)).

Release 2.0 was signed off in run R21, one `make signoff
SIGNOFF_FLAGS=--record` of dad51e4 in a fresh clone with an empty build
folder, in 2 h 49 min on 8 threads (run record
[runs/r21_release20.rst](runs/r21_release20.rst)). The lane reader mend was
laid out in run R22: the flow to detailed route in a fresh clone with an
empty build folder, then `make signoff SIGNOFF_FLAGS=--record` of e36574b in
a fresh clone on that build folder, which built the routed ECO, GDS, views
and every own check, and the whole sign-off run again at 8cdd685, whose
locked testbench judges closed-loop lock at the specification's bound (run
record [runs/r22_lane_reader.rst](runs/r22_lane_reader.rst)). The figures in
`runs/signoff.csv` are R22's. The power breakdown of 1.1 that chose the gates is run
record [runs/p01_power_breakdown.rst](runs/p01_power_breakdown.rst), the
first pass and clock-tree trials of 2.0 are
[runs/r19_first_pass_20.rst](runs/r19_first_pass_20.rst), and the release
candidate R20, which its session stopped in the routed ECO, is
[runs/r20_release20_candidate.rst](runs/r20_release20_candidate.rst). The
runs are listed in [runs/runs.rst](runs/runs.rst).

The targets of the specification are given in the following table against
release 2.0 (R21 at dad51e4) and main (R22).

| Target | Specification | Release 2.0: R21 at dad51e4 | Main: R22 |
|---|---|---|---|
| Workload power | at most 72 mW (goal of 2.0) | 63.0 mW, 38.4 mW of it in the SRAMs (30.0 mW of it the IR allowance), 7.6 mW clock network | 63.6 mW, 38.4 mW of it in the SRAMs (30.0 mW of it the IR allowance), 7.8 mW clock network, 2.8 mW leakage |
| Core clock, setup at SS | 941 ps | +13.1 ps (func and shift) | +9.2 ps (func), +12.4 ps (shift) |
| Hold at FF and SS, both modes | 0 ps or better | +5.6 ps at FF, +25.7 ps at SS | +5.1 ps at FF, +27.3 ps at SS |
| Die area | at most 29,600 um2 | 162.00 x 172.80 um = 27,994 um2 | 162.00 x 172.80 um = 27,994 um2 |
| Utilization ((cells + taps + macros) / core) | at least 56% | 58.22% | 58.41% |
| Clock skew and insertion per domain, both modes | 80 ps, 350 ps | clk_core 37.6 ps and 276.1 ps at SS, 29.8 ps and 186.2 ps at FF; lanes at most 16.8 ps and 154.1 ps; pclk 24.0 ps and 203.4 ps | clk_core 51.7 ps and 281.4 ps at SS, 39.5 ps and 187.8 ps at FF; lanes at most 25.7 ps and 161.1 ps; pclk 26.5 ps and 206.4 ps |
| Static IR drop per rail | at most 3% | 0.78% | 0.77% |
| Routing | no overflow, no violation | 0, 0 | 0, 0 |
| Clock gates open beyond need (own gate check) | none beyond the stated tolerance | 69 gates pass (SRAM gates 0 wasted cycles, bank gates within 12%), 3 of 3 held-open faults caught | 69 gates pass, 3 of 3 held-open faults caught |
| Testbench, 20 runs | all pass | pass | pass, with lock judged within 26,884 cycles of the seed |
| Coverage, lines and branches | 90% | pass | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20; the two survivors hold a gate open and are caught by the gate check | 26 of 30, 18 of 20; survivors in `tb/pending` |
| Four-state run | pass | pass | pass |
| Lane runs, 0 to 6 words, -200 to +200 ppm, crossing delays at their bounds | no overflow, underflow or misalignment; from 5 words SKEW_WARN at the first common strobe read or SKEW_ERROR with none | 1,130 of 1,130 on the RTL and on the final netlist, 9 of 9 faults caught | 1,130 of 1,130 on the RTL and on the final netlist, 9 of 9 faults caught |
| Reset pulses, rewritten head entries, overruns (own runs) | no reader out of step, no register loading a changing entry, resynchronization at every head position | - | 0 of 2,400 pulses failed, 0 of 64 paired runs diverged, 0 of 2,976 overrun cases failed; every planted fault caught |
| Lane clock stops outside a reset (own runs, run record B06) | outcome as the specification, section 3.1, gives it | - | 2,452 of 2,452 runs pass, 48,456 of 48,456 in the full plan; 5 of 5 faults caught |
| Timing loop, closed, lock and hold 40,000 cycles | every offset up to 200 ppm | 15 of 15, fault case caught | 15 of 15, lock at most 22,179 cycles after the seed, fault case caught |
| Underflow run | FLAGS, interrupt and clear of each lane | pass, both faults caught | pass, both faults caught |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | 2,060 cycles |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles | 6 cycles |
| Scan, floorplan and pin sides | 20 chains, planned sides | pass, 20 chains flushed on the final netlist | pass, 20 chains (8,700 flops) flushed on the final netlist |
| Gray buses, latest late against earliest early arrival | 650 ps delay, 200 ps bit-to-bit skew | 191.0 ps, 90.8 ps at SS and 98.0 ps, 44.8 ps at FF | 225.3 ps, 120.4 ps at SS and 114.5 ps, 60.2 ps at FF |
| SLVT share of cells | at most 35% | 21.75% | 22.10% |
| Sign-off, DRC, LVS, views | pass | pass | pass, views within 9.6 ps of flat timing at SS and 8.0 ps at FF |

## What is open

- The lane runs on the final netlist vary the crossing delays of the Gray
  pointers and buffer entries, but not of each lane's `write_ready` flag into
  the core, and no run varies that crossing (run record R22, section 6).
- In R22 lane 2's registers are clocked 11 to 32 ps before the other lanes',
  so the lane registers differ by 32.3 ps at SS (R21: 9.1 ps), inside the
  269.8 ps margin of the Sandbank-TR Specification, section 3.6.
- A lane clock that stops outside a reset is outside the lane conditions, and
  what follows is documented, not detected (Sandbank-TR Specification,
  sections 3.1 and 3.3; run record B06). With the lane's source held, a stop
  of about a multiple of 64 cycles can leave the lanes aligned on strobe
  words that many periods apart with no flag. With the source running, a
  stop of a multiple of 4D cycles can pass with no flag after up to three
  wrong words, after other stops fewer than a strobe period of mixed or torn
  words leave before the flag, and after a stop of 2D - 5 to 4D + 4 cycles
  (modulo 4D) up to 48 words of the new alignment are read up to 2,797 ps
  later than the deskew budget gives. The comment on the flush in
  `rtl/lane_read.v` says the jump is shorter than 2D, which holds only inside
  the lane conditions. It is left as it is, because a change to an RTL file
  moves the stage inputs of R22's layout.
- The hold repair after the clock tree inserts about 4,800 buffers, 2,656 of
  them in R19 on the inputs of the elastic entries, whose clock passes a gate
  and whose hold multiplexers are gone. A clock lead on each lane's free
  registers would move that repair to the 388 lane inputs. It was not tried
  (run record R19, section 3). R22's tree stage inserted 5,099.
- Six mutants of R22's draw survive the locked testbench, which drives no
  case that shows them. Two hold a clock gate open and change no output, and
  the gate check catches both. One never fails lane 0's strobe wait, and the
  reset runs catch it. One inverts a constant of a read side's index decode,
  and the overrun runs catch it at every head position but 0, where the copy
  equals the RTL. Of the control draw, one lets a window phase just below
  zero reseed the loop in TRACK, and the reseed runs catch it; the other
  releases lane 0's reset into the core past its synchronizer, and the
  reset release runs catch it. All six are listed in `tb/pending`.
- A CTRL write from software of release 1.0 sets SKEW_LIMIT to 0 (DR-30).
  The function of 1.1 is kept, so the weakness stays listed in `tb/pending`
  with the caution in the integration notes.
- The gate check counts a cycle as needed when a register behind the gate
  changes, so a held-open lane entry gate, whose entry then reloads new data
  every cycle, is caught by the testbench and not by its figures.
- The Liberty models keep an offset of about 8 ps at the ports timed against
  `clk_core` (release 1.1); in R22 they lie within 9.6 ps of flat timing at
  SS and 8.0 ps at FF, against 10 ps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, with wrappers for the SRAMs, clock gate and synchronizers, and behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/` | Self-checking top-level testbench, the four-state run, the underflow run and the open list (`tb/pending`), held exactly as locked |
| `model/` | Python reference model and the generator of the test vectors |
| `tests/` | Test vectors (`tests/cases/`), the Gray pointer check (`tests/gray/`), the clock gate check (`tests/gates/`), the lane runs (`tests/lanes/`), the reset pulse runs (`tests/resets/`), the paired entry-rewrite runs (`tests/rewrite/`), the overrun runs of one lane read side (`tests/overrun/`), the reseed runs of the tone unit (`tests/reseed/`), the reset release runs of every reset synchronizer (`tests/reset_release/`), the lane clock stop runs (`tests/stops/`), the closed-loop runs (`tests/loop/`), the scan flush (`tests/scan/`), the views read-back (`tests/views/`) and the fault cases of the routed checks (`tests/signoff_scripts/`) |
| `constraints/` | Timing constraints of the `func` and `shift` modes and of the scan ports |
| `flow/`, `scripts/` | Flow settings, the Tcl stages from floorplan to GDS, the own checks of the routed block, and the ECO scripts |
| `eco/` | Generator of the frozen exceptions of an ECO |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Runs table, run records, layout pictures and the recorded sign-off figures |

## Building and testing

The tools are those installed on the machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off and is needed for every
check. Build results go to `build/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model checks, the Gray pointer check, the four-state run, the
clock gate check, the reset runs, the reset release runs, the paired
entry-rewrite runs, the overrun runs, the reseed runs and the lane clock stop
runs with their fault modes, two sign-off runs of the function checks
(`signoff run --only lock,design,bench,coverage` and `signoff run --only
mutants`, each with its own output folder) and the flow from synthesis to
detailed placement, followed by the floorplan and scan check and `signoff
run --early` on the placed database. These parts run side by side, each into its own log
under `build/ci/`, and a table at the end names any part that failed. The
flow part sets the time of CI, most of it in the timing-driven passes of
global placement. In a fresh clone of a90e3cf with an empty build folder,
`make ci` passed all 19 parts in 1,191 s, as long as its flow part (19 min
50 s), against the aim of about 20 minutes. At 072ab23, without the two
parts of the lane clock stop runs, it took 851 s; every part ran slower
beside them, and global placement took 12 min 48 s against 8 min 40 s. The
package step of `.ci/run` was not timed.

`make` builds every stage to GDS. After detailed routing, the routed ECO
(`scripts/eco.tcl`) repairs setup and hold on the extracted routes, removes
every signal and clock wire and routes the block again inside the kept
global-route guides (`ECO_FREE = all`), and the final views and GDS are built
from its database. `ECO_FREE = touched` routes only the nets of changed cells
and the scan-enable nets again, as up to R21. `make signoff` does the same and then runs the whole `signoff run`
in both modes beside the project's own checks: the four-state run, the clock
gate check with its held-open faults (`make test-gates`), the scan flush of
every chain, skew and insertion per domain for the free, gated and SRAM
sinks in both modes at SS and FF, the Gray-bus report, SLVT share,
utilization and die area (`make check-routed`), the fault cases of these
checks, the lane runs with crossing delays on the RTL and on the final
netlist (`make test-lanes`, `make test-lanes-netlist`), the reset pulse runs
the reset release runs, the paired entry-rewrite runs, the overrun runs,
the reseed runs and the lane clock stop runs with their fault modes (`make
test-resets`, `make test-reset-release`, `make test-rewrite`, `make
test-overrun`, `make test-reseed`, `make test-stops`), the closed-loop runs
of the timing loop (`make test-loop`), the underflow run (`make
test-underflow`), the hand-off views with their read-back (`make
check-views`) and the size of each unit (`make units`). `make cts-trial`
gives the clock-tree trial on the placed tree, and `make tree-picture` a
picture of the trees with the clock gates marked. The threshold-swap ECO
(`scripts/eco_swap.tcl`, `make build/flow/6_swap.odb`) is kept outside the
chain.

`make signoff` splits the machine: the checks that need no layout run on
cores 8 to 14 while the block is built on cores 0 to 7; then the sign-off run
takes cores 0 to 7 and the layout checks cores 8 to 14, in four groups side
by side (scan flush, lane runs, routed checks and units, views), the checks
of each group one after the other.
