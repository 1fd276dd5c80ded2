# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan. A
speed grade of the tapeout block, `tfoe_fast`, runs its core at 1228.8 MHz.

![Routed layout of the reduced outline, run refine-2](runs/tfoe_reduced.png)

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
1.1 and of run fast-1. Run clean-2 ([runs/clean-2.rst](runs/clean-2.rst)),
`make signoff` from a clean checkout of commit 4d402b4, laid out the base
outline, the reduced outline and ECO 1 and signed them off (signoff-23,
signoff-21 and signoff-22). The run did not finish: the speed grade was
built up to its clock tree and not routed, so its column is run refine-4's
([runs/refine-4.rst](runs/refine-4.rst)), and no single run has signed off
all four levels (open items). The figures are the sign-off command's, or the
project's own checks in the same run.

| Target | Limit | Base outline `tfoe` | Reduced outline `tfoe_reduced` | ECO 1 `tfoe_reduced_eco1` | Speed grade `tfoe_fast` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (signoff-23, 30 checks) | SIGNOFF PASS (signoff-21, 30 checks; lock N/A, see run clean-2) | SIGNOFF PASS (signoff-22, 30 checks; lock N/A, see run clean-2) | SIGNOFF PASS (signoff-20, 30 checks) |
| Die area, bounding box | at most 43,000 um^2 (base), 41,280 um^2 (reduced) | 42,998 um^2, 207.36 by 207.36 um | 41,278 um^2, 199.065 by 207.36 um | 41,278 um^2, outline kept (`frozen`) | 41,278 um^2, outline kept (`frozen`) |
| Core clock 1105.92 MHz, setup at SS | slack not negative | +35.5 ps (TT +139.5, FF +192.2) | +40.8 ps (TT +153.0, FF +201.8) | +40.8 ps (TT +153.0, FF +201.8) | at 1228.8 MHz: +12.2 ps (TT +102.7, FF +147.3) |
| Hold at SS, TT and FF, both modes | not negative | +11.7, +11.2, +9.3 ps | +17.4, +16.9, +10.0 ps | +17.4, +16.9, +10.0 ps | +14.7, +13.3, +9.7 ps |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,362 (bench `workload`) | 45,362 | 45,362 | 45,362 |
| Report latency less 2,304 per pass | at most 6,500 | 45,615 - 43,776 = 1,839 | 1,839 | 1,839 | 45,617 - 43,776 = 1,841 |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 83,746 synthesized at LANES = 7 | same netlist | 83,747 synthesized from the patched RTL | 83,910 synthesized from the patched RTL |
| Utilization, routed (cells, taps, macros over the notched core) | at most 52% (base), 56% (reduced) | 51.96% | 54.16% | 54.16% | 54.42% |
| Cell area growth from the scan netlist (taps and fill left out) | at most 15% | 0.79% | 0.50% | 0.50% | 0.99% (from its own scan netlist) |
| SLVT share of cells | at most 32% | 10.63% | 10.67% | 10.67% | 11.28% |
| Port registers against the mean clock arrival (sign-off port skew at SS, TT, FF) | 5% of the period (45.21 ps; grade 40.69 ps) | 29.2, 21.1, 18.1 ps; the project's clock report 33.6 ps against 45.2 | 23.1, 19.8, 18.0 ps | 23.1, 19.8, 18.0 ps | 36.1, 29.7, 26.5 ps; the project's clock report +37.3 ps against 40.7 |
| Clock pin slew at TT | at most 60 ps | 47.9 ps | 32.0 ps | 32.0 ps | 44.2 ps |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Slew at every pin | at most 320 ps | 272.7 ps | 237.3 ps | 237.3 ps | 251.7 ps |
| Static IR drop | at most 3% per rail | 1.27% (8.9 mV) at 64.7 mW | 1.58% (11.1 mV) at 64.6 mW | 1.58% (11.1 mV) at 64.6 mW | 0.94% (6.6 mV) at 72.0 mW |
| Pins kept (north, west, south, notch; east order) | unchanged | reference | passed against the base outline's (`make pin-compare`, 222 pins) | every pin and the outline equal to the reduced outline's (`frozen`, `make pin-compare-eco1`) | LEF and pin list equal to ECO 1's (`frozen`, `make pin-compare-fast`) |
| Line and branch coverage | at least 90% | 99.5% and 98.7% | 99.5% and 98.7% | 99.5% and 98.7% on the patched RTL | 99.5% and 98.5% on the patched RTL |
| Mutants caught | 85% of all, 70% of control | 97% (29 of 30) and 90% (18 of 20) | 97% and 90% | 97% and 90% on the patched RTL | 93% (28 of 30) and 90% (18 of 20) on the patched RTL |

ECO 1 has targets of its own, set from the patch, which the sign-off command
measures against the reduced outline's final database. Its new flop keeps
the old register's name, as [runs/eco1-2.rst](runs/eco1-2.rst) explains.

