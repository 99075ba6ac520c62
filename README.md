# Sandbank-TR

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. Four ADC lanes come in on their forwarded clocks
and leave as one 384-bit aligned word. An FFT-based tone estimator finds the
sampling phase from the aligned stream, and a Mueller-Muller loop on the
equalizer's symbols tracks it through a 12-bit phase word to the sampling PLL.
The block is one flat level, `sandbank_tr`, in ASAP7 at a 1.0625 GHz core
clock, with seven SRAM macros. Sign-off covers the functional and scan-shift
modes at SS and FF.

![Routed layout of sandbank_tr](runs/route.png)

Release 1.0 is the commit that carries this README. Its layout is run R11, one `make
signoff` in a fresh clone (run record
[runs/r11_release.rst](runs/r11_release.rst)), and the whole sign-off run gave
SIGNOFF PASS in the `func` and `shift` modes at SS and FF, with 29 checks
passed. All own checks passed on the final database but one: the Liberty models of the hand-off views differ from flat timing by more than 10 ps on six port figures at SS (listed in `signoff/pending`), so the block is signed off by the `signoff` command and the views carry that one listed miss. The table below gives the targets of the
specification against the results of R11, or of the run named. The runs are
recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | +11.5 ps (func), +26.0 ps (shift), routed and extracted | R11 |
| Hold at FF and SS, both modes | 0 ps or better | +2.3 ps at FF, +9.4 ps at SS | R11 |
| Placed standard cells | about 69,000 | 68,601 (65,117 at synthesis) | R11 |
| Standard-cell area | about 9,500 um2 | 9,509.5 um2, macros 6,112.9 um2 | R11 |
| Die area | at most 29,600 um2 | 168.48 x 174.96 um = 29,477 um2 | R11 |
| Utilization ((cells + taps + macros) / core) | at least 56% | 56.17% | R11 |
| SLVT share | at most 35% | 29.66% of cells | R11 |
| Clock skew and insertion per domain, SS, both modes | 80 ps, 350 ps | clk_core 70.1 ps and 319.8 ps; lanes at most 6.4 ps and 105.4 ps; pclk 14.4 ps and 143.0 ps | R11 |
| Gray pointer delay and bit-to-bit skew | 650 ps, 200 ps | at most 191.1 ps and 102.4 ps at SS, 102.5 ps and 57.3 ps at FF | R11 |
| Slew | 320 ps | worst 308.8 ps (SE pin of a lane register) | R11 |
| Static IR drop per rail at SS | 3% | 0.90% (VSS), 0.87% (VDD) | R11 |
| Power of the workload | - | 85.4 mW, 50.2 mW of it in the SRAMs | R11 |
| Scan shift flush, 20 chains | pass | pass | R11 |
| DRC, LVS, routing, equivalence, crossings | pass | pass | R11 |
| Lanes at -200 to +200 ppm, four words of skew, crossing delays at their bounds | no overflow, underflow or misalignment | 32 runs of 40,000 cycles pass on the RTL and on the final netlist; six words flagged | R11 |
| Timing loop, closed, lock and hold 40,000 cycles | every offset up to 200 ppm | 15 of 15 runs lock and hold, reseeded at +-200 ppm from power-up and after a core reset | R11 |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | R11 |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles in every run that measures it | R11 |
| Testbench and gate-level runs | all pass | all pass on RTL, synthesized and final netlists | R11 |
| Coverage, lines and branches | 90% | 100%, 99.85% | R11 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | R11 |
| Four-state run, no unknown control output | pass | pass | R11 |
| Hand-off views read back | pass | GDS and LEF pass; Liberty misses 6 port figures at SS (miss) | R11 |

## What is open

- The Liberty models of the views: six port figures at SS differ from flat
  timing by 10.2 to 11.6 ps, against the 10 ps allowed, on ports with a long
  wire from the pin (`scan_in[1]`, `apb_paddr[5]`). Three ways of writing
  the models were tried (run record R11); moving the input buffers closer
  to those pins needs a new layout.
- CI takes about 29 minutes against an aim of about 20 (DR-22). Global
  placement, with its timing-driven rebuffering, is most of the flow part,
  which sets the time. CI was not timed again after the mutants got their
  own sign-off run.
- The routed ECO passed a whole sign-off run on R11's database (DR-19), but
  `make signoff` keeps the threshold-swap ECO, which R11 was signed off
  with.
- Three mutants survive the testbench, with the reasons in run record B01.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, with wrappers for the SRAMs, clock gate and synchronizers, and behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/` | Self-checking top-level testbench and the four-state run |
| `model/` | Python reference model and the generator of the test vectors |
| `tests/` | Test vectors (`tests/cases/`), the Gray pointer check (`tests/gray/`), the scan flush (`tests/scan/`) and the fault cases of the routed checks (`tests/signoff_scripts/`) |
| `constraints/` | Timing constraints of the `func` and `shift` modes and of the scan ports |
| `flow/`, `scripts/` | Flow settings and the Tcl stages from floorplan to GDS |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Runs table, run records, layout pictures and report excerpts |

## Building and testing

The tools are those installed on the machine: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off and is needed for every
check. Build results go to `build/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model checks, the Gray pointer check, the four-state run, two
sign-off runs of the function checks (`signoff run --only
lock,design,bench,coverage` and `signoff run --only mutants`, each with its
own output folder) and the flow from synthesis to detailed placement,
followed by the floorplan and scan check and `signoff run --early` on the
placed database. These parts run side by side, each into its own log under
`build/ci/`, and a table at the end names any part that failed.

The flow part sets the time of CI, and its global placement takes about
20 minutes, 13 of them in the first timing-driven rebuffering. A global
placement without the timing- and routability-driven passes took 2 minutes,
but the floorplan check then missed its placed utilization (54.48% against
53.2 +- 1), because that target allows for the buffers that the
timing-driven passes remove, so CI keeps the full placement. Before the
mutants got a run of their own, `.ci/run` passed in 29 minutes (1,728 s) in a
fresh clone of commit 87ee70e with an empty HOME, on 11 cores with another
run sharing four of them.

`make` builds every stage to GDS, the last one from the routed database after
the threshold swaps that `scripts/eco_swap.tcl` chooses for setup at SS and
hold at FF, which need no routing. `make signoff` does the same and then runs the whole `signoff run`
in both modes and the project's own checks: the four-state run, the scan flush
of every chain, skew and insertion per domain in both modes, the Gray-bus
report, SLVT share, utilization and die area (`make check-routed`), the fault
cases of these checks, the lane runs with crossing delays (`make test-lanes`),
the closed-loop runs of the timing loop (`make test-loop`), the hand-off views
with their read-back (`make check-views`) and the size of each unit
(`make units`). `make eco` is the routed ECO, outside the chain to GDS. A full
run from a clean checkout took 3 h 39 min on 8 threads in R06. In R11 the
stages to GDS took about 2 h 20 min on 8 threads (detailed routing 1 h 18 min),
the sign-off run 32 min and the own checks 1 h 33 min.
