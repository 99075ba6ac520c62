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

The design is not signed off. Run R09 (commit a40e7ee, stage by stage in one
work tree, not yet from a clean checkout) took the block with the timing-loop
change of DR-16 and R-5 to GDS on the 56% outline, and its whole sign-off run
gave SIGNOFF PASS, with 28 checks passed, after a threshold-swap ECO on the
routed database closed its one miss (hold at FF, 0.6 ps). Of the own checks, utilization misses (55.94% against at least 56%, one row
of core height), the closed-loop runs of the timing loop do not lock at
+-200 ppm from power-up or after a core reset (design review R-1), and the
Liberty models of the views differ from flat timing (no OCV derates, no
minimum clock-to-output); the others pass. These three are listed in
`signoff/pending`. A routed ECO still stops on a pin without access (DR-19). The table below gives the targets of the
specification against the results, each with the run that gave it. The runs
are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | +11.2 ps, both modes, routed and extracted | R09 |
| Hold at FF and SS | 0 ps or better | +0.6 ps at FF after the swap ECO (-0.6 ps before it) | R09 |
| Placed standard cells | about 69,000 | 68,485 (65,068 at synthesis) | R09 |
| Standard-cell area | about 9,500 um2 | 9,493.7 um2, macros 6,112.9 um2 | R09 |
| Die area | at most 29,600 um2 | 168.48 x 175.50 um = 29,568 um2, aspect 1.043 | R09 |
| Utilization ((cells + taps + macros) / core) | at least 56% | 55.94% (miss) | R09 |
| SLVT share | at most 35% | 29.92% of cells | R09 |
| Clock skew and insertion per domain, SS, both modes | 80 ps, 350 ps | clk_core 50.1 ps and 316.7 ps (gated branch 32.5 ps); lanes at most 7.4 ps and 106.7 ps; pclk 20.0 ps and 144.7 ps | R09 |
| Gray pointer delay and bit-to-bit skew | 650 ps, 200 ps | at most 175.1 ps and 85.9 ps at SS, 92.8 ps and 47.8 ps at FF | R09 |
| Slew | 320 ps | worst 263.5 ps | R09 |
| Static IR drop per rail at SS | 3% | 0.88% | R09 |
| Power of the workload | - | 85.4 mW, 50.2 mW of it in the SRAMs | R09 |
| Scan shift flush, 20 chains | pass | pass | R09 |
| DRC, LVS, routing, equivalence, crossings | pass | pass | R09 |
| Lanes at -200 to +200 ppm, four words of skew, crossing delays at their bounds | no overflow, underflow or misalignment | 32 runs of 40,000 cycles pass; six words flagged | B03 |
| Timing loop, closed, lock and hold 40,000 cycles | every offset up to 200 ppm | 11 of 15 runs; no lock at +-200 ppm from power-up or after a core reset (miss) | B02, `make test-loop` |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | R09 |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles in every run that measures it | R09 |
| Testbench and gate-level runs | all pass | all pass on RTL, synthesized and final netlists | R09 |
| Coverage, lines and branches | 90% | 100%, 99.84% | R09 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | R09 |
| Four-state run, no unknown control output | pass | pass | R09 |

![Congestion estimate before and after the read regions](runs/congestion_r09.png)

## What is open

- Lock of the timing loop at +-200 ppm from power-up and after a core reset
  (review case R-1). The stage limit of 12,632 units is the offset's own rate
  at 200 ppm, so no headroom is left to remove the error of a stale seed. The
  four runs stay in `make test-loop` and in the model tests as listed misses.
  A frequency estimate at acquisition is the candidate fix, and needs a
  review of the plan before it is built.
- Utilization of 55.94% on the target outline, with 20 um2 fewer cells than
  the frozen design that set it. One row less of core height gives 56.03%.
- A routed ECO: R08 found why the router loses pin access on a routed
  database read back, and freeing the scan-enable nets passed that pin, but
  R09's ECO stopped on an SI pin (DR-19). The last violation of R09 was
  closed by a threshold swap, which needs no routing.
- A `make signoff` from a clean checkout with all of the above.
- CI takes about 29 minutes against an aim of about 20 (DR-22). Global
  placement, with its timing-driven rebuffering, is most of the flow part,
  which sets the time.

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
the threshold swaps of `flow/eco_swaps.txt` (`scripts/eco_swap.tcl`, which needs
no routing). `make signoff` does the same and then runs the whole `signoff run`
in both modes and the project's own checks: the four-state run, the scan flush
of every chain, skew and insertion per domain in both modes, the Gray-bus
report, SLVT share, utilization and die area (`make check-routed`), the fault
cases of these checks, the lane runs with crossing delays (`make test-lanes`),
the closed-loop runs of the timing loop (`make test-loop`), the hand-off views
with their read-back (`make check-views`) and the size of each unit
(`make units`). `make eco` is the routed ECO, outside the chain to GDS. A full
run from a clean checkout took 3 h 39 min on 8 threads in R06; in R09 detailed
routing took 1 h 23 min.
