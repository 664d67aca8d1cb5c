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

The picture shows the layout of release 1.3.1 (run 019,
`runs/019-release-1.3.1.rst`). The release notes give every release with
its run and what it closed and left open.

## Targets and results

Figures are from the release 1.3.1 run (run 019 of commit c6eb8e9), its two
sign-off runs under the release bars (`runs/019-signoff-excerpt.txt`, which
`runs/signoff.csv` matches) and its own checks, unless a row names another
run. Run 018's layout B has the same netlist and final DEF. Timing is
flat, because the chip is one level and sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, 118 MHz grade, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.763 ns (`smp_ready` to its pad) | sign-off, `signoff/inb_chip.toml` |
| core clock, 135 MHz grade, setup at slow corner with OCV | 7.407 ns, slack >= 0 | +0.049 ns (`bist_fail` to its pad); period goal 7.407 ns met | sign-off, `signoff/inb_chip_135.toml` |
| hold, fast corner, every mode, both grades | slack >= 0 | +0.099 ns (release 1.3: +0.080 ns) | sign-off |
| clock gating, every gate in every mode and corner | slack >= 0 | 63 gates; setup +2.621 ns at 118 MHz and +1.554 ns at 135 MHz (slow), hold +0.287 ns (fast) | sign-off, `runs/019-paths-and-clocks.txt` and `runs/019-paths-and-clocks-135.txt` |
| scan shift with the three clocks as one set, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (81 of 81 slack items at each grade); hold through the lockup latches +0.264 ns at the fast corner | sign-off, `make lockup-paths` |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met at both grades, sdc check passes; port registers within 0.457 ns of the mean clock arrival (at most 0.5) | sign-off |
| block with three iterations | at most 1,150 core cycles | 1,124 at 8.474 ns, 1,121 at 7.407 ns | bench run `workload` of each configuration |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 41,962 logic cells at `EQ_TAPS` = 4, the nearest value | sign-off, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52%, within half a point | 52.45% (core 1,836.48 um, die 2,577.60 um) | `make check-floorplan-final` |
| die area | at most 6,745,000 um2 | 6,644,022 um2 | sign-off, goal |
| power at the peak workload, slow corner | goal: at most 34.5 mW at each grade | 28.13 mW at 118 MHz (release 1.3: 28.30), 29.36 mW at 135 MHz; with every SRAM access priced 27.87 and 29.27 mW | sign-off, goal; `make check-peak-power` |
| static IR drop per rail | 1.6% at workload power | 0.17% (1.82 mV) at 118 MHz, 0.18% (1.99 mV) at 135 MHz | sign-off |
| supply EM | 40% of the LEF DC limit | worst 0.20 of that bound at 118 MHz (a Metal1 rail), 0.23 at 135 MHz scaled by `make check-peak-power GRADE=135` | `make check-em` |
| core clock trunk | twice minimum width | met on all 4 trunk nets | `make check-trunk` |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | sign-off, `make check-top-layer` |
| DRC | no marker | none, beside 971 uncounted markers inside the kit's pad cells; the kit's extra rules were not run on this layout | sign-off |
| LVS | clean | 25 of 25 items | sign-off |
| memory BIST on the final netlist | passes, and fails on a faulty macro | passes; 27 injected faults each raise `bist_fail` and name their group; BIST 17.8 mW against 32.8 mW for the workload, an estimate at the typical corner; with the slow and fast delays at 7.407 ns it passes, and a stuck read bit of the coefficient store fails it in group 3 | `make check-bist-netlist` and `make check-bist-timed GRADE=135` |
| scan chains | balanced within 5%, flushed | 4,066 and 4,065 flip-flops, no differing bit | `make check-scan` |
| scan capture timing, each clock at 40 ns with one clock per capture | slack >= 0 | setup +6.191 ns, hold +0.099 ns at the fast corner | sign-off, mode `capture` |
| `scan_en` and `test_mode` settling before a capture edge | within the procedure's 20 ns | `scan_en` 5.527 ns, `test_mode` 10.739 ns at the slow corner | `make check-capture-settling` |
| scan capture, one clock edge per pattern | every flip-flop takes its RTL register's value | 24 patterns, 191,816 bits compared, none differs; 3,328 macro read-register bits masked; with the slow and fast delays, one pattern per clock, none differs, and every timing-check report falls in a known class | `make check-capture`, `make check-capture-timed` |
| gated SRAM read registers | equal to free-running ones | proved for the three wrappers by k-induction, through the shared read module | `make check-read-gates` |
| scan chain list and the grade's constraints | handed off and read back | 2 chains, every link and clock traced; the 135 MHz grade's func and bist constraints read back at 7.407 ns; all 116 read-back items pass | `make handoff` |
| flow's own final report | no miss that sign-off does not show | WNS 0, TNS 0, worst setup +0.15 ns at 7.407 ns | the flow |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs at each grade); the RTL comparison rests 549 of 26,418 points on 20,000 random cycles, a count that varies from run to run | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | sign-off |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off |

