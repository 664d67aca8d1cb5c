# Fermo-INB

Fermo-INB is an eight-channel impulse-noise blanker and equalizer for
power-line-carrier terminals, in IHP SG13G2. Complex samples of eight
channels arrive on a 12-bit sample port, are stored per channel in blocks of
256 samples in twelve SRAM macros, cleaned of impulses, equalized by a complex
T/2 fractionally spaced equalizer with up to three rounds of reconstruction,
and leave as 20-bit soft symbols on a modem port. The core runs at 118 MHz,
the ports at 50 MHz and the configuration ring at 10 MHz. The chip has 76
pads (see Status).

<img src="runs/layout.png" alt="layout of the chip" width="320">

The layout picture is from run 007 (`runs/007-context-repair.rst`).

## Targets and results

Figures are from the whole sign-off run on layout run 007 (layout made from commit
dc08582, sign-off of commit 8bb3f2d, which differs only in the testbench's fault runs; later
commits add the testbench's own probe runs, report and hand-off scripts and documents, and change no
design, constraint or layout file;
`runs/007-signoff-excerpt.txt`, `runs/signoff.csv`), unless the row names another run.
`make signoff` builds the sign-off's timing, IR and EM reports in full under
`build/signoff/full` (timing/MODE/CORNER, ir/, and the own checks under
`build/checks`), and `make excerpts` writes their short form for a run record.
Timing is flat: the chip is one level, so sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.702 ns (`u_hist_4` read data into its output register) | sign-off run 007 |
| hold, fast corner, every mode | slack >= 0 | +0.034 ns | sign-off run 007 |
| scan shift with the three clocks as one set, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (60 of 60 slack items); hold through the lockup latches +0.206 ns at the fast corner | sign-off run 007, `make lockup-paths` on run 007 |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met, sdc check passes | sign-off run 007 |
| block with three iterations | at most 1,150 core cycles | 1,124 | bench run `workload`, sign-off run 007 |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 45,285 logic cells at `EQ_TAPS` = 4, the nearest value | sign-off run 007, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52% | 52.2% (core 1,849.92 um, die 2,591.04 um) | sign-off run 007 |
| die area | at most 6,745,000 um2 | 6,713,488 um2 | sign-off run 007 (goal) |
| power at the peak workload, slow corner | none | 38.37 mW (SRAMs 3.46 mW); 35.47 mW with every SRAM access priced | sign-off run 007, `make check-peak-power` |
| static IR drop per rail | 1.6% at workload power | 0.19% (2.01 mV on VDD, 1.95 mV on VSS) | sign-off run 007 |
| supply EM | 40% of the LEF DC limit | worst 0.22 of that bound (a Metal1 rail) | `make check-em` on run 007 |
| core clock trunk | twice minimum width | met on all 4 trunk nets | `make check-trunk` on run 007 |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` on run 007 |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | sign-off run 007, `make check-top-layer` on run 007 |
| DRC | no marker | none; the kit's extra rules, run once on run 006's layout, found none either | sign-off run 007, `runs/007-context-repair.rst` |
| LVS | clean | 25 of 25 items | sign-off run 007 |
| memory BIST on the final netlist | passes, and fails on a faulty macro | passes; four injected faults each raise `bist_fail` and name their group; BIST 27.5 mW against 42.3 mW for the workload, an estimate at the typical corner | `make check-bist-netlist` on run 007 |
| scan chains | balanced within 5%, flushed | 4,060 and 4,058 flip-flops, no differing bit | `make check-scan` on run 007 |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs); the RTL comparison rests 564 of 26,379 points on 20,000 random cycles | sign-off run 007 |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off run 007 |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off run 007 |

## Status

The chip is signed off on layout run 007. The whole sign-off of commit
8bb3f2d ends in SIGNOFF PASS (29 checks passed, none open), and every own check passes on the same
layout (`make check-scan`, `check-xprop`, `check-em`, `check-tm2`,
`check-trunk`, `check-top-layer`, `check-bist-netlist`, `check-peak-power`).
`signoff/pending` is empty. Release 1.0, built again from a clean checkout,
and the kit's extra DRC rules on that release layout have not been run yet
(the extra rules ran once, on run 006's layout, and found nothing).

The RTL changed at commit 2786393 for design review case S1: each pass but
the last reconstructs the previous block's last samples again, and the next
pass equalizes with that repaired context. An independent review of the
change added cases S1-R1 to S1-R7 (`doc/design_review.rst`). From there on an
RTL change needs a reason from a report, a review or a failing test.

Open:

- A block's own last symbols, whose windows reach its samples 257-D to 255,
  are still computed from a partial repair, since the decisions that complete
  it belong to the next block (specification, Reconstruction).
- Finding F3: the flow's own final report still misses on pad paths
  (`bist_fail` -1.41 ns, `scan_en` -0.40 ns in a trial on run 006's netlist),
  because the flow's extraction puts about 1.5 pF on each pad cell's `pad`
  pin where sign-off has its 0.22 pF. Sign-off meets those paths.
- Hold at the fast corner is +0.034 ns.
- The memory fault runs cover four of the 24 comparator checks (twelve
  macros, read 0 and read 1).

Sign-off prices the SRAMs' clock energy from pin probabilities (3.46 mW where
`check-peak-power`, counting each access, finds 7.21 mW). Its total is still
above the per-access figure, so the power and drop checks are not judged too
low; `doc/signoff.rst` gives the figures.

An interface reset drops a sample that the port has taken but history has not
stored (specification, Resets). The channel keeps its write pointer, so its
later samples each move up one word. The bench's `reset_if` run expects that
loss at the last sample of channels 0 to 6 and sends the lost sample again.

Three mutants of the whole draw and three of the control draw survive the
sign-off's mutant check. The BIST mismatch (mutant 7) needs a faulty macro,
which the sign-off's bench may not place inside the design; `make
bist-faults-fails` shows that the project's own fault runs catch it. The
engine clock gate's test enable matters only to scan shift, two changed
context entries hold samples that no window reads with four taps, and two
extra pulses fall while the engine's clock gates are off. No pin-level test
was found for these.

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench and mutant checks, synthesis
and the flow through global placement with its own checks, an equivalence
proof of the placed netlist against the RTL, the early sign-off and the
floorplan checks, and ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bist-faults`, `make bist-faults-fails` | memory faults under BIST on the RTL, with a probe bound into the SRAM models outside the design's bench, and the same runs on a BIST comparator that misses first-pass errors |
| `make bench-probes`, `make bench-probes-fails` | the `cases` and `workload` runs in the probe build, with a probe bound into the working-buffer wrappers that checks the order and number of their writes, and the same runs on a scheduler that also writes context samples to the working buffer |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make gds` | layout stages, each saving its database |
| `make signoff` | the whole sign-off and every own check |
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode under `build/handoff/`, each read back and compared with the final DEF and the sign-off run |
| `make lockup-paths` | shift-mode setup and hold through each lockup latch at the fast and slow corners, from a sign-off run |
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
