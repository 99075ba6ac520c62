# Sandbank-TR

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. Four ADC lanes come in on their forwarded clocks
and leave as one 384-bit aligned word. An FFT-based tone estimator finds the
sampling phase from the aligned stream, and a Mueller-Muller loop on the
equalizer's symbols tracks it through a 12-bit phase word to the sampling PLL.
The block is one flat level, `sandbank_tr`, in ASAP7 at a 1.0625 GHz core
clock, with seven SRAM macros. It is signed off in the functional and scan-shift
modes at SS and FF.

![Routed layout of sandbank_tr](runs/route.png)

The design is not signed off. `make signoff` from a clean checkout (run R06)
takes the block to GDS and runs the whole sign-off: 27 checks pass and two are
open. One setup endpoint misses by 1.4 ps at SS, and 24 pins exceed the
320 ps slew limit; both are listed in `signoff/pending`. R06 repeated every
figure of R05 exactly. The table below gives the targets of the specification
against the results measured so far, each with the run that gave it. The runs
are recorded in [runs/runs.rst](runs/runs.rst). The RTL is frozen at commit
2a1023a.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | setup -1.4 ps at SS on one endpoint, routed and extracted | R05, R06 |
| Hold | 0 ps or better | +6.6 ps at FF | R05, R06 |
| Standard cells at synthesis | about 44,300 logic cells (plan) | 64,794 | R05, R06 |
| Placed standard cells | about 52,000 (plan) | 68,637 after routing | R05, R06 |
| Utilization ((cells + macros) / core) | 56% | 57.6% | R05, R06 |
| Outline, height / width | 1.0 to 1.25 | 168.75 / 161.84 um = 1.04; 56% would give a core of 164.17 x 171.18 um | R05, R06 |
| Area | - | standard cells 9,514 um2, macros 6,113 um2 | R05, R06 |
| SLVT share | at most 35% | 30.2% of cells | R05, R06 |
| Clock skew and insertion per domain, SS | 80 ps, 350 ps | clk_core 38.2 ps and 317.3 ps (gated branch and SRAM pins counted); lanes at most 9.2 ps and 107.6 ps; pclk 14.6 ps and 146.4 ps | R05, R06 |
| Gray pointer delay and bit-to-bit skew | 650 ps, 200 ps | at most 220.3 ps and 86.7 ps at SS, 119.9 ps and 55.1 ps at FF | R05, R06 |
| Static IR drop per rail at SS | 3% | 1.03% | R05, R06 |
| Slew | 320 ps | 24 pins over, worst 467 ps | R05, R06 |
| Scan shift flush, 20 chains | pass | pass | R05, R06 |
| DRC, LVS, routing, equivalence, crossings | pass | pass | R05, R06 |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | R05, R06 |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles in every run that measures it | R05, R06 |
| Testbench and gate-level runs | all pass | all pass on RTL, synthesized and final netlists | R05, R06 |
| Coverage, lines and branches | 90% | 100%, 99.84% | R05, R06 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | R05, R06 |
| Four-state run, no unknown control output | pass | pass | R05, R06 |

## What is open

The setup and slew misses of R05 are to be repaired by an ECO on the routed
database. A first ECO met both on its own estimate, but detailed routing of its
changed nets stopped with DRT-1231 on an untouched pin, so the stage was
withdrawn. It is back as `make eco`, outside the chain to GDS. In its
trial on R06's database (R07) the router stopped on the same pin; the stage
removed that net's wires and routed again in the same session, which ended
with 263 violations, so the stage now fails on any violation left. Until a
whole sign-off run on an ECO database has been judged, `finish` reads the
routed database as before. The review cases still open are marked in `doc/design_review.rst`.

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

It runs the model checks, the Gray pointer check, the four-state run,
`signoff run --only lock,design,bench,mutants`, the flow from synthesis to
detailed placement with the floorplan and scan check, and `signoff run --early`
on the placed database. In a fresh clone of commit b94d16f with an empty HOME,
`.ci/run` passed in 44 minutes on 8 threads.

`make` builds every stage to GDS. `make signoff` does the same and then runs
the whole `signoff run` in both modes and the project's own checks: the
four-state run, the scan flush of every chain (`make test-scan`), and skew and
insertion per domain, the Gray-bus report, SLVT share, utilization and outline
(`make check-routed`). `make test-routed-checks` and `make test-scan-fault` show
each of these checks failing on a planted fault. A full run from a clean checkout
took 3 h 39 min on 8 threads in R06, 1 h 41 min of it in detailed routing.
