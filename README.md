# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan. A
speed grade of the tapeout block, `tfoe_fast`, runs its core at 1228.8 MHz.

![Routed layout of the reduced outline, run refine-1](runs/tfoe_reduced.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the test plan is in
[doc/verification.rst](doc/verification.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).

## Targets and results

The block is delivered in two outlines from one scan netlist: the base
outline `tfoe` (W by W, W = 207.36 um) for the chip floorplan review, and the
reduced outline `tfoe_reduced`, whose east edge moves in by 4% of W to
199.065 um. ECO 1, `tfoe_reduced_eco1`, is the reduced outline with a
functional ECO that clears the register port's held request with the reset
pin, so that no request sampled after `reg_rst_n` falls is executed
(doc/interface.rst, section 1.3); it goes to tapeout. The speed grade
`tfoe_fast` is the tapeout level closed with `core_clk` at 813.8 ps (1228.8
MHz) as a drop-in macro with the same outline, pins, port budgets and cycle
targets; its RTL adds an output stage at the report port (doc/spec.rst,
section 11).

The RTL sources fit the peak interpolation on the fit amplitude A
(doc/spec.rst, section 3.7), which changes every netlist of releases 1.0 and
1.1 and of run fast-1. Run refine-1 ([runs/refine-1.rst](runs/refine-1.rst))
lays the levels out afresh from a clean clone of commit 5f0c378. The table
gives each target against that run. The run took ECO 1 and the speed grade
through sign-off, where both failed the `clocks` check on port skew, and ECO
1 also on the slew of one clock pin; every other check of both passed. It
routed the reduced outline through its ECO round and views, and placed the
base outline and built its clock tree. The base outline's route, ECO round,
views and sign-off, and the reduced outline's sign-off, whose `frozen` table
starts from the base outline's final database, are still to run. Figures
marked "flow" are the flow's own reports; the others are the sign-off
command's or the project's own checks in the same run.

| Target | Limit | Base outline `tfoe` | Reduced outline `tfoe_reduced` | ECO 1 `tfoe_reduced_eco1` | Speed grade `tfoe_fast` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | not yet run | not yet run | SIGNOFF FAIL (signoff-14): 28 checks passed, `clocks` failed on port skew and on one clock pin's slew (below) | SIGNOFF FAIL (signoff-13): 28 checks passed, `clocks` failed on port skew (below) |
| Die area, bounding box | at most 43,000 um^2 (base), 41,280 um^2 (reduced) | 42,998 um^2, 207.36 by 207.36 um | 41,278 um^2, 199.065 by 207.36 um | 41,278 um^2, outline kept (`frozen`) | 41,278 um^2, outline kept (`frozen`) |
| Core clock 1105.92 MHz, setup at SS | slack not negative | flow, clock tree: +7.7 ps | flow, after the ECO round: +36.5 ps | +36.9 ps (TT +154.3, FF +204.5) | at 1228.8 MHz: +10.8 ps (TT +102.9, FF +148.5) |
| Hold at SS, TT and FF, both modes | not negative | flow, clock tree: +7.3 ps (worst of SS and FF) | flow, after the ECO round: +9.7 ps (worst of SS and FF) | +24.5, +13.9, +9.7 ps | +24.6, +16.1, +7.5 ps |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,362 (bench `workload`) | same RTL | 45,362 | 45,362 |
| Report latency less 2,304 per pass | at most 6,500 | 45,615 - 43,776 = 1,839 | same RTL | 1,839 | 45,617 - 43,776 = 1,841 |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 83,746 synthesized at LANES = 7 | same netlist | 83,747 synthesized from the patched RTL | 83,910 synthesized from the patched RTL |
| Utilization, routed (cells, taps, macros over the notched core) | at most 52% (base), 56% (reduced) | flow, placed: 50.7% | flow, placed: 53.1% | 54.17% | 54.47% |
| Cell area growth from the scan netlist (taps and fill left out) | at most 15% | not yet measured | not yet measured | 0.53% | 1.16% (from its own scan netlist) |
| SLVT share of cells | at most 32% | flow, clock tree: 10.6% | flow, clock tree: 10.7% | 10.66% | 11.14% |
| Port registers against the mean clock arrival | within 45 ps | not yet measured | not yet measured | sign-off port skew 48.2 ps at SS against 45.21 ps, on `u_peak_search/freq_half_den[1]`, the first flop of scan chain 12 (2 of 240 over; TT 35.3, FF 28.0 ps); the flow's report: -15.1 to +7.7 ps west, -31.3 to +5.6 ps north | sign-off port skew 46.5 ps at SS against 40.69 ps, on `u_conj_product/k3[19]`, the register behind `scan_out[0]` (TT 38.8, FF 35.0 ps); the flow's report: -5.2 to +38.5 ps north, +0.5 to +16.1 ps west (limit 40.7 ps) |
| Router violations, DRC, LVS | none | not yet routed | 0 (flow), DRC and LVS not yet run | 0, 0, clean | 0, 0, clean |
| Slew at every pin | at most 320 ps | not yet routed | flow, after the ECO round: no violation | no pin over the limit; one clock pin at 110.7 ps at TT against 60 ps | no pin over the limit; clock pins at most 37.9 ps at TT (limit 60 ps) |
| Static IR drop | at most 3% per rail | not yet run | not yet run | 1.57% (11.0 mV) at 64.6 mW | 0.94% (6.6 mV) at 72.0 mW |
| Pins kept (north, west, south, notch; east order) | unchanged | reference | not yet compared | every pin and the outline equal to the reduced outline's (`frozen`, `make pin-compare-eco1` on the built lists) | LEF and pin list equal to ECO 1's (`frozen`, `make pin-compare-fast`) |
| Line and branch coverage | at least 90% | 99.5% and 98.7% | same RTL and bench | 99.5% and 98.7% on the patched RTL | 99.5% and 98.5% on the patched RTL |
| Mutants caught | 85% of all, 70% of control | 97% (29 of 30) and 90% (18 of 20) | same RTL and bench | 97% (29 of 30) and 90% (18 of 20) on the patched RTL | 93% (28 of 30) and 90% (18 of 20) on the patched RTL |

ECO 1 has targets of its own, set from the patch, which the sign-off command
measures against the reduced outline's final database. Its new flop keeps
the old register's name, as [runs/eco1-2.rst](runs/eco1-2.rst) explains.

| ECO 1 target | Limit | Run refine-1 |
|---|---|---|
| Cells added (AO22 and inverter of the scan mux, tie) | at most 3 | 3 |
| Cells removed | none | 0 |
| Cells resized and moved (the replaced register, under its name) | at most 1 each | 1 and 1 |
| Nets rerouted | at most 60 | 60 |
| Routed clean at the first attempt, without a list of pins | yes | yes |

Figures that rest on the SRAMs' typical-only Liberty views are estimates. The
DRC entry is the sign-off command's run of the platform's KLayout deck, which
on an ASAP7 die checks a fifth of its 10 um windows (89 of 441 on the base
die, 84 of 420 on the reduced one). The reduced outline's `frozen` check holds
its ports, logic and pins to the base outline's final database of the same
run, and ECO 1's holds its ports, pins, outline, placement, clock tree and
logic to the reduced outline's, except for the replaced register.

## RTL freeze

The RTL is frozen at `LANES` = 7. The die side is W = 207.36 um, which the
50% rule gave for 10,612 um^2 of scan-netlist cells, 182.7 um^2 of taps and
8,618 um^2 of macros. The die is 42,998 um^2 and the notched core 0.895 W^2 =
38,483 um^2. Synthesis of the RTL sources gives 83,746 cells and
10,356 um^2, of which 45,787 cells are in the correlator array; the fits on
A added 272 um^2 to the 10,084 um^2 of the RTL before them.

## Tools

The project needs the installed tools of the machine: OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU patch, Python 3 with NumPy and pytest, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict
of SIGNOFF PASS counts as signed off.

## Test command

```sh
make test
```

It runs the model tests, the refinement tests and the module tests of the
report quantizer and the peak search, `signoff run signoff/tfoe.toml --only
lock,design,bench,coverage,mutants`, the same run with `--only
lock,design,bench` on ECO 1's and on the speed grade's patched RTL, the flow
through global placement of both outlines with the floorplan and scan plan
check, the speed grade's synthesis and scan stage, `signoff run --early` on
every level (both outlines at global placement, ECO 1 and the speed grade on
their patched synthesis), the floorplan check's fault case on both outlines,
the pin comparisons with their fault cases, the check of ECO 1's synthesis
against run refine-1's hashes with its fault cases, the speed grade's chain
15 against the base scan netlist's with its fault case, and the scan-shift, four-state and
register-port reset simulations with their fault cases, the last on the RTL
sources, on ECO 1's and on the speed grade's. CI runs it through `.ci/run`,
which took 15 minutes 47 seconds from a clean clone of commit 6164e14 without
HOME, at low priority on the machine below while run refine-2 built its
clock trees and routed beside it.

## Flow

Every target builds the base outline, or the reduced one with
`OUTLINE=reduced`, which starts from the base outline's scan netlist. ECO 1
is `OUTLINE=reduced ECO=eco1`: it applies `eco/tfoe_eco1.patch` to a copy of
`rtl/` and `tb/`, synthesizes the copy, and edits the reduced outline's final
database (`flow/eco1.mk`). The speed grade is `GRADE=fast OUTLINE=reduced`:
it applies ECO 1's patch and `eco/tfoe_fast.patch` to a copy, synthesizes and
scans it at 813.8 ps, and runs the shared stages from the floorplan on in
`build/tfoe_fast` (`flow/fast.mk`).

| Command | Result |
|---|---|
| `make place` | synthesis, scan insertion, floorplan and placement |
| `make finish` | clock tree, routing, ECO, fill and GDS |
| `make OUTLINE=reduced ECO=eco1 finish` | ECO 1: patched synthesis, patch, ECO stage, fill and GDS |
| `make fast-trial` | the tapeout RTL synthesized and placed at 813.8 ps, with the placed report |
| `make build-fast` | the speed grade from its patched RTL to fill, GDS and views, with the clock report on its tree |
| `make signoff-grade` | the speed grade and the levels that its `[frozen]` table starts from, its sign-off and its own checks |
| `make views` | hand-off views: GDS, LEF, pin list, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | both outlines, ECO 1 and the speed grade: every stage, the views, the sign-off command and the project's own checks |
| `make early` | sign-off's early run on the placed database |
| `make check-floorplan` | placed database held to the floorplan and scan plan |
| `make pin-compare`, `make pin-compare-eco1` | the two outlines' pin lists compared; ECO 1's against the reduced outline's |
| `make eco1-checks` | ECO 1's own checks: register-port reset on both RTLs and the ECO netlist, four-state, scan shift |
| `make fast-checks` | the speed grade's own checks: scan shift, chain 15 against the base scan netlist's, four-state, register-port reset, pins against the tapeout level |
| `make model-compare` | the SS model against flat timing on port paths |
| `make build-hashes`, `make build-hashes-record` | every level's netlists and databases against the list that `HASH_LIST` names (`runs/refine-1.sha256`, which holds only run refine-1's synthesis and scan stages, so the full check fails until a run of all levels records its list); the list of this build written to `build/hashes/levels.sha256` |
| `make density-map` | placement density in 10 um bins and in the north band |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

