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
`runs/019-release-1.3.1.rst`). Release 1.3 had a layout on the same die that
differs in its clock tree. Release 1.2 had another layout on a die of
2,565.60 um, and releases 1.0 and 1.1 one of 2,591.04 um.

## Release 1.3.1

Release 1.3.1 is commit c6eb8e9. It is release 1.3 with the fault that its
hand-off read-back found mended: the clock script held each SRAM's `A_CLK`
out of the tree while the tree was built, but not `A_BIST_CLK`, so the tree
builder hung ten leaf buffers on those pins alone, and the clock advance then
left them without a load and their nets without parasitics. The script now
holds both clock pins out, and the flow stops on any buffer that drives no
load (design review B3, run record 018). Function, pins, RTL and netlist are
release 1.3's, and both speed grades are signed off on the new layout.

A clean checkout of c6eb8e9 with an empty `build/`, beside the project's
lock, was built by `make release` in 127 minutes on 2026-12-26. The 118 MHz
sign-off under the release bars ends in **SIGNOFF PASS** (30 checks passed,
none open). The 135 MHz sign-off of that run was stopped by the kernel for
want of memory, because another DRC run had been started beside the release.
It was run again on the release build with the same command and folder, and
ends in **SIGNOFF PASS** (30 checks passed, none open). The steps of `make
release` that read the 135 MHz run came after it had finished (run record
019, `runs/019-signoff-excerpt.txt`), so `make release` reports only the
stopped run as failed. Every own check passes, and the hand-off read-back passes all 116 items.

Closed at this release:

- The hand-off read-back passes every item, the netlist's parasitics at each
  corner among them (`signoff/pending` is empty).
- Both grades on one layout: setup +0.049 ns at 7.407 ns (`bist_fail` to its
  pad) and +0.763 ns at 8.474 ns (`smp_ready` to its pad), hold +0.099 ns at
  the fast corner (release 1.3: +0.080 ns), all 63 clock gates timed.
- Power at the peak workload, slow corner: 28.13 mW at 118 MHz and 29.36 mW
  at 135 MHz (release 1.3: 28.30 and 29.57 mW). At 118 MHz the clock network
  fell by 0.23 mW, with the ten loadless buffers gone and the tree rebuilt
  without the BIST clock pins; the registers and combinational cells moved by
  under 0.03 mW each.
- The clock advance now takes the latest tree net that arrives no more than
  30 ps after its target, since a late clock costs the SRAM read path or the
  pad and an early one only paths with a nanosecond to spare (record 018).
- Memory BIST supply current is measured in each of the eight BIST groups at
  both grades, on this layout: at most 14.7 mA (135 MHz, fast corner, groups
  0 to 2), against 37.2 mA for the busy engine (integration notes).
- Every unit bench of `tests/unit` builds and passes in the simulator, and
  `make unit` runs them in CI. The two benches that had been broken since
  release 1.2 expected behaviour from before the context repair, or changed
  their inputs on the clock edge; no design fault was found.

Open at this release:

- The 135 MHz grade's worst path is `bist_fail` to its pad with +0.049 ns,
  and the port registers are within 0.457 ns of the mean clock arrival,
  against sign-off's 0.5 ns, because the BIST status registers are clocked
  early.
- Hold into the SRAM inputs at the fast corner is the chip's thinnest,
  +0.099 ns.
- Scan capture cannot reach the gates' enable decoders (design review P6),
  and stuck-at coverage is not measured.
- Mutants 7, 17, 27, 90, 94 and 106 survive; 106 had been set aside by
  sign-off's analysis in release 1.3 and was not this time, so the control
  draw is 85% (bar 70%). The RTL comparison rests 549 of 26,418 points on
  random cycles.
- The BIST supply rows are 20 us averages in each group's march, so the
  current while both macros of groups 0 to 3 are accessed in the same cycle
  is not shown on its own.
- The kit's extra DRC rules were not run on this layout: the run started
  beside the release was stopped to free memory.
- At global route the flow's estimate was -1.02 ns of setup on one long
  route, which the extracted layout did not repeat (record 018).

## Release 1.3