| ECO 1 target | Limit | Run clean-2 (signoff-22) |
|---|---|---|
| Cells added (AO22 and inverter of the scan mux, tie) | at most 3 | 3 |
| Cells removed | none | 0 |
| Cells resized and moved (the replaced register, under its name) | at most 1 each | 1 and 1 |
| Nets rerouted | at most 60 | 16 |
| Routed clean at the first attempt, without a list of pins | yes | yes, in the stage's third version; the first two routed clean but failed sign-off ([runs/refine-3.rst](runs/refine-3.rst)) |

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
against the hash list that `HASH_LIST` names, with its fault cases, the speed grade's chain
15 against the base scan netlist's with its fault case, and the scan-shift, four-state and
register-port reset simulations with their fault cases, the last on the RTL
sources, on ECO 1's and on the speed grade's. CI runs it through `.ci/run`,
which took 33 minutes 4 seconds from a clean clone of commit f1b9702
without HOME on the machine of run clean-2, at nice 19 beside a sign-off
run of 12 jobs, and 33 minutes 29 seconds from a clean clone of commit
3bc43c3 on the otherwise idle machine of runs refine-3 and refine-4, above
the aim of 20 minutes. On the machine of run refine-2, whose router
was about twice as fast, it took 15 minutes 47 seconds at commit 6164e14.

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
| `make build-hashes`, `make build-hashes-record` | every level's netlists and databases against the list that `HASH_LIST` names (`runs/refine-4.sha256`: the base outline of run refine-2, the reduced outline and ECO 1 of run refine-3, the speed grade of run refine-4); the list of this build written to `build/hashes/levels.sha256` |
| `make density-map` | placement density in 10 um bins and in the north band |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

The clock-tree stage holds the port registers (those behind the west and
north ports and the first and last register of every scan chain) near the
mean clock arrival. The reduced outline, ECO 1 and the speed grade move
single registers and clock gates inside `flow/scripts/cts.tcl`
(`PORT_GROUP_TARGET`); the base outline, whose tree leaves whole subtrees
of port registers late, moves subtrees and delays early registers in
`flow/scripts/port_subtrees.tcl` (`PORT_SUBTREE_TARGET`). On every level
the ECO round gives the registers whose clock slew at SS is over
`CLOCK_SINK_SLEW` a buffer of their own: in series for most registers, and
for the port registers of a net on the ungated tree a buffer hung on the
tree point whose arrival plus the buffer's delay centres them on the mean
(`flow/scripts/eco.tcl`).

ECO 1's stage routes the patch's nets afresh and, with
`flow/scripts/hold_wires.tcl`, holds every other routed net while the
detailed router works, except the nets with a wire over or within 0.3 um of
a new cell or of the patch's route guides, which it leaves to the router.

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
run refine-2 ([runs/refine-2.rst](runs/refine-2.rst)) the router's rounds at
14 threads took 25 to 32 minutes for a route and 15 to 29 minutes for an ECO
round, taking turns on the pool, and the sign-off runs 31 to 57 minutes, two
at a time in a pool of 42 GB. In run refine-4, on a machine whose router was
about half as fast, the speed grade's route took 75.6 minutes, each of its
two ECO rounds 35.9, and its sign-off run at 12 jobs 47.8 minutes at 23.5 GB.
Run clean-2, the one clean-checkout `make signoff` of four levels so far,
ran on a machine of 15 cores and 47 GB: 12 minutes of synthesis, 18 minutes
from the floorplans to the clock trees, routes of 59.1 and 56.7 minutes for the
reduced and base outlines, ECO rounds of 33.2 minutes for the reduced
outline, 61.3 for the base outline (two attempts, the first stopped by
DRT-1231) and 9.4 for ECO 1, and sign-off runs of 91.7 and 93.8 minutes for
two side by side at 3 jobs each
([runs/clean-2.rst](runs/clean-2.rst)). With the grade's route and two
ECO rounds as in run refine-4 (147 minutes), the router's rounds of the four
levels come to about 6 hours and the whole run to about 9 to 10 hours,
longer than one working session, and clean-2 ended before the grade's
route.

## Releases

Releases 1.0 and 1.1 are of the RTL before the fits on A, whose sources
are those of commit 4a6347b and earlier.

| Release | Commit | Date | Result |
|---|---|---|---|
| 1.0 | 830581c | 2026-12-21 | `make signoff` from a clean checkout: SIGNOFF PASS on `tfoe` (30 checks) and `tfoe_reduced` (31 checks), both with `--release`; the project's own checks passed ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | 4eedf73 | 2026-12-22 | `make signoff SIGNOFF_ARGS=--release` from a clean checkout in 4 h 29 min: SIGNOFF PASS on `tfoe` (30 checks), `tfoe_reduced` (31 checks) and `tfoe_reduced_eco1` (31 checks), all with `--release`; the project's own checks passed; the two outlines' netlists and databases equal release 1.0's (30 of 30 hashes) ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | - | - | not made: run clean-2, `make signoff` from a clean checkout of 4d402b4, did not reach the speed grade's route ([runs/clean-2.rst](runs/clean-2.rst)); every level's last SIGNOFF PASS is listed under open items |

