# Fermo-INB

Fermo-INB is an eight-channel impulse-noise blanker and equalizer for
power-line-carrier terminals, in IHP SG13G2. Complex samples of eight
channels arrive on a 12-bit sample port, are stored per channel in blocks of
256 samples in twelve SRAM macros, cleaned of impulses, equalized by a complex
T/2 fractionally spaced equalizer with up to three rounds of reconstruction,
and leave as 20-bit soft symbols on a modem port. The core runs at 118 MHz,
or at 135 MHz in the faster speed grade of the same layout, the ports at
50 MHz and the configuration ring at 10 MHz. The chip has 76 pads on a die of
2,577.60 um square.

<img src="runs/layout.png" alt="layout of the chip" width="320">

The picture shows the layout of release 1.4 (run 021,
`runs/021-release-1.4.rst`), release 1.3.1's layout after a metal-only ECO
that moved every clock gate's test enable to `scan_en`.
`runs/eco-nets.png` shows the nets that the ECO changed. The release notes
(`doc/release_notes.rst`) give every release with its run and what it closed
and left open.

## Targets and results

Figures are from release 1.4 (run 021): the layout of commit 9e191c4 built by
`make release` from a clean checkout, the four sign-off runs under the release
bars on that build (`runs/021-signoff-excerpt.txt`, which `runs/signoff.csv`
matches) and its own checks, unless a row names another run. That release
run failed to start the ECO's two sign-off runs, which were then run with the
steps after them on the same build (record 021). The ECO changes metal only,
so the base layout's figures of release 1.3.1 (run 019) hold where a row
gives none of its own. Timing is flat, because the chip is one level and
sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, 118 MHz grade, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.762 ns (`smp_ready` to its pad; release 1.3.1: +0.763) | sign-off, `signoff/inb_chip_eco.toml` |
| core clock, 135 MHz grade, setup at slow corner with OCV | 7.407 ns, slack >= 0, at least release 1.3.1's less 20 ps | +0.048 ns (`bist_fail` to its pad; release 1.3.1: +0.049); period goal 7.407 ns met | sign-off, `signoff/inb_chip_eco_135.toml` |
| hold, fast corner, every mode, both grades | slack >= 0, at least +0.034 ns | +0.100 ns (release 1.3.1: +0.099 ns) | sign-off |
| metal-only ECO of the clock gates' test enable | no cell added, removed, moved or resized; at most 23 nets routed again; base layers and every wire layer above Metal4 unchanged | 0, 0, 0 and 0 cells; 23 nets; six masks changed (Via1 to Metal4), Metal1 and every layer above Metal4 equal in the stream, fill included | sign-off frozen and goals, `make check-eco-stream` |
| clock gates' test enable | every `SCE` from `scan_en`, no cell without a load | 63 of 63 through an even number of inverters; `test_mode` on 15 multiplexer selects alone; no slew, capacitance or fanout violation on either tree (worst `SCE` slew 1.559 ns, slow) | `make check-test-enables`, `make check-test-trees` |
| clock gating, every gate in every mode and corner | slack >= 0 | 63 gates; setup +2.622 ns at 118 MHz and +1.555 ns at 135 MHz (slow), +10.566 ns in capture at 40 ns, hold +0.287 ns (fast) | sign-off, `runs/021-paths-and-clocks.txt` and `-135.txt` |
| scan shift with the three clocks as one set, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (81 of 81 slack items at each grade); hold through the lockup latches +0.264 ns at the fast corner | sign-off, `make lockup-paths` |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met at both grades, sdc check passes; port registers within 0.457 ns of the mean clock arrival (at most 0.5) | sign-off |
| block with three iterations, each channel at up to 2.5 MS/s | at most 1,150 core cycles | 1,124 at 8.474 ns, 1,121 at 7.407 ns | bench run `workload` of each configuration |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 41,962 logic cells at `EQ_TAPS` = 4, the nearest value | sign-off, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52%, within half a point | 52.45% (core 1,836.48 um, die 2,577.60 um) | `make check-floorplan-final` |
| die area | at most 6,745,000 um2 | 6,644,022 um2 | sign-off, goal |
| power at the peak workload, slow corner | goal: at most 34.5 mW at each grade | 28.13 mW at 118 MHz, 29.36 mW at 135 MHz (release 1.3.1: 28.13 and 29.36) | sign-off, goal |
| static IR drop per rail | 1.6% at workload power | 0.17% (1.82 mV) at 118 MHz, 0.18% (1.99 mV) at 135 MHz | sign-off |
| supply EM | 40% of the LEF DC limit | worst 0.203 of that bound at 118 MHz (a Metal1 rail), 0.23 at 135 MHz scaled to the peak workload; peak workload with every SRAM access priced 27.87 and 29.27 mW | `make check-em`, `make check-peak-power` |
| core clock trunk | twice minimum width | met on all 4 trunk nets | `make check-trunk` |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | sign-off, `make check-top-layer` |
| DRC | no marker | none, beside 971 uncounted markers inside the kit's pad cells; with the kit's extra rules (863 rules) on the ECO's stream, none | sign-off, `make extra-drc VARIANT=eco` (run 021) |
| LVS | clean | 25 of 25 items | sign-off |
| memory BIST on the final netlist | passes, and fails on a faulty macro | passes at both grades; 27 injected faults each raise `bist_fail` and name their group; with the slow and fast delays at 7.407 ns it passes | `make check-bist-netlist` and `make check-bist-timed GRADE=135` |
| scan chains | balanced within 5%, flushed | 4,066 and 4,065 flip-flops, no differing bit | `make check-scan` |
| scan capture timing, each clock at 40 ns with one clock per capture | slack >= 0 | setup +6.191 ns, hold +0.100 ns at the fast corner | sign-off, mode `capture` |
| `scan_en` and `test_mode` settling before a capture edge, `scan_en` at every clock gate's `SCE` | within the procedure's 20 ns | `scan_en` 5.870 ns to its last scan flip-flop and at most 4.899 ns to an `SCE` pin (worst `SCE` setup slack +14.645 ns), `test_mode` 10.378 ns, slow corner; 63 of 63 `SCE` pins at each corner | `make check-capture-settling` |
| scan capture, one clock edge per pattern | every flip-flop takes its RTL register's value, every gate's enable seen 0 and 1 | 52 patterns against the patched RTL, none differs; all 63 enables seen 0 and 1; a coefficient word's enable tied low is caught on the ECO's netlist and missed on release 1.3.1's; with the slow and fast delays, one pattern per clock, none differs | `make check-capture`, `make check-capture-enable-fails`, `make check-capture-timed` |
| gated SRAM read registers | equal to free-running ones | proved for the three wrappers by k-induction, through the shared read module | `make check-read-gates` |
| hand-off views of the ECO | handed off and read back | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode and grade and the scan chain list, from the ECO's database; all 116 read-back items pass | `make handoff VARIANT=eco` |
| flow's own final report | no miss that sign-off does not show | WNS 0, TNS 0, worst setup +0.15 ns at 7.407 ns (release 1.3.1's layout) | the flow |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs at each grade); the RTL comparison rests 549 of 26,418 points on 20,000 random cycles, a count that varies from run to run | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% (106 set aside); with the extra bench added after the release, 96.7% and 90% | sign-off, release notes |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off |