Release 1.3 is commit 561b227. It adds a 135 MHz speed grade: the same
function, pins and layout, with `core_clk` at 7.407 ns in the functional and
BIST modes (`signoff/inb_chip_135.toml`, beside `signoff/inb_chip.toml` at
8.474 ns). The layout is built once, at the faster grade's clock, and both
configurations are signed off on it. A clean checkout of 561b227 with an
empty `build/`, beside the project's lock, was built by `make release`
in 139 minutes on 2026-12-26. Both sign-off runs under the release bars end
in **SIGNOFF PASS** (30 checks passed each, none open,
`runs/017-signoff-excerpt.txt`), with the power goal at both grades and the
period goal of the 135 MHz grade. The layout is not closed on every own
check: `make release` reported three failed steps. Two were the project's
scripts, mended after the run and run again on the release build, where they
pass: `check-peak-power` at 135 MHz was given the 118 MHz grade's workload
window (5c5986b), and the excerpts stopped where sign-off names a logic cell
at a node that the drop file lists under a filler (686b2e7). The third is
open: the hand-off read-back passes 113 of 116 items and fails the netlist's
parasitics item at each corner, because the clock advance leaves ten leaf
buffers of the core clock tree without a load, so extraction writes no
parasitics for their nets (`signoff/pending`, run record 017).

Closed at this release:

- Both grades are signed off on one layout (run 017): setup +0.056 ns at
  7.407 ns and +0.776 ns at 8.474 ns, hold +0.080 ns at the fast corner in
  every mode (release 1.2: +0.037 ns), all 63 clock gates timed in every mode
  and corner. Power at the peak workload, slow corner, is 28.30 mW at
  118 MHz and 29.57 mW at 135 MHz, both under the goal of 34.5 mW.
- Measured before changing (record 015): release 1.2's layout at 7.407 ns
  failed 219 endpoints, worst -0.357 ns on the SRAM read path, because the
  clock script hung each SRAM on the nearest leaf of the register tree.
  The flow now clocks each SRAM 0.45 to 0.73 ns ahead of its read registers
  at the slow corner from a buffer of its own, clocks the two BIST status
  registers 0.4 ns early for their 5 pF pads, buffers soft SRAM inputs,
  repairs at the grade's period and once more on the routed design (record
  016). No RTL was retimed.
- An independent review of the plan found G1 to G4, and the grade's own runs
  found B1 and B2 (design review). B1 was a real fault that the locked
  testbench found at 7.407 ns: after an interface reset `mdm_valid` could
  return at the same edge as `smp_ready`, against the specification's order.
  `fmt_tx` now pops one edge later, and the testbench passes unchanged at both
  periods. B2 was a scan stitch that ended a segment on a synchronizer's first
  stage, which crossings failed.