## Open items

`signoff/pending` holds no row. ECO 1's stage holds the nets that the patch
does not need as special nets while the router works, and the router does
not check every rule against them: with only the new cells' nets left to
it, sign-off found two shorts, and with the nets near the new cells left to
it as well, two M3 corner spacing violations (run refine-3, section 3). The
stage now leaves to the router every net with a wire within 0.3 um of a new
cell or of the patch's route guides, and sign-off found no violation, but a
patch whose new wires leave their guides by more than that margin could
again break a rule against a held wire that the round does not report. The
held nets' guides are made again after the round, and on a small trial
block a second router pass over nets whose guides had been made again
stopped on DRT-0218, so the stage runs the router once.

The ECO round chooses the point for the port registers' buffer by an
estimate that times the buffer's new nets without wire. On the speed grade
it put the centre of the 27 registers behind one buffer at +6.0 ps, and the
extracted round put `u_report_quantizer/read_pointer` at +37.3 ps against
the clock report's 40.7 ps (sign-off: 36.1 ps against 40.69 ps), after
98.3 um of new clock wire from the chosen point ([runs/refine-4.rst](runs/refine-4.rst),
section 4). The grade passes with 3.4 ps to spare in the clock report; an
estimate with the new wires was not tried. The base outline's port skew is 29.2 ps against
45.21 ps (signoff-23; 39.9 ps in signoff-15, before the ECO round's port
buffers). Its clock tree leaves the report quantizer's north registers up to
70 ps late, and `flow/scripts/port_subtrees.tcl` moves subtrees and delays
early registers on that outline only. The other levels keep the per-register
group of `cts.tcl`, and one method for every level was not tried.

No single `make signoff` has laid out and signed off every level of the
present commit, so there is no release 1.2. Run clean-2, `make signoff`
from a clean checkout of commit 4d402b4, ran out of its session before the
speed grade's route ([runs/clean-2.rst](runs/clean-2.rst), section 7). By
level, the last finished layout and the last SIGNOFF PASS are:

| Level | Last finished layout | Last SIGNOFF PASS |
|---|---|---|
| `tfoe` | run clean-2, commit 4d402b4 | signoff-23, run clean-2 |
| `tfoe_reduced` | run clean-2, commit 4d402b4 | signoff-21, run clean-2 |
| `tfoe_reduced_eco1` | run clean-2, commit 4d402b4 | signoff-22, run clean-2 |
| `tfoe_fast` | run refine-4, commit 3718685 | signoff-20, run refine-4 |

Run clean-2's reduced outline and ECO 1 have the DEF, netlists and SPEF of
run refine-3, and its base outline is the first made with the ECO round's
port buffers of commit 3718685. The grade's synthesis to clock tree in run
clean-2 equals run refine-4's, and no stage input of the grade changed
between 3718685 and 4d402b4, but its route, ECO rounds and sign-off were
not run again. The `.odb` files after global routing differ in bytes from
run to run while their DEF, netlists and SPEF are equal, for a reason not
found. The sign-off runs of clean-2 were started by hand with the make
targets of `make signoff` in the same clone, since the run's own sign-off
step comes after the grade's rounds, and the run was started with
`SIGNOFF_ARGS="--release --record"`, which the sign-off command refuses;
the hand-started runs used `--release` alone. signoff-21 and signoff-22 read
`lock` as not applicable, since the locked limits were not reachable from
the clone's folder; `signoff lock` in the clone passed, and signoff-23
compared them itself. The base outline's static IR drop read 1.27% (8.9 mV)
in signoff-23 against 1.03% (7.2 mV) in signoff-15 at the same power; the
cause was not looked into.

The accuracy of specification section 3.7 rests on sampling, about 15,000
noise-free pairs in all, not on a proof; its worst case is a pair whose peak
M takes the farther hypothesis (4.30/64 step against 4.5). Bit 18 of A never
switches in the block, since `|S|` stays below 2^18 there (finding H5); the
module test of the peak search drives it. The base outline's ECO round
stopped once on DRT-1231 and routed clean at its second attempt; the cause
of such stops was not found ([runs/eco1-1.rst](runs/eco1-1.rst)). The
ECO round's sink-slew split places its buffer at the centre of the slow
registers, which helps little where they lie on both sides of the leaf
buffer.

The speed grade's placed SDC models the SRAM clock lead as -60 ps on the
macro clock pins and on their gates, though the gates lead by 60 ps plus
their own delay, and it does not model the unit clock gates' enables, which
the clock-tree stage's repair met instead (findings G1 and G4 in
[doc/design_review.rst](doc/design_review.rst)). The port group of the
clock-tree stage hangs a moved branch straight on a tree net; the ECO round
buffers registers whose clock slew that leaves too high (G8), and their new
clock nets are timed on estimates until routed, which the second ECO round
covers. The locked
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
