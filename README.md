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

The picture shows the layout of release 1.6 (run 023,
`runs/023-release-1.6.rst`). The release notes (`doc/release_notes.rst`)
give every release with its run and what it closed and left open.

## Targets and results

Figures are from release 1.6 (run 023): the layout of commit 8a32e5b built by
`make release` from a clean checkout, its two sign-off runs under the release
bars (`runs/023-signoff-excerpt.txt`, which `runs/signoff.csv` matches) and
its own checks, unless a row names another run. Timing is flat, because the
chip is one level and sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, 118 MHz grade, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.762 ns (`smp_ready` to its pad) | sign-off, `signoff/inb_chip.toml` |
| core clock, 135 MHz grade, setup at slow corner with OCV | 7.407 ns, slack >= 0 | +0.147 ns (`bist_fail` to its pad); period goal 7.407 ns met | sign-off, `signoff/inb_chip_135.toml` |
| hold, fast corner, every mode, both grades | slack >= 0 | +0.087 ns (`wb1_addr[3]` into `A_ADDR[3]` of `u_wb_1`) | sign-off |
| reset of one domain in a crossing | a push, pop or shadow load is whole or absent; an unfinished commit leaves its channel's valid bit clear, and a ring reset with none in flight leaves every bit; an interface reset loses at most 9 symbols | the reset races pass on the final netlist at the slow and fast corners (2,668 FIFO and 244 ring trials, no torn pointer or frame); the bench's `reset_commit` passes 48 ring resets, `reset_ring_idle` keeps every bit, `reset_if_full` loses at most 9 symbols at 80 offsets and `reset_ring_update` passes 10 trials, at each grade | `make check-reset-race`, bench runs `reset_ring+reset_commit`, `reset_if+reset_if_full` and `ring+reset_ring_idle+reset_ring_update` |
| clock gates' test enable | every `SCE` from `scan_en` | 63 of 63 through an even number of inverters; `test_mode` on 20 multiplexer selects alone; no slew, capacitance or fanout violation on either tree (worst `SCE` slew 0.452 ns, slow) | `make check-test-enables`, `make check-test-trees` |
| clock gating, every gate in every mode and corner | slack >= 0 | 63 gates; setup +2.722 ns at 118 MHz and +1.655 ns at 135 MHz (slow), +10.698 ns in capture at 40 ns, hold +0.239 ns (fast) | sign-off, `runs/023-paths-and-clocks.txt` and `-135.txt` |
| scan shift with the three clocks as one set, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (81 of 81 slack items at each grade); hold through the lockup latches +0.250 ns at the fast corner | sign-off, `make lockup-paths` |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met at both grades, sdc check passes; port registers within 0.460 ns of the mean clock arrival (at most 0.5) | sign-off |
| block with three iterations, consecutive samples of each channel at least 400 ns apart (2.5 MS/s) | at most 1,150 core cycles | 1,124 at 8.474 ns, 1,121 at 7.407 ns | bench run `workload` of each configuration |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 42,833 cells after synthesis at `EQ_TAPS` = 4, the nearest value | sign-off, `runs/sizing-eq-taps.rst` |
| utilization, square core | 52%, within half a point | 52.22% (core 1,836.48 um, die 2,577.60 um) | `make check-floorplan-final` |
| die area | at most 6,745,000 um2 | 6,644,022 um2 | sign-off, goal |
| power at the peak workload, slow corner | goal: at most 34.5 mW at each grade | 28.38 mW at 118 MHz, 29.63 mW at 135 MHz | sign-off, goal |
| static IR drop per rail | 1.6% at workload power | 0.21% (2.27 mV) at 118 MHz, 0.23% (2.48 mV) at 135 MHz | sign-off |
| supply EM | 40% of the LEF DC limit | worst 0.355 of that bound at 118 MHz (a Metal1 rail); peak workload with every SRAM access priced 28.17 and 29.57 mW, worst EM ratio scaled to it 0.35 and 0.41 | `make check-em`, `make check-peak-power` |
| core clock trunk | twice minimum width | met on all 4 trunk nets | `make check-trunk` |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | sign-off, `make check-top-layer` |
| DRC | no marker | none, beside 971 uncounted markers inside the kit's pad cells; with the kit's extra rules (863 rules) on the release build's stream, none | sign-off, `make extra-drc` |
| LVS | clean | 25 of 25 items | sign-off |
| memory BIST on the final netlist | passes, and fails on a faulty macro | passes at both grades; 27 injected faults each raise `bist_fail` and name their group; with the slow and fast delays at 7.407 ns it passes | `make check-bist-netlist` and `make check-bist-timed GRADE=135` |
| scan chains | balanced within 5%, flushed | 4,070 and 4,070 flip-flops, no differing bit | `make check-scan` |
| scan capture timing, each clock at 40 ns with one clock per capture | slack >= 0 | setup +3.969 ns (slow), hold +0.087 ns (fast) | sign-off, mode `capture` |
| `scan_en` and `test_mode` settling before a capture edge, `scan_en` at every clock gate's `SCE` | within the procedure's 20 ns | `scan_en` 5.248 ns to its last scan flip-flop (worst `SCE` setup slack +15.054 ns), `test_mode` 7.859 ns, slow corner; 63 of 63 `SCE` pins at each corner | `make check-capture-settling` |
| scan capture, one clock edge per pattern | every flip-flop takes its RTL register's value, every gate's enable seen 0 and 1 | 50 patterns, none differs; all 63 enables seen 0 and 1; a coefficient word's enable tied low is caught (33 bits, all behind that gate); with the slow and fast delays, one pattern per clock, none differs | `make check-capture`, `make check-capture-enable-fails`, `make check-capture-timed` |
| gated SRAM read registers | equal to free-running ones | proved for the three wrappers by k-induction, through the shared read module | `make check-read-gates` |
| hand-off views | handed off and read back | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode and grade and the scan chain list; all 116 read-back items pass | `make handoff` |
| flow's own final report | no miss that sign-off does not show | WNS 0, TNS 0, worst setup +0.23 ns at 7.407 ns | the flow |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs at each grade); the RTL comparison rests 558 of 26,445 points on 20,000 random cycles, a count that varies from run to run | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20, one proved equivalent) | sign-off, release notes |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | sign-off |