The clock-tree stage holds the port registers (those behind the west and
north ports and the first and last register of every scan chain) near the
mean clock arrival. The reduced outline, ECO 1 and the speed grade move
single registers and clock gates inside `flow/scripts/cts.tcl`
(`PORT_GROUP_TARGET`); the base outline, whose tree leaves whole subtrees
of port registers late, moves subtrees and delays early registers in
`flow/scripts/port_subtrees.tcl` (`PORT_SUBTREE_TARGET`). The ECO round
gives a register whose clock slew at SS is over `CLOCK_SINK_SLEW` a buffer
of its own on every level.

`eco/retired/eco_reroute_pins.reduced` holds the two DRT-1231 pins of run
reduced-1, which the reduced outline's ECO round routed afresh from its
first attempt up to release 1.1. The present netlist does not need them, so
the flow no longer reads the file. It runs at commit 4eedf73, where it lies
in `flow/` and `make signoff` reads it.

`build/` should be a link to a folder outside the checkout, for example
under `/var/cache`, so that every run starts from committed files. A stage is
rebuilt when the database before it is newer or when the content of its
scripts or constraints changes, so touching a file rebuilds nothing.

`make signoff` needs a machine of 15 cores and 47 GB, and a release is built
with `make signoff SIGNOFF_ARGS=--release`. Each stage claims its peak
memory, as the gate sampled it, from a pool of 40 GB (`MEMORY_BUDGET_GB`) and
waits until the pool has room: 32 GB for a route or ECO round (sampled up to
30.5 GB at 14 threads), 20 GB for a sign-off run of 3 jobs and 22 GB for one
of 6 jobs (19.0 and 21.4 GB), and 3 GB for any other stage (at most 2.2 GB).
A route or ECO round never fits beside a sign-off run, so the three levels
are built first, with the router's rounds taking turns, and then signed off,
the two outlines side by side at 3 jobs each and ECO 1 at 6 jobs. Release 1.1's
clean-checkout run of this plan took 4 hours 29 minutes on a machine of 15
cores and 47 GB ([runs/release-1.1.rst](runs/release-1.1.rst), with the
gate's timeline); the plan in [runs/memory.rst](runs/memory.rst), section 6,
had estimated 4 hours 50 minutes to 5 hours 5 minutes.

With the speed grade, `make signoff` builds and signs off four levels. In
run refine-1 ([runs/refine-1.rst](runs/refine-1.rst)) the router's rounds at
14 threads took 42 to 43 minutes for a route and 18 to 28 minutes for an ECO
round, and they take turns on the pool. The four levels have seven such
rounds (about 3 hours 45 minutes) and four sign-off runs of about 35 minutes
each, which fit beside no round, so the whole run is estimated at about 6
hours 30 minutes; no run has measured it.

## Releases

Releases 1.0 and 1.1 are of the RTL before the fits on A, whose sources
are those of commit 4a6347b and earlier.

| Release | Commit | Date | Result |
|---|---|---|---|
| 1.0 | 830581c | 2026-12-21 | `make signoff` from a clean checkout: SIGNOFF PASS on `tfoe` (30 checks) and `tfoe_reduced` (31 checks), both with `--release`; the project's own checks passed ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | 4eedf73 | 2026-12-22 | `make signoff SIGNOFF_ARGS=--release` from a clean checkout in 4 h 29 min: SIGNOFF PASS on `tfoe` (30 checks), `tfoe_reduced` (31 checks) and `tfoe_reduced_eco1` (31 checks), all with `--release`; the project's own checks passed; the two outlines' netlists and databases equal release 1.0's (30 of 30 hashes) ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | - | - | not made: the RTL sources changed to the fits on A (commit 5f0c378) before its clean run; run fast-1 had signed off the grade of the earlier RTL (signoff-12, `--release`, [runs/fast-1.rst](runs/fast-1.rst)) |

## Open items

`signoff/pending` holds no row. Both sign-off runs of run refine-1 failed
the `clocks` check, and neither level is signed off. On the speed grade the
last flop of scan chain 0, which drives `scan_out[0]`, sits 46.5 ps from the mean arrival of the port registers at SS, against
40.69 ps. On ECO 1 the first flop of scan chain 12, which takes
`scan_in[12]`, sits 48.2 ps early against 45.21 ps (2 of 240 port registers
over), and the clock pin of `u_conj_product/reference_real_digits[17]`
reaches 110.7 ps of slew at TT against 60 ps, on a leaf net whose buffer
lies 68 um east of it. The clock-tree stage's port group and the project's
clock report take only the registers of the west and north ports, while the
sign-off command also counts the registers at both ends of every scan chain,
and the ECO round splits clock nets for sink slew only on the speed grade
(`CLOCK_SINK_SLEW`). Those two changes touch stages that every level shares,
so they belong in the next run of all levels. The reduced outline has ECO
1's clock tree, which ECO 1's `frozen` check holds, so its sign-off would
meet the same two items.

Run refine-1 has not finished the base
outline (route, ECO round, views and sign-off) or the reduced outline's
sign-off, whose `frozen` table starts from the base outline's final
database. The own checks that need the base outline (the pin comparison of
the two outlines, and the scan-shift and four-state runs on its final
netlist) and the hash list of every level (`make build-hashes-record`) wait
for it too; `runs/refine-1.sha256` holds only the synthesis and scan stages,
which CI checks for ECO 1. `runs/signoff.csv` still holds the figures that
sign-off recorded for the RTL before the fits on A, so the next run must
record its own with `--record` before a run without it can compare them. The next run is `make signoff SIGNOFF_ARGS=--release`
of the four levels from a clean checkout, estimated at about 6 hours 30
minutes, which makes the RTL with the fits on A a release.

The accuracy of specification section 3.7 rests on sampling, about 15,000
noise-free pairs in all, not on a proof; its worst case is a pair whose peak
M takes the farther hypothesis (4.30/64 step against 4.5). Bit 18 of A never
switches in the block, since `|S|` stays below 2^18 there (finding H5); the
module test of the peak search drives it. The reduced outline's ECO round
still routes afresh the nets of the two pins of
`flow/eco_reroute_pins.reduced`, release 1.0's DRT-1231 stops, and its first
attempt in run refine-1 stopped on DRT-1231 at a third pin; the cause was not
found ([runs/eco1-1.rst](runs/eco1-1.rst)).

The speed grade's placed SDC models the SRAM clock lead as -60 ps on the
macro clock pins and on their gates, though the gates lead by 60 ps plus
their own delay, and it does not model the unit clock gates' enables, which
the clock-tree stage's repair met instead (findings G1 and G4 in
[doc/design_review.rst](doc/design_review.rst)). The port group of the
clock-tree stage hangs a moved branch straight on a tree net; the ECO round
buffers registers whose clock slew that leaves too high (G8). The locked
bench lets mutant 30 of the grade's draw through, which the report
quantizer's module test catches, and the bench never reads
STATUS.REPORTING. ECO 1's register-port reset bench keeps its 904.2 ps
window on the grade, whose window is 813.8 ps; in zero delay the clear acts
at once, so the window rests on the sign-off timing of the pin's path.

Finding L7, a register request executed after `reg_rst_n` falls, is closed
on ECO 1 and the speed grade; the two outlines keep it, as the interface
description says. The base outline's grid runs an M5 strap pair and the ends
of the M6 straps into the east strip (finding L6 in
[doc/design_review.rst](doc/design_review.rst)).

The register-port reset bench of ECO 1 works in zero-delay simulation, so the
window rests on the sign-off timing of the clear path, and the bench cannot
tell an asynchronous clear from one at the next edge (section 7 of
[doc/verification.rst](doc/verification.rst)). When the clear lands, the
held fields' load enable changes without a `reg_clk` edge; its paths are
bounded by the reset pins' one core period, and the fields reload only what
the host must hold, but no test shows the absence of a glitch there. The
clock, power and path figures of the integration notes are release 1.0's,
of the RTL before the fits on A, and are to be renewed from the next
release. The
Liberty models leave out the block's timing derates, as `make model-compare`
shows in its derated column, and the SRAMs' figures are estimates (section 9
of [doc/integration.rst](doc/integration.rst)). The sign-off tool needs one
list of open items, so there is no `tb/pending`.