- The 118 MHz grade moved from 28.43 to 28.30 mW: the clock network
  +0.59 mW (0.24 mW of it the fourteen advance buffers, the rest the rebuilt
  tree), register internal power -0.18 mW and combinational cells and repair
  buffers -0.52 mW. The one new register (`fmt_tx`'s hold flag) adds under
  0.01 mW.
- R1: every timing-check report of the timed capture check on release 1.2 is
  tied to its check and pins, and none is a timing fault of that layout
  (`runs/timing-checks-release-1.2.rst`). The check now lists and classifies
  its reports on every run. On the release 1.3 netlist it passes at both
  corners, no bit differs, and its 1,625,780 (slow) and 3,116,573 (fast)
  reports fall in release 1.2's classes (run record 017).
- R2: the busy-engine and BIST supply currents are measured again on the new
  layout at both grades with every SRAM access priced (integration notes).
- R3: the three SRAM wrappers share one read module, `inb_sram_read`; the
  read-gate proof, the chain list and check-capture follow its names.
- R4: the core is sized from a routed layout's cell area, and the final
  layout sits at 52.34% (check-floorplan holds it to half a point and fails
  on release 1.2's 52.96%). The die is 2,577.60 um square, 6,644,022 um2.
- Memory BIST on the final netlist with the sign-off run's delays at 7.407 ns
  passes at the slow and fast corners, and a stuck read bit of the
  coefficient store fails it in its group (`make check-bist-timed`).
- The hand-off holds the 135 MHz grade's functional and BIST constraints
  beside the 118 MHz grade's, and each is read back with its period.

Open at this release:

- The hand-off read-back fails on the ten loadless clock buffers (above),
  mended in release 1.3.1.
- The 135 MHz grade's worst path is `bist_done` to its pad with +0.056 ns,
  and hold into the SRAM inputs at the fast corner is the chip's thinnest
  (+0.080 ns, design review G4).
- Scan capture cannot reach the gates' enable decoders (design review P6),
  and stuck-at coverage is not measured.
- Mutant survivors, the RTL comparison's random points (550 of 26,418) and
  the SRAM models' timing checks that the SDF cannot reach stand as in
  release 1.2 (see Status).
- The BIST supply-current window covers group 0 only.

## Release 1.2

Release 1.2 is commit 0f4c0d7. A clean checkout of that commit with an empty
`build/`, beside the project's lock, was built by `make release` in 99
minutes on 2026-12-26. The whole sign-off under the release bars ends in
**SIGNOFF PASS** (30 checks passed, none open, `runs/014-signoff-excerpt.txt`),
with the new power goal among its goals. Every own check passes, the new
`make check-read-gates` among them, and the hand-off read-back passes all
114 items (`runs/014-release-1.2.rst`).

Closed at this release:

- Power at the peak workload, slow corner, is **28.43 mW**, 25.9% below
  release 1.1's 38.37 mW and under the goal of 34.5 mW. Sixty-one clock gates
  behind `inb_clock_gate`, forced on by `test_mode`, now clock the register
  banks that loaded rarely but were clocked on every edge: the configuration
  copy, the block's channel configuration, the coefficient words, the context
  samples, the unsent queue, the SRAM wrappers' read registers and the FIFO
  words. The registers' clock pins and the clock tree fell from 22.58 to
  11.61 mW (run records 012 and 013).
- Equal function: the locked testbench passes, unchanged, in every run;
  sign-off's gate-level runs, equivalence and RTL comparison pass; a proof for
  each SRAM wrapper shows that its gated read register holds the same word as
  the free-running one (`make check-read-gates`).
- Every figure that release 1.1 met is met again: setup +0.710 ns and hold
  +0.037 ns (release 1.1: +0.702 and +0.034), each of the 63 clock gates timed
  for clock-gating setup and hold in the four modes at three corners (worst
  +1.38 ns and +0.29 ns), 1,124 core cycles a block, drop 0.16%, cell area
  923,658 um2 (release 1.1: 946,710), die 2,565.60 um square.
- The review of the plan found nine points before the RTL changed, P1 to P9
  (design review). Its one change to the plan left `block_entry` behind its
  multiplexer, because its enable would come from the sample FIFO's words.

Open at this release:

- Scan capture cannot reach the gates' enable decoders, which end at a gate
  pin whose test enable is held (design review P6). Stuck-at coverage is not
  measured, as before.
- Five mutants of the sign-off's draw survive (see Status).
- The RTL comparison rests 570 of 26,415 points on 20,000 random cycles
  instead of a proof.
- After the release, `make check-capture-timed` ran the first capture
  pattern of each clock on the release netlist with the sign-off run's delays
  at the slow and fast corners: no bit differs. The models' timing checks,
  which only report, gave 2,684,304 reports on 481 instances at the slow
  corner and 1,663,371 on 291 at the fast one, far more than on release 1.1's
  netlist (16,088 on 5 and 612,081 on 12). After the release each was tied to
  its check and pins: none is a timing fault of the layout. Nearly all come at
  shift edges on the paths from `ring_clk` to `core_clk` that the shift
  constraints leave untimed for hold, and the rest are SRAM holds against the
  models' fixed 1.0 ns (`runs/timing-checks-release-1.2.rst`).
- After the release, `make check-bist-timed` ran memory BIST on the release
  netlist with the sign-off run's delays at the slow and fast corners, at
  8.474 ns and at 7.407 ns: it passes in each case, and a stuck read bit of
  the coefficient store fails it. The SDF had left the SRAMs' read delay from
  the BIST clock at the model's 1.0 ns, which the simulator took for every
  read; with the read delay from `A_CLK` copied to it, BIST still passes at
  7.407 ns and fails at 7.0 ns. Sign-off timing at 7.407 ns gives -0.357 ns
  on the SRAM read path (`runs/timed-bist-release-1.2.rst`).
- After the release, `make supply-currents` measured the busy engine and
  memory BIST on the release layout with the SRAMs priced per access: at
  8.474 ns the busy engine draws 27.9 mA at the slow corner and 33.2 mA at
  the fast one, and BIST 10.7 and 12.9 mA (integration notes).
- The other open items of release 1.1 below stand, but for hold at the fast
  corner, now +0.037 ns.

## Release 1.1

Release 1.1 is commit 3328328. A clean checkout of that commit with an empty
`build/` was built by `make release` in 92 minutes on 2026-12-26, as for
release 1.0. The whole sign-off under the release bars ends in **SIGNOFF
PASS** (30 checks passed, none open, `runs/011-signoff-excerpt.txt`), with
timing in the four modes `func`, `shift`, `bist` and `capture` at the three
corners. Every own check passes, `make check-capture` and
`make check-capture-settling` among them, and the hand-off read-back passes
all 114 items, the chain list included. The layout is release 1.0's, DEF for
DEF, and the RTL is unchanged (`runs/011-release-1.1.rst`).

Closed at this release:

- Scan capture is a sign-off mode (`capture`, all three clocks at the
  tester's 40 ns): one clock per capture, the resets timed through their
  `test_mode` bypasses with recovery and removal, and paths between domains
  held to their crossing bounds. `scan_en` and `test_mode`, which the mode
  holds by case analysis, are timed against the capture edge on the sign-off
  run's extraction by `make check-capture-settling` (design review I4, run
  records 010 and 011).
- Capture patterns on the final netlist: `make check-capture` loads 24
  random patterns through both chains, eight per clock, gives one capture
  edge and compares every flip-flop with the RTL register of its name from
  the same state. No bit differs, and a netlist with one flip-flop's input
  tied fails.
- The chain list of the final database is handed off
  (`inb_chip_chains.txt`) with the capture SDC, and `make check-handoff`
  traces it again in the hand-off netlist and the final DEF.
- The flow's own final report meets every path: its extraction had put
  1.62 pF on each net from a pad cell to its bond pad, from the bond pad's
  pin plates on Metal2 to TopMetal1. The flow now reads the bond pad pinned on
  TopMetal2 alone; the repairs and the layout did not change (design review
  F3, run record 009).
- A dry run (`make -n signoff` or `make -n release`) prints the sign-off
  command instead of starting it.

Open at this release:

- Hold at the fast corner has 0.034 ns of slack, as at release 1.0.
- The capture patterns of the release run without delays, and their stuck-at
  fault coverage is not measured, since no pattern generator is installed.
  After the release, `make check-capture-timed` ran the first pattern of each
  clock on the release netlist with the sign-off run's delays at the slow and
  fast corners: no bit differs, and a tied input fails. The SRAM models'
  timing checks reported against their fixed 1.0 ns hold limits (16,088 at
  the slow corner, 612,081 at the fast one) and were not studied one by one. 2,971 flip-flops
  never changed at their own edge in the 24 patterns, so only their hold
  value was compared; the macros' read registers (416 flip-flops) are masked;
  the resets, the functional side of the bypasses and the output pads are not
  exercised.
- `scan_en` and `test_mode` settling is timed by an own check, not by the
  sign-off command, because the capture mode holds both pins by case
  analysis.
- A shift of both chains with the slow corner's delays (SDF) passed but
  reported 12,689 timing-check violations on five instances. The first 300
  were hold checks of four SRAM models against the models' own 1.0 ns
  limits, which the SDF did not replace, and at the one examined the macro's
  inputs were still unknown. The rest were not studied (`tools/README.rst`).
- Neither the flow's extraction nor sign-off's counts the bond pad's own
  metal on the 52 port nets (about 0.1 pF for its Metal2 plate alone, by the
  kit's extraction rules).
- A block's own last symbols, whose windows reach its samples 257-D to 255,
  are computed from a partial repair, since the decisions that complete it
  belong to the next block (specification, Reconstruction).
- Sign-off's RTL equivalence rests part of its compare points on 20,000
  random cycles instead of a proof. The count varies from run to run of the
  same design: 564 of 26,379 in the release 1.1 run, and 415 in another clean
  build of release 1.0's design.
- Six mutants survive the sign-off's draw (see Status).

## Release 1.0

Release 1.0 is commit 26dfff4. A clean checkout of that commit with an
empty `build/` was built by `make release` in 96 minutes on
2026-12-25: synthesis, the layout to GDS, the whole sign-off under its release
bars (`signoff run signoff/inb_chip.toml --release`), every own check, the
hand-off views with their read-back, the report excerpts and the lockup-latch
paths. The sign-off ends in **SIGNOFF PASS** (30 checks passed, none
open, `runs/008-signoff-excerpt.txt`), and every own check and the read-back
pass. The layout is the same as that of run 007, DEF for DEF. The kit's extra
DRC rules, which sign-off leaves out at this size, found no marker in the
design's own shapes on the same GDS; 971 markers inside the kit's pad cells,
where a bond pad meets its I/O cell, are listed and not counted, as in
sign-off (`runs/008-release-1.0.rst`).

Closed at this release:

- Every target of the requirements is met except the cell count, which is an
  estimate (45,285 logic cells at `EQ_TAPS` = 4, the nearest setting).
- Sign-off: timing in the three modes at three corners, IR drop, EM, DRC,
  LVS, gate-level simulation, equivalence, coverage and mutants.
- Memory BIST on the final netlist, passing and with a fault in each of the
  24 comparator checks (every macro's read data stuck at 0 and at 1) and an
  address fault in a macro of each size; scan shift of both chains on the
  final netlist.
- Hand-off views (GDS, LEF, netlist, Liberty and SPEF per corner, SDC per
  mode), read back and compared with the sign-off run; integration notes
  (`doc/integration.rst`).

Open at this release:

- The flow's own final timing report misses on pad paths (`bist_fail`
  -1.28 ns, `smp_ready` -0.97 ns, a `scan_en` path -0.47 ns), because its
  extraction puts about 1.6 pF on the net from a pad cell to its bond pad,
  where sign-off has 0.22 pF. The net has no wires, so the figure comes from
  the pin shapes. Sign-off meets these paths (design review F3).
- Hold at the fast corner has 0.034 ns of slack.
- Scan capture is timed in no mode and no capture pattern was simulated
  (design review I4).
- A block's own last symbols, whose windows reach its samples 257-D to 255,
  are computed from a partial repair, since the decisions that complete it
  belong to the next block (specification, Reconstruction).
- Sign-off's RTL equivalence rests 564 of 26,379 compare points on 20,000
  random cycles instead of a proof.
- Six mutants survive the sign-off's draw (see Status).

How the views and reports are built: `make release` does all of the
following, and each step can run alone.

| command | writes |
|---|---|
| `make signoff` (`SIGNOFF_FLAGS=--release` at a release) | the whole sign-off in `build/signoff/full`: timing reports per mode and corner in `timing/`, IR drop and EM in `ir/`, DRC and LVS in `drc/` and `lvs/`, the parasitics per corner in `parasitics/`, and `report.json`; then every own check in `build/checks` |
| `make handoff` | the views in `build/handoff`, each corner's timing model from a session of its own, then `make check-handoff` reads every view back into `build/handoff/check` |
| `make excerpts` | `build/excerpts/paths-and-clocks.txt`: worst paths per mode and corner, clock insertion and skew, drop per rail, EM per layer, trunk widths |
| `make lockup-paths` | shift-mode setup and hold through each lockup latch at the fast and slow corners, in `build/checks` |
| `make extra-drc` | the kit's extra DRC rules on the GDS, in `build/signoff/extra` (about 90 minutes) |

## Targets and results

Figures are from the release 1.3.1 run (run 019 of commit c6eb8e9), its two
sign-off runs under the release bars (`runs/019-signoff-excerpt.txt`, which
`runs/signoff.csv` matches) and its own checks, unless a row names another
run. Run 018's layout B has the same netlist and final DEF. Timing is
flat: the chip is one level, so sign-off times it whole.

| target | limit | measured | source |
|---|---|---|---|
| core clock, 118 MHz grade, setup at slow corner with OCV | 8.474 ns, slack >= 0 | +0.763 ns (`smp_ready` to its pad) | run 019 sign-off, `signoff/inb_chip.toml` (c6eb8e9) |
| core clock, 135 MHz grade, setup at slow corner with OCV | 7.407 ns, slack >= 0 | +0.049 ns (`bist_fail` to its pad); period goal 7.407 ns met | run 019 sign-off, `signoff/inb_chip_135.toml` (c6eb8e9) |
| hold, fast corner, every mode, both grades | slack >= 0 | +0.099 ns (release 1.3: +0.080 ns) | run 019 sign-off (c6eb8e9) |
| clock gating, every gate in every mode and corner | slack >= 0 | 63 gates; setup +2.621 ns at 118 MHz and +1.554 ns at 135 MHz (slow), hold +0.287 ns (fast) | run 019 sign-off (c6eb8e9), `runs/019-paths-and-clocks.txt` and `-135.txt` |
| scan shift with the three clocks as one set, bist mode, interface and ring clocks | slack >= 0 | met in every mode and corner (81 of 81 slack items at each grade); hold through the lockup latches +0.264 ns at the fast corner | run 019 sign-off (c6eb8e9), `make lockup-paths` |
| port budgets (sample 13 ns, modem 9 ns, ring 50 ns) | no easier than the specification | met at both grades, sdc check passes; port registers within 0.457 ns of the mean clock arrival (at most 0.5) | run 019 sign-off (c6eb8e9) |
| block with three iterations | at most 1,150 core cycles | 1,124 at 8.474 ns, 1,121 at 7.407 ns | bench run `workload` of each configuration, run 019 (c6eb8e9) |
| cells | about 31,000, `EQ_TAPS` 4 to 8 | 41,962 logic cells at `EQ_TAPS` = 4, the nearest value | run 019 sign-off (c6eb8e9), `runs/sizing-eq-taps.rst` |
| utilization, square core | 52%, within half a point | 52.45% (core 1,836.48 um, die 2,577.60 um) | `make check-floorplan-final` on run 019 (c6eb8e9) |
| die area | at most 6,745,000 um2 | 6,644,022 um2 | run 019 sign-off (c6eb8e9), goal |
| power at the peak workload, slow corner | goal: at most 34.5 mW at each grade | 28.13 mW at 118 MHz (release 1.3: 28.30), 29.36 mW at 135 MHz; with every SRAM access priced 27.87 and 29.27 mW | run 019 sign-off (c6eb8e9), goal; `make check-peak-power` |
| static IR drop per rail | 1.6% at workload power | 0.17% (1.82 mV) at 118 MHz, 0.18% (1.99 mV) at 135 MHz | run 019 sign-off (c6eb8e9) |
| supply EM | 40% of the LEF DC limit | worst 0.20 of that bound at 118 MHz (a Metal1 rail), 0.23 at 135 MHz scaled by `make check-peak-power GRADE=135` | `make check-em` on run 019 (c6eb8e9) |
| core clock trunk | twice minimum width | met on all 4 trunk nets | `make check-trunk` on run 019 (c6eb8e9) |
| TopMetal2 spacing (TM2.bR) | 5 um | met (closest 5.00 um) | `make check-tm2` on run 019 (c6eb8e9) |
| routing layers | Metal1 to TopMetal2; signals on Metal2 to Metal5 by the layer plan | the 52 ports are the bond pads on TopMetal2; no routed signal above Metal5 | run 019 sign-off (c6eb8e9), `make check-top-layer` |
| DRC | no marker | none, beside 971 uncounted markers inside the kit's pad cells; the kit's extra rules were not run on this layout | run 019 sign-off (c6eb8e9) |
| LVS | clean | 25 of 25 items | run 019 sign-off (c6eb8e9) |
| memory BIST on the final netlist | passes, and fails on a faulty macro | passes; 27 injected faults each raise `bist_fail` and name their group; BIST 17.8 mW against 32.8 mW for the workload, an estimate at the typical corner; with the slow and fast delays at 7.407 ns it passes, and a stuck read bit of the coefficient store fails it in group 3 | `make check-bist-netlist` and `make check-bist-timed GRADE=135` on run 019 (c6eb8e9) |
| scan chains | balanced within 5%, flushed | 4,066 and 4,065 flip-flops, no differing bit | `make check-scan` on run 019 (c6eb8e9) |
| scan capture timing, each clock at 40 ns with one clock per capture | slack >= 0 | setup +6.191 ns, hold +0.099 ns at the fast corner | run 019 sign-off (c6eb8e9), mode `capture` |
| `scan_en` and `test_mode` settling before a capture edge | within the procedure's 20 ns | `scan_en` 5.527 ns, `test_mode` 10.739 ns at the slow corner | `make check-capture-settling` on run 019 (c6eb8e9) |
| scan capture, one clock edge per pattern | every flip-flop takes its RTL register's value | 24 patterns, 191,816 bits compared, none differs; 3,328 macro read-register bits masked; with the slow and fast delays, one pattern per clock, none differs, and every timing-check report falls in a known class | `make check-capture` on run 019 (c6eb8e9); with delays, `make check-capture-timed` on run 019 |
| gated SRAM read registers | equal to free-running ones | proved for the three wrappers by k-induction, through the shared read module | `make check-read-gates` on run 019 (c6eb8e9) |
| scan chain list and the grade's constraints | handed off and read back | 2 chains, every link and clock traced; the 135 MHz grade's func and bist constraints read back at 7.407 ns; all 116 read-back items pass | `make handoff` on run 019 (c6eb8e9) |
| flow's own final report | no miss that sign-off does not show | WNS 0, TNS 0, worst setup +0.15 ns at 7.407 ns | run 019 flow (c6eb8e9) |
| gate-level simulation, equivalence, RTL against netlist | pass | pass (24 of 24 gate-level runs at each grade); the RTL comparison rests 549 of 26,418 points on 20,000 random cycles, a count that varies from run to run | run 019 sign-off (c6eb8e9) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | run 019 sign-off (c6eb8e9) |
| coverage | 90% lines and branches | 99.5% lines, 99.8% branches | run 019 sign-off (c6eb8e9) |

## Status

`signoff/pending` is empty. The design's testbench (`tb/inb_tb.sv`) and the
cases under `tests/cases/` keep the runs and checks of commit 0c446d2; since
release 1.3 it runs at both periods through its `+period_ns` plusarg. After
release 1.3.1 the testbench gained hooks for two probes, which only the
probe build and the sign-off's extra bench compile. The RTL changed twice at release 1.3: the SRAM wrappers' read gate
moved into one module (review item R3), and `fmt_tx` pops its first symbol
after an interface reset one edge later (design review B1), which the
testbench found at 7.407 ns. The constraints take the core period from
`CORE_PERIOD_NS`, and no uncertainty, derate, budget or exception changed.
Each bound written in core periods follows the grade (specification, Speed
grades).

Sign-off prices the SRAMs' clock energy from pin probabilities (3.44 mW where
`check-peak-power`, counting each access, finds 7.21 mW at 118 MHz in run
019). Its total is still above the per-access figure, but only by 1% without
the pads (24.97 against 24.71 mW), so the power and drop checks are not
judged too low; `doc/signoff.rst` gives the figures of release 1.2.

An interface reset drops a sample that the port has taken but history has not
stored (specification, Resets). The channel keeps its write pointer, so its
later samples each move up one word. The bench's `reset_if` run expects that
loss at the last sample of channels 0 to 6 and sends the lost sample again.

Mutants 7, 17, 27, 90 and 94 survive the design's testbench, which keeps to
the pins (90% of the whole draw and 90% of the control draw with 106 set
aside; at release 1.3.1, 90% and 85% with 106 counted). The sign-off
configuration adds an extra bench with probes bound into the kit's SRAM
model, which catches 7 and 17, but a release counts the design's testbench
alone (`doc/signoff.rst`, section Memory BIST on the final netlist). Mutant 7
holds the first-pass BIST comparator of `u_hist_4` at 0 and needs a faulty
macro. Mutant 17 stops the clock of context sample 8, a sample that no window
reads with four taps, so only its history word shows it. Mutant 27 keeps the
first synchronizer stage of the symbol FIFO's write pointer from its crossing
clear. The stage takes the write pointer again at the next edge, and
`fmt_tx` pops only an edge after the hold falls, so no port shows the
difference. The probe build's FIFO clear probe catches it (`make
bench-probes-fails`), but the mutant check flattens `smp_fifo` away, so no
bench of the sign-off can hold that probe. Mutants 90 and 94 widen a
condition (a pass start in pass 0, a first sample in a stall) in cycles where
the units they feed are not clocked. Mutant 106 lets the erasure map be
written outside pass 0, but the blanker's output is never valid there,
because the detector drains within the 16 context reads before its clock
stops. Under 106 the erasure SRAM's pins do not change in any of the twelve
runs, idle or not, so no test or probe can see it. Sign-off sets it aside,
but its analysis may not finish under load, as at release 1.3.1.

## Building and testing

The test command is `bash .ci/run`. It runs the model's self-test and case
check, the sign-off command's lock, design, bench and mutant checks, the lock,
design and bench checks of the 135 MHz configuration (the testbench at
7.407 ns), synthesis
and the flow through global placement with its own checks, an equivalence
proof of the placed netlist against the RTL, the early sign-off, the
floorplan checks and the read-register proof with its failing case, and the
unit benches with their failing case, and ends with `N passed, M failed`.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make unit`, `make unit-fails` | every unit bench of `tests/unit` built from its file list and run in the simulator, and the same on a copy of `smp_rx` that flags no orphan and a `cfg_ring_tb` list without the clock gate, which must fail those two benches and only those |
| `make bist-faults`, `make bist-faults-fails` | memory faults under BIST on the RTL, with a probe bound into the SRAM models outside the design's bench, and the same runs on a BIST comparator that misses first-pass errors |
| `make bench-probes`, `make bench-probes-fails` | the `cases`, `workload` and `reset_if` runs in the probe build, with probes that check the order and number of the working-buffer writes, the context words written to history and the FIFO crossings' clears, and the same runs on three copies of the RTL that each probe must fail |
| `make synth`, `make cells` | synthesis and the cell count |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | layout stages, each saving its database; the layout is built at the 135 MHz grade's period |
| `make signoff` | the whole sign-off of both grades, side by side, and every own check; the checks that depend on the core period take `GRADE` (118 or 135) |
| `make check-floorplan-final`, `make check-floorplan-final-fails` | the finished layout's utilization within half a point of 52%, and the same on the placed layout, which must fail |
| `make equivalence`, `make equivalence-fails` | the placed netlist proved equal to the RTL, and a copy with two inputs of one gate swapped, which must differ |
| `make release` | the sign-off under the release bars with every own check, the hand-off views and their read-back, the excerpts and the lockup-latch paths |
| `make handoff`, `make check-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and the scan chain list under `build/handoff/`, each read back and compared with the final DEF and the sign-off run |
| `make check-capture`, `make check-capture-fails` | 24 scan capture patterns on the final netlist, each flip-flop compared with its RTL register, and the same on a netlist with one flip-flop's input tied |
| `make check-capture-timed`, `make check-capture-timed-fails` | the first capture pattern of each clock with the sign-off run's delays at the slow and fast corners (about 40 minutes), with every timing-check report listed by check, cell, pins and instance, and the slow run on a netlist with one input tied, whose report must then fail the classifier with one malformed row added (`make check-timing-checks-fails` alone) |
| `make check-bist-timed`, `make check-bist-timed-fails` | memory BIST on the final netlist with the sign-off run's delays at the slow and fast corners, at the core period of `GRADE` (`GRADE=135` for 7.407 ns, as `make signoff` runs it; about 5 minutes), and the slow run of one macro fault, which must fail |
| `make supply-currents`, `make supply-currents-fails` | core power, `VDD` current and pad power of the busy engine and of each of the eight memory BIST groups at three corners for the core period of `GRADE` (118 or 135), with every SRAM access priced and each group's window placed in its march by a first BIST run (about 9 minutes), and the same with the workload window in the configuration, or with a BIST window past the end of the march, which must fail |
| `make check-capture-settling` | `scan_en` and `test_mode` against the capture edge, on the sign-off run's layout and extraction at three corners |
| `make check-read-gates`, `make check-read-gates-fails` | a proof by k-induction, for each SRAM wrapper with the kit's model, that the gated read register equals a free-running one, and the same on two wrappers with a read condition left out |
| `make extra-drc` | the kit's extra DRC rules on the built GDS |
| `make lockup-paths` | shift-mode setup and hold through each lockup latch at the fast and slow corners, from a sign-off run |
| `make excerpts` | worst paths per mode and corner, the clock-gating table, clock arrivals with the SRAM pins apart, supply drop, EM and trunk widths of a sign-off run, for its run record (`GRADE=135` for the 135 MHz run) |
| `make power-breakdown`, `make power-breakdown-fails` | a sign-off run's power by group, by unit and by register clock net, from the inputs of its own power session, and the same on an instance table cut short |
| `make cases`, `make check-cases` | the reference model's test cases |

The project needs the installed `signoff` command, the synthesis tool, the
router, the simulator and the equivalence checker, OpenROAD-flow-scripts,
SymbiYosys with Yosys for the read-register proof, and the IHP SG13G2 kit. `tools/README.rst` names the tools, their versions and the
step each one runs. `build/` is a working folder and is never committed.

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule, memories, clocks, resets, BIST and test
- `doc/interface.rst`: pins, ports, the ring frame and the outcome where requests meet
- `doc/units.rst`: the signals between units
- `doc/integration.rst`: notes for chip integration, the board and the system
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/signoff.rst`: the project's own checks
- `runs/README.rst`: the table of layout runs and their records