## Release 1.4

Release 1.4 is commit 9e191c4: release 1.3.1's layout with a metal-only ECO
that moves every clock gate's test enable from `test_mode` to `scan_en`, so
that scan capture observes the gates' enable decoders (design review P6,
specification section Clock gates in scan test). Its `make release` from a
clean checkout did not run through: the ECO's two sign-off runs started
before the ECO's design files and netlist existed and failed at once, and so
did the steps that read them. Commit f3b2149 fixes the prerequisites. The
ECO's sign-off runs and the failed steps were then run on the release build
by their own `make` targets (run record 021). All four configurations end in
**SIGNOFF PASS** under the release bars on that build: the base layout and
the ECO, each at 118 and 135 MHz (30, 30, 31 and 31 checks passed, none
open).

Closed at this release:

- Scan capture follows each gate's enable: 52 patterns against the patched
  RTL, no bit differs, every one of the 63 enables seen 0 and 1, and an enable
  fault that release 1.3.1 misses is caught.
- The ECO adds, removes, moves and resizes no cell, routes 23 nets again and
  changes six masks (Via1 to Metal4), as sign-off's frozen check and a
  comparison of both streams show. Its review rows E1 to E7 are closed.
- Setup, hold, port skew, power, drop and EM of release 1.3.1 hold at both
  grades (table above).
