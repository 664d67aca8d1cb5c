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

The layout picture is from run 005 (`runs/005-supply-feeds.rst`).

## Targets and results

Figures are from the whole sign-off run on layout run 005 (made from commit 279b67b;
`runs/005-signoff-excerpt.txt`, `runs/signoff.csv`), unless the row names another run.
Timing is flat: the chip is one level, so sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.630 ns (func and bist) | sign-off run 005 |
| hold, all corners and modes | slack >= 0 | +0.041 ns (fast corner) | sign-off run 005 |
| scan shift at 25 MHz | slack >= 0 | +12.02 ns | sign-off run 005 |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met, sdc check passes | sign-off run 005 |
| `if_clk` insertion (R9) | under 1.9 ns | 1.22 ns mean at the slow corner | sign-off run 005 |
| block with three iterations | at most 1,150 core cycles | 1,124 | bench run `workload` |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 45,583 logic cells at `EQ_TAPS` = 4, the nearest value | sign-off run 005, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52% | 52.8% (core 1,848.00 um, die 2,573.76 um) | sign-off run 005 |
| static IR drop per rail | 1.6% at workload power | 0.13% (1.46 mV) at sign-off's power, which undercounts the SRAMs; about 0.27% when scaled to 45 mW | sign-off `--only ir` on run 005, run record 005 |
| supply EM | 40% of the LEF DC limit | worst 0.20 of that bound (7.9% of the LEF limit, a Metal1 rail) at sign-off's power; about 0.39 of the bound when scaled to 45 mW | `make check-em` on run 005 |
| core clock trunk | twice minimum width | all but one 0.42 um router taper on the third trunk net | `make check-trunk` (listed miss) |
| TopMetal2 spacing (TM2.bR) | 5 um | met | `make check-tm2` on run 005 |
| signal layers | Metal2 to Metal5 | no routed signal above Metal5; the 52 bond-pad ports are on TopMetal2 | `make check-top-layer`, sign-off run 005 |
| DRC | no marker | 1 Metal2 spacing marker at a widened trunk piece, 1 Metal2 density window at 24.72% | sign-off run 005 |
| LVS | clean | 25 of 25 items | sign-off run 005 |
| memory BIST on the final netlist | passes | fails on an unknown `scan_out[0]` in the four-state netlist run (listed miss); BIST 27.7 mW against 43.7 mW workload window, an estimate at the typical corner | `make check-bist-netlist` on run 005 |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (22 of 22 gate-level runs) | sign-off run 005 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off `--only mutants` on commit f25da02 |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off run 005 |

## Status

The RTL is frozen at commit ddbd79d. From there on an RTL change needs a reason
from a report, a review or a failing test.

Closed: the RTL and its specification, the reference model, the testbench
(twelve runs, all passing), synthesis, the layout flow to a sealed and filled
GDS, timing in every mode at every corner, LVS, gate-level simulation,
equivalence, supply drop and EM, TopMetal2 spacing, and the own checks for
scan shift, four-state outputs of the text and the netlist, and signal layers.

The chip is not signed off. Open, each listed in `signoff/pending` with its
figure and cause:

- routing top layer: the 52 chip ports are the kit's bond pads on TopMetal2,
  which the sign-off command counts as signal wiring (a `tool:` row; the own
  check `check-top-layer` stands in).
- power: the sign-off command prices the SRAMs' clock energy from independent
  pin probabilities and undercounts it; `check-peak-power` stands in and must
  be run again on a whole sign-off report with a drop figure.
- two Metal2 spacing markers where the trunk hook widened a piece after
  routing, one Metal2 density window at 24.72%, a 0.42 um narrow taper on the
  clock trunk, and scan chain 0 ending on a register without reset, which
  leaves `scan_out[0]` unknown in four-state netlist runs.

Also open, outside the sign-off list: the last `D` samples of a block are
reconstructed from fewer decisions (design review case S1).

An interface reset drops a sample that the port has taken but history has not
stored (specification, Resets). The channel keeps its write pointer, so its
later samples each move up one word. This is how an earlier version of the
bench's `reset_if` run lost the last 128 symbols of channel 3. The run now
expects that loss at the last sample of channels 0 to 6 and sends the lost
sample again.

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench and mutant checks, synthesis
and the flow through global placement with its own checks, an equivalence
proof of the placed netlist against the RTL, the early sign-off and the
floorplan checks, and ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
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
