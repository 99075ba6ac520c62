# Sandbank-TR

Sandbank-TR is the lane alignment and timing-acquisition front end of a 100G
coherent-lite receiver DSP. Four ADC lanes come in on their forwarded clocks
and leave as one 384-bit aligned word. An FFT-based tone estimator finds the
sampling phase from the aligned stream, and a Mueller-Muller loop on the
equalizer's symbols tracks it through a 12-bit phase word to the sampling PLL.
The block is one flat level, `sandbank_tr`, in ASAP7 at a 1.0625 GHz core
clock, with seven SRAM macros. It is signed off in the functional and scan-shift
modes at SS and FF.

![Placement of sandbank_tr](runs/place.png)

The design is not signed off. The table below gives the targets of the
specification against the results measured so far, each with the run that gave
it. The runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps | 941 ps from the first synthesis | R01 |
| Standard cells at synthesis | about 44,300 logic cells (plan) | 64,597 | R01 |
| Placed standard cells | about 52,000 (plan) | 63,950 | R03 |
| Utilization | 56% | 55% | R02 |
| Outline, height / width | 1.0 to 1.25 | 168.75 / 161.84 um = 1.04 | R02 |
| Setup slack at SS, placed | no worse than about -47 ps at this stage | -28.6 ps, on the flow's scan-enable bound; -1.2 ps before it | R03, R02 |
| Hold slack at FF, placed | 0 ps or better | +13.5 ps | R03 |
| SLVT share | at most 35% | 30.4% | R02 |
| Clock skew and insertion per domain | 80 ps, 350 ps | clk_core 37.7 ps and 341 ps on the 4,762 sinks reported, gated branch and SRAM pins not yet measured; lanes 3.6 ps and 107 ps; pclk 23.7 ps and 169 ps | R04 |
| Static IR drop per rail at SS | 3% | 5.70% VDD, 5.48% VSS, placement estimate | R03 |
| Frame interval, one polarization | at most 2,600 cycles | 2,060 cycles | B01 |
| Symbol input to phase word | 6 cycles, fixed | 6 cycles in every run that measures it | B01 |
| Testbench runs | all pass | 12 of 12 | B01 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | B01 |
| Four-state run, no unknown control output | pass | pass | B01 |
| Gray pointer, one bit a step at depths 6 to 10 | pass | pass | B01 |

## What is open

The block has been placed and repaired, and the clock-tree stage has run once
(R04). Routing, GDS and a whole sign-off run have not, so no layout check of
sign-off has run. The placement estimate of static IR drop is about twice the
3% limit, and the grid is to be reworked. The worst setup endpoints of R03 lie
on the flow's own bound of the scan-enable tree, which sign-off does not time.
The review cases still open are marked in `doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, with wrappers for the SRAMs, clock gate and synchronizers, and behavioural models of the SRAM macros in `rtl/macros/` |
| `tb/` | Self-checking top-level testbench and the four-state run |
| `model/` | Python reference model and the generator of the test vectors |
| `tests/` | Test vectors (`tests/cases/`) and the Gray pointer check (`tests/gray/`) |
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
on the placed database. It took 23 minutes on 8 threads. `make place` runs the
placement repair and writes the reports and the picture.