## Release 1.3.1

Release 1.3.1 is commit c6eb8e9, built by `make release` from a clean
checkout. Both speed grades end in **SIGNOFF PASS** on one layout (30 checks
passed each, none open), every own check passes, and `signoff/pending` is
empty.

Closed at this release:

- The hand-off read-back passes all 116 items. The clock script now holds
  `A_BIST_CLK` out of the tree with `A_CLK`, so no clock buffer is left
  without a load (design review B3, run record 018).
- The clock advance takes the latest tree net that arrives no more than
  30 ps after its target (record 018).
- Memory BIST supply current is measured in each of the eight BIST groups at
  both grades (at most 14.7 mA, integration notes).
- Every unit bench of `tests/unit` passes, and `make unit` runs in CI.

Open at this release:

- The 135 MHz sign-off of the release run was stopped by the kernel for want
  of memory. It was run again on the release build with the same command and
  folder and passes, but `make release` reports that step as failed.
- The 135 MHz grade's worst path is `bist_fail` to its pad with +0.049 ns,
  and the port registers are within 0.457 ns of the mean clock arrival,
  against sign-off's 0.5 ns, because the BIST status registers are clocked
  early.
- Hold into the SRAM inputs at the fast corner is the chip's thinnest,
  +0.099 ns.
- Scan capture cannot reach the gates' enable decoders (design review P6),
  and stuck-at coverage is not measured.
- Mutants 7, 17, 27, 90, 94 and 106 survive, so the control draw is 85%
  (bar 70%). Each needs something that no test at the pins can give, as the
  release notes argue mutant by mutant. The RTL comparison rests 549 of
  26,418 points on random cycles.
- The BIST supply rows are 20 us averages in each group's march, so the
  current while both macros of groups 0 to 3 are accessed in the same cycle
  is not shown on its own.
- The kit's extra DRC rules were not run on this layout.
- At global route the flow's estimate was -1.02 ns of setup on one long
  route, which the extracted layout did not repeat (record 018).

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench, coverage and mutant checks,
the lock, design and bench checks of the 135 MHz configuration (the testbench
at 7.407 ns), synthesis and the flow through global placement with its own
checks, an equivalence proof of the placed netlist against the RTL, the early
sign-off, the floorplan checks, and the read-register proof and the unit
benches with their failing cases. It ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench`, `make unit` | the twelve testbench runs in Verilator, and every unit bench of `tests/unit` |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each saving its database, built at the 135 MHz grade's period |
| `make signoff` | the sign-off of both grades side by side, then every own check (`GRADE=118` or `135` for a check that depends on the period) |
| `make release` | `make signoff` under the release bars, the hand-off views with their read-back, the report excerpts and the lockup-latch paths |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and the scan chain list in `build/handoff/`, each read back |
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
