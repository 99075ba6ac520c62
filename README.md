# Sandbank-TR

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. Four ADC lanes come in on their forwarded clocks
and leave as one 384-bit aligned word. An FFT-based tone estimator finds the
sampling phase from the aligned stream, and a Mueller-Muller loop on the
equalizer's symbols tracks it through a 12-bit phase word to the sampling PLL.
The block is one flat level, `sandbank_tr`, in ASAP7 at a 1.0625 GHz core
clock, with seven SRAM macros. Sign-off covers the functional and scan-shift
modes at SS and FF.

![Routed layout of sandbank_tr, run R13](runs/route.png)

Release 1.0 is the commit that carries this README. Its layout is run R13,
one uninterrupted `make signoff` in a fresh clone of commit 37c77a6 with an
empty build folder (run record [runs/r13_release.rst](runs/r13_release.rst));
the commits after 37c77a6 change only records and documents. The whole
sign-off run gave SIGNOFF PASS in the `func` and `shift` modes at SS and FF,
with 29 checks passed, and every own check passed in the same command, which
ended with status 0. A sign-off run with the release bars (`signoff run
--release`) on the same build passed as well. The block is signed off. The table below gives the
targets of the specification against the results of R13, which repeated
every figure of the earlier run R12. The runs are recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | +12.0 ps (func), +26.1 ps (shift), routed and extracted | R13, 37c77a6 |
| Hold at FF and SS, both modes | 0 ps or better | +5.1 ps at FF, +16.6 ps at SS | R13, 37c77a6 |
| Placed standard cells | about 69,000 | 68,621 (65,117 at synthesis) | R13, 37c77a6 |
| Standard-cell area | about 9,500 um2 | 9,512.4 um2, macros 6,112.9 um2 | R13, 37c77a6 |
| Die area | at most 29,600 um2 | 168.48 x 174.96 um = 29,477 um2 | R13, 37c77a6 |
| Utilization ((cells + taps + macros) / core) | at least 56% | 56.18% | R13, 37c77a6 |
| SLVT share | at most 35% | 29.63% of cells | R13, 37c77a6 |
| Clock skew and insertion per domain, SS, both modes | 80 ps, 350 ps | clk_core 70.7 ps and 320.2 ps; lanes at most 6.4 ps and 105.5 ps; pclk 14.4 ps and 143.0 ps | R13, 37c77a6 |
| Gray pointer delay and bit-to-bit skew | 650 ps, 200 ps | at most 189.9 ps and 101.1 ps at SS, 101.8 ps and 56.6 ps at FF | R13, 37c77a6 |
| Slew | 320 ps | worst 278.3 ps | R13, 37c77a6 |
| Capacitance | Liberty limits | worst 17.7 fF of 23.0 fF | R13, 37c77a6 |
| Static IR drop per rail at SS | 3% | 0.90% (VSS), 0.87% (VDD) | R13, 37c77a6 |
| Power of the workload | - | 85.4 mW, 50.2 mW of it in the SRAMs | R13, 37c77a6 |
| Scan shift flush, 20 chains | pass | pass, both corrupted netlists caught | R13, 37c77a6 |
| DRC, LVS, routing, equivalence, crossings | pass | pass | R13, 37c77a6 |
| Lanes at -200 to +200 ppm, four words of skew, crossing delays at their bounds | no overflow, underflow or misalignment | 32 runs of 40,000 cycles pass on the RTL and on the final netlist; six words flagged | R13, 37c77a6 |
| Timing loop, closed, lock and hold 40,000 cycles | every offset up to 200 ppm | 15 of 15 runs lock and hold, reseeded at +-200 ppm from power-up and after a core reset | R13, 37c77a6 |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | R13, 37c77a6 |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles in every run that measures it | R13, 37c77a6 |
| Testbench and gate-level runs | all pass | all pass on RTL, synthesized and final netlists | R13, 37c77a6 |
| Coverage, lines and branches | 90% | 100%, 99.85% | R13, 37c77a6 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | R13, 37c77a6 |
| Four-state run, no unknown control output | pass | pass | R13, 37c77a6 |
| Hand-off views read back | pass | GDS, LEF and the four Liberty models pass, worst port 8.3 ps from flat timing; fault mode 4 of 4 caught | R13, 37c77a6 |

## What is open

- CI took 1,915 s (32 minutes) on commit 40752eb, and 1,934 s on 37c77a6
  in a rehearsal pinned to 7 cores beside R13's flow, against an aim of
  about 20 (DR-22). Global placement, with its timing-driven rebuffering (13 of its
  17 to 21 minutes), sets the time of the flow part, and a faster placement
  changes the layout, so it needs a layout run of its own. The miss is
  listed in `signoff/pending`.
- The flow's own bound of 900 ps on `scan_en` is missed by 15.9 ps at nine
  APB registers in R13. Sign-off does not time it, since `scan_en` is static
  in each mode.
- The Liberty models keep an offset of about 8 ps on the figures of ports
  timed against `clk_core`, because clock inputs are still characterised
  without their driving cell. It is within the 10 ps of the views check.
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
timing-driven passes remove, so CI keeps the full placement. CI passed in
1,915 s on commit 40752eb, with the mutants in a run of their own.

`make` builds every stage to GDS. After detailed routing, the routed ECO
(`scripts/eco.tcl`) repairs setup and hold on the extracted routes and routes
the changed nets again, and the final views and GDS are built from its
database. `make signoff` does the same and then runs the whole `signoff run`
in both modes beside the project's own checks: the four-state run, the scan
flush of every chain, skew and insertion per domain in both modes, the
Gray-bus report, SLVT share, utilization and die area (`make check-routed`),
the fault cases of these checks, the lane runs with crossing delays on the
RTL and on the final netlist (`make test-lanes`, `make test-lanes-netlist`),
the closed-loop runs of the timing loop (`make test-loop`), the hand-off
views with their read-back (`make check-views`) and the size of each unit
(`make units`). The threshold-swap ECO (`scripts/eco_swap.tcl`, `make
build/flow/6_swap.odb`) is kept outside the chain. Run times on 8 threads are
given in the release record.
