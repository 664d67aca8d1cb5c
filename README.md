# Fermo-INB

Fermo-INB is an eight-channel impulse-noise blanker and equalizer for
power-line-carrier terminals, in IHP SG13G2. Complex samples of eight
channels arrive on a 12-bit sample port, are stored per channel in blocks of
256 samples in twelve SRAM macros, cleaned of impulses, equalized by a complex
T/2 fractionally spaced equalizer with up to three rounds of reconstruction,
and leave as 20-bit soft symbols on a modem port. The core runs at 118 MHz,
the ports at 50 MHz and the configuration ring at 10 MHz. The chip has 76
pads and is not signed off yet (see Status).

<img src="runs/layout.png" alt="layout of the chip" width="320">

The layout picture is from run 004 (`runs/004-*.rst`).

## Targets and results

Figures are from the whole sign-off run on layout run 004 (commit 0ba5009 records it,
`runs/signoff.csv`), unless the row names another run. Timing is flat: the chip is one level.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.627 ns (func and bist) | sign-off run 004 |
| hold, all corners and modes | slack >= 0 | +0.039 ns (fast corner) | sign-off run 004 |
| scan shift at 25 MHz | slack >= 0 | +12.98 ns | sign-off run 004 |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met, sdc check passes | sign-off run 004 |
| `if_clk` insertion (R9) | under 1.9 ns | 1.17 ns mean, 1.31 to 1.40 ns range | sign-off run 004, run record 004 |
| block with three iterations | at most 1,150 core cycles | 1,124 | bench run `workload` |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 44,613 logic cells at `EQ_TAPS` = 4 (nearest) | sign-off run 004, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52% | 52.58% (core 1,848.48 um, die 2,589.60 um) | sign-off run 004 |
| static IR drop per rail | 1.6% at workload power | 0.98% at 22.08 mW, which undercounts the SRAMs; an own estimate at the corrected 31.8 mW gives 15.8 mV (1.46%) | sign-off run 004, `make check-peak-power` |
| supply EM | 40% of the LEF DC limit | worst 86% of the limit at 22.08 mW; 129% when scaled to the corrected power | `make check-em`, `make check-peak-power` |
| core clock trunk | twice minimum width | all pieces at 0.40 um to the first inverter | `make check-trunk` |
| TopMetal2 spacing (TM2.bR) | 5 um | 4.95 um at the south-east supply pads | `make check-tm2` |
| DRC | no marker | fill density only (Activ, GatPoly, Metal2 to Metal5 windows) | sign-off run 004 |
| LVS | clean | 25 of 25 items | sign-off run 004 |
| memory BIST on the final netlist | passes | BENCH PASS; BIST 26.6 mW against 42.0 mW workload (typical corner, estimate) | `make check-bist-netlist` |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% | sign-off run 004 |
| coverage | 90% lines and branches | 99.5% lines, 98.6% branches | sign-off run 004 |

## Status

Closed: the RTL and its specification, the reference model, the testbench
(eleven runs, all passing), synthesis, the layout flow to a sealed and filled
GDS, timing in every mode at every corner, LVS, gate-level simulation,
equivalence, and the own checks for scan, four-state outputs, the clock
trunk and BIST.

Open, each listed in `signoff/pending` with its figure and cause:

- routing top layer: the 52 chip ports are the kit's bond pads on TopMetal2;
  the sign-off command counts them as signal wiring.
- power: the sign-off command prices the SRAMs' clock energy from independent
  pin probabilities and undercounts it, so its drop check is judged at too low
  a power; the own stand-in estimate misses EM on the Metal1 rails.
- DRC fill density, TopMetal2 spacing at one pad pair.
- the last D samples of a block are reconstructed from fewer decisions
  (design review, case S1).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench and mutant checks, synthesis
and the flow through global placement with its own checks, an equivalence
proof of the placed netlist against the RTL, the early sign-off and the
floorplan checks, and ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench` | the eleven testbench runs in Verilator |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make gds` | layout stages, each saving its database |
| `make signoff` | the whole sign-off and every own check |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC under `build/handoff/` |
| `make cases`, `make check-cases` | the reference model's test cases |

The project needs the installed `signoff` command, the synthesis tool, the
router, the simulator and the equivalence checker, OpenROAD-flow-scripts, and
the IHP SG13G2 kit. `tools/README.rst` names the tools, their versions and the
step each one runs. `build/` is a working folder and is never committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule, memories, clocks, resets, BIST and test
- `doc/interface.rst`: pins, ports, the ring frame and the outcome where requests meet
- `doc/units.rst`: the signals between units
- `doc/integration.rst`: notes for the board and system
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/signoff.rst`: the project's own checks
- `runs/README.rst`: the table of layout runs and their records