## Release 1.6

Release 1.6 is commit 8a32e5b. It mends two faults that release 1.5's reset
mends brought in, and its layout is built again from the mended RTL with
release 1.5's flow. The commits after it change documents and records only.

- A ring reset with no commit in flight cleared the valid bit of the channel
  committed last, after an odd number of commits since the previous ring
  reset, because the core side's crossing clear resets the two commit
  toggles at different edges. `coef_seen` is now low under the clear.
- An interface reset could lose 10 symbols, one more than the specification
  allows, because the symbol pop still happened at the first `if_clk` edge
  after `if_rst_n` fell. The pop now stops at once, and for the same reason
  the ring sends no copy or commit toggle once `ring_rst_n` has fallen.

`make release` of a clean checkout of 8a32e5b with an empty `build/` ran
from 17:52 to 19:54 on 2026-12-27 (123 minutes) and passed end to end, with
no step run again by hand. Both sign-off runs end in **SIGNOFF PASS** under
the release bars (30 checks each, record included), and every own check
(`check-reset-race` included), the timed capture and its failing cases, the
hand-off read-back (116 of 116) and the excerpts pass. Its final DEF equals
that of the development layout of 3cead8c, whose figures `runs/signoff.csv`
records. After it, the kit's extra DRC rules (863) ran on the release build's
stream (20:02 to 20:44) and leave no marker beside the kit's pad cells. The scripts, patches and sign-off configurations of
release 1.4's ECO (`eco/`, `flow/eco_scan_enable.tcl`, `flow/net_shapes.tcl`,
`scripts/draw_nets.py`, `scripts/check_stream_layers.py`,
`signoff/inb_chip_eco.toml` and `_eco_135.toml`) stay in the tree, outside
the build and CI, and run at commit fd3e42c (`make eco`).

Closed at this release:

- Both faults, each with a test in the design's testbench that fails on
  release 1.5's RTL and passes on the mended RTL at both grades (record 023):
  `reset_ring_idle` (valid bits `11110111` and a dropped block before the
  mend), `reset_if_full` (80 reset offsets over two `if_clk` cycles, up to 10
  symbols lost before the mend, at most 9 after) and `reset_ring_update` (an
  update at the first ring edge of a ring reset; 6 of 10 trials fail at
  118 MHz and 7 at 135 MHz before the mend).
- Every comparison of two registers that a crossing clear resets at
  different edges was read for an unmasked use, and every crossing port for a
  transfer after its own domain's reset (record 023); the ring's update
  toggles were the one other case.

Open at this release:

- Stuck-at fault coverage of the capture patterns is not measured.
- The reset races use nominal delays without derate, and on this layout every
  FIFO trial pushes whole, because the windows come from release 1.4's reset
  paths. `make check-reset-race-windows`, which sizes the windows from the
  layout's reset paths, fails on this layout: no path from `if_rst_n` reaches
  the FIFO's word gates or pointers within a cycle.
- The late commit toggle is tested only in the probe build (`make
  bench-probes`), and no test aims a core reset at an edge.
- Port skew at the core clock's two BIST status registers is 0.460 ns
  against 0.5 ns (release 1.5: 0.357 ns).
- Mutants 6, 17 and 28 of the whole draw and 91 and 95 of the control draw
  survive the design's testbench (release notes, Surviving mutants at release
  1.6).
- The RTL comparison rests 558 of 26,445 points on random cycles.

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench, coverage and mutant checks,
the lock, design and bench checks of the 135 MHz configuration (the testbench
at 7.407 ns), synthesis and
the flow through global placement with its own checks, an equivalence proof of the placed netlist against the RTL, the early
sign-off, the floorplan checks, and the read-register proof and the unit
benches with their failing cases. It ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench`, `make unit` | the twelve testbench runs in Verilator, and every unit bench of `tests/unit` |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each saving its database, built at the 135 MHz grade's period |
| `make signoff` | the sign-off at both grades, two runs at a time (one run takes up to 20.1 GB), then every own check, four at a time (`GRADE=118` or `135` for a check that depends on the period) |
| `make release` | `make signoff` under the release bars, the timed capture and its failing cases, the hand-off views with their read-back, the lockup-latch paths and the report excerpts |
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
