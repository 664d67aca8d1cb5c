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

The layout picture is from run 006 (`runs/006-trunk-fill-chains.rst`).

## Targets and results

Figures are from the whole sign-off run on layout run 006 (made from commit 3526cd4;
`runs/006-signoff-excerpt.txt`, `runs/signoff.csv`), unless the row names another run.
Timing is flat: the chip is one level, so sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.656 ns | sign-off run 006 |
| hold, all corners and modes | slack >= 0 | +0.027 ns | sign-off run 006 |
| scan shift, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (60 of 60 slack items) | sign-off run 006 |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met, sdc check passes | sign-off run 006 |
| block with three iterations | at most 1,150 core cycles | 1,124 | bench run `workload`, sign-off run 006 |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 45,583 logic cells at `EQ_TAPS` = 4, the nearest value | sign-off run 006, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52% | 52.4% (core 1,848.00 um, die 2,589.12 um) | sign-off run 006 |
| power at the peak workload, slow corner | none | 37.70 mW (SRAMs 3.46 mW); 34.88 mW with every SRAM access priced | sign-off run 006, `make check-peak-power` |
| static IR drop per rail | 1.6% at workload power | 0.19% (2.02 mV) | sign-off run 006 |
| supply EM | 40% of the LEF DC limit | worst 0.29 of that bound (a Metal1 rail) | `make check-em` on run 006 |
| core clock trunk | twice minimum width | met on all 5 trunk nets | `make check-trunk` on run 006 |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` on run 006 |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | sign-off run 006 (against the earlier Metal5 limit), `make check-top-layer` on run 006 |
| die area | at most 6,745,000 um2 | 6,703,542 um2 | floorplan of run 006 |
| DRC | no marker | none (extra rules left out, as at a release of this size) | sign-off run 006 |
| LVS | clean | 25 of 25 items | sign-off run 006 |
| memory BIST on the final netlist | passes | passes; BIST 27.2 mW against 41.5 mW for the workload, an estimate at the typical corner | `make check-bist-netlist` on run 006 |
| scan chains | balanced within 5%, flushed | 4,050 and 4,049 flip-flops, no differing bit | `make check-scan` on run 006 |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs); the RTL comparison rests 557 of 26,322 points on 20,000 random cycles | sign-off run 006 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off run 006 |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off run 006 |

## Status

The RTL is frozen at commit ddbd79d. From there on an RTL change needs a reason
from a report, a review or a failing test.

Closed: the RTL and its specification, the reference model, the testbench
(twelve runs, all passing), synthesis, the layout flow to a sealed and filled
GDS, timing in every mode at every corner, DRC, LVS, gate-level simulation,
equivalence, power, supply drop and EM, the clock trunk, TopMetal2 spacing,
scan chains, memory BIST on the final netlist and the own checks.

The chip is not signed off. One item is open, listed in `signoff/pending`:
the sign-off command's routing check counts the 52 chip ports as signal
wiring above Metal5, because they are the kit's bond pads on TopMetal2. This
is a `tool:` row, and the own check `check-top-layer` stands in: it finds no
routed signal or clock wire or via above Metal5. With that row, the whole
sign-off on commit ef7cbdc ends in SIGNOFF OPEN (29 checks passed, routing
open).

Sign-off prices the SRAMs' clock energy from pin probabilities (3.46 mW where
`check-peak-power`, counting each access, finds 7.21 mW). Its total is still
above the per-access figure, so the power and drop checks are not judged too
low; `doc/signoff.rst` gives the figures.

Also open, outside the sign-off list: the last `D` samples of a block are
reconstructed from fewer decisions (design review case S1).

An interface reset drops a sample that the port has taken but history has not
stored (specification, Resets). The channel keeps its write pointer, so its
later samples each move up one word. This is how an earlier version of the
bench's `reset_if` run lost the last 128 symbols of channel 3. The run now
expects that loss at the last sample of channels 0 to 6 and sends the lost
sample again.

Three mutants of the whole draw and three of the control draw survive. None
could be made visible at the pins by a better test: a BIST mismatch needs a
faulty macro, the engine clock gate's test enable matters only to scan shift
(the chains exist only in the netlist), two changed context entries are never
read with four taps, and two extra pulses fall while the engine's clock gates
are off.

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
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode under `build/handoff/`, each read back and compared with the final DEF and the sign-off run |
| `make excerpts` | worst paths per mode and corner, clock arrivals, supply drop, EM and trunk widths of a sign-off run, for its run record |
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