- `make signoff` runs two sign-off runs at a time (one takes up to 20.1 GB
  of the machine's 47 GB) and the own checks four at a time. The release
  run's memory peaked at 37.0 GB.
- The kit's extra DRC rules pass on the ECO's stream of the release build
  (863 rules, no marker beside the kit's pad cells).
- The bench's pass test is one function (`scripts/simulation.py`), and the
  README keeps the release history in `doc/release_notes.rst`.

Open at this release:

- The release run did not run through, and a clean-checkout release of
  f3b2149 has not been run. The ECO's sign-off runs and the steps after them
  were run by hand on the release build.
- Stuck-at fault coverage of the capture patterns is not measured.
- The 135 MHz grade's margin stays thin: +0.048 ns at the `bist_fail` pad
  and port skew 0.457 ns against 0.5 ns; hold into the SRAM inputs is
  +0.100 ns.
- Mutants 7, 17, 27, 90 and 94 survive the design's testbench (90% and 90%
  with 106 set aside). An extra bench added after the release catches 7 and
  17 outside a release (release notes, Surviving mutants at release 1.4).
- The RTL comparison rests 549 of 26,418 points on random cycles.
- The cut `test_mode` nets keep open stubs above Metal4.

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench, coverage and mutant checks,
the lock, design and bench checks of the 135 MHz configuration (the testbench
at 7.407 ns) and of both ECO configurations on the patched RTL, synthesis and
the flow through global placement with its own checks, an equivalence proof of the placed netlist against the RTL, the early
sign-off, the floorplan checks, and the read-register proof and the unit
benches with their failing cases. It ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench`, `make unit` | the twelve testbench runs in Verilator, and every unit bench of `tests/unit` |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each saving its database, built at the 135 MHz grade's period |
| `make eco-rtl`, `make eco-synth`, `make eco` | the ECO's patched copy of the RTL, tests and constraints, its netlist, and its metal-only change on the final database (`build/flow/results/.../eco`) |
| `make signoff` | the sign-off of the base layout and the ECO at both grades, two runs at a time (one run takes up to 20.1 GB), then every own check on the ECO's layout, four at a time (`GRADE=118` or `135` for a check that depends on the period) |
| `make release` | `make signoff` under the release bars, the timed capture and its failing cases, the hand-off views of the ECO with their read-back, the lockup-latch paths and the report excerpts |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and the scan chain list in `build/handoff/`, each read back |
| `VARIANT=eco` | points the own checks, the hand-off, the excerpts and `make extra-drc` at the ECO's layout, with folders ending in `_eco` |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make excerpts`, `make lockup-paths`, `make power-breakdown`, `make supply-currents` | report excerpts, lockup-latch paths, power by group and supply currents of a sign-off run |
| `make extra-drc` | the kit's extra DRC rules on the built GDS (about 90 minutes) |
| `python3 model/gen_cases.py` | the reference model's test cases in `tests/cases/` (`--check` compares a fresh set with them) |

Every own check has a target of its own and a `-fails` target that feeds it a
bad input and must fail. The checks and their limits are listed in the
sign-off document (Fermo-INB sign-off, Running).

The project needs the installed `signoff` command, the synthesis tool, the
router, the simulator and the equivalence checker, OpenROAD-flow-scripts,
SymbiYosys with Yosys for the read-register proof, and the IHP SG13G2 kit.
`tools/README.rst` names the tools, their versions and the step each one
runs. `build/` is a working folder and is never committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule, memories, clocks, resets, BIST and test
- `doc/interface.rst`: pins, ports, the ring frame and the outcome where requests meet
- `doc/units.rst`: the signals between units
- `doc/integration.rst`: notes for chip integration, the board and the system
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/signoff.rst`: the project's own checks
- `doc/release_notes.rst`: every release with its commit, run, closed and open items, and the argument for each surviving mutant
- `runs/README.rst`: the table of layout runs and their records
