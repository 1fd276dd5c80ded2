# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan. A
speed grade of the tapeout block, `tfoe_fast`, runs its core at 1228.8 MHz.

![Routed layout of the reduced outline, release 1.0](runs/tfoe_reduced.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the test plan is in
[doc/verification.rst](doc/verification.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).

## Targets and results

The block is delivered in two outlines from one scan netlist: the base
outline `tfoe` (W by W, W = 207.36 um) for the chip floorplan review, and the
reduced outline `tfoe_reduced`, whose east edge moves in by 4% of W to
199.065 um, for tapeout. Both are release 1.0. Release 1.1 is ECO 1 on the
reduced outline, `tfoe_reduced_eco1`, which goes to tapeout in its place: it
clears the register port's held request with the reset pin, so that no
request sampled after `reg_rst_n` falls is executed (doc/interface.rst,
section 1.3). The base outline stays at release 1.0. The speed grade
`tfoe_fast`, planned as release 1.2, is the tapeout level closed with
`core_clk` at 813.8 ps (1228.8 MHz) as a drop-in macro with the same outline,
pins, port budgets and cycle targets; its RTL adds an output stage at the
report port (doc/spec.rst, section 11).

The table gives each target of the specification against the measurement of
release 1.1, a clean-checkout `make signoff SIGNOFF_ARGS=--release` of the
three levels at commit 4eedf73 ([runs/release-1.1.rst](runs/release-1.1.rst)).
Its figures for the two outlines equal release 1.0's, and the two outlines'
netlists and databases equal release 1.0's byte for byte; ECO 1's equal those
of run eco1-2 and its sign-off run signoff-9 ([runs/eco1-2.rst](runs/eco1-2.rst)).
Sign-off figures are the sign-off command's, and the others come from the
project's own checks in the same run. The speed grade's column is run fast-1
in the development checkout, with sign-off runs signoff-11 and signoff-12
([runs/fast-1.rst](runs/fast-1.rst)); it is not yet a release.

| Target | Limit | Base outline `tfoe` | Reduced outline `tfoe_reduced` | ECO 1 `tfoe_reduced_eco1` | Speed grade `tfoe_fast` (run fast-1) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | SIGNOFF PASS, 31 checks, `--release` | SIGNOFF PASS, 31 checks, `--release` | SIGNOFF PASS, 31 checks, `--release` (signoff-12) |
| Die area, bounding box | at most 43,000 um^2 (base), 41,280 um^2 (reduced) | 42,998 um^2, 207.36 by 207.36 um | 41,278 um^2, 199.065 by 207.36 um | 41,278 um^2 | 41,278 um^2, outline kept (`frozen`) |
| Core clock 1105.92 MHz, setup at SS | slack not negative | +40.6 ps (TT +150.9, FF +206.5) | +20.2 ps (TT +133.5, FF +194.9) | +19.9 ps (TT +135.4, FF +194.6) | at 1228.8 MHz: +23.8 ps (TT +115.4, FF +156.9) |
| Hold at SS, TT and FF, both modes | not negative | +18.6, +13.9, +9.9 ps | +22.5, +16.0, +9.0 ps | +22.5, +16.4, +9.1 ps | +13.8, +14.7, +10.0 ps |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,359 (bench `workload`) | 45,359 | 45,359 | 45,359 |
| Report latency less 2,304 per pass | at most 6,500 | 45,422 - 43,776 = 1,646 | same netlist | 1,646 | 45,424 - 43,776 = 1,648 |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 81,753 synthesized at LANES = 7 | same netlist | 81,754 synthesized from the patched RTL | 82,189 synthesized from the patched RTL |
| Utilization, routed (cells, taps, macros over the notched core) | at most 52% (base), 56% (reduced) | 51.04% | 53.33% | 53.33% | 53.58% |
| Cell area growth from the scan netlist (taps and fill left out) | at most 15% | 0.35% | 0.51% | 0.51% | 0.70% (from its own scan netlist) |
| SLVT share of cells | at most 32% | 11.47% | 11.43% | 11.43% | 11.88% |
| Port registers against the mean clock arrival | within 45 ps | -12.2 to +21.3 ps west, -12.2 to +10.4 ps north | +3.3 to +43.8 ps west, +15.8 to +24.6 ps north | +3.2 to +43.7 ps west, +15.9 to +24.2 ps north | -2.2 to +16.6 ps west, -23.0 to +17.2 ps north (limit 40.7 ps) |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Slew at every pin | at most 320 ps | no pin over the limit | no pin over the limit | no pin over the limit | no pin over the limit; clock pins at most 44.7 ps at TT (limit 60 ps) |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 64.5 mW | 1.12% (7.8 mV) at 64.5 mW | 1.12% (7.8 mV) at 64.5 mW | 0.93% (6.5 mV) at 72.1 mW, 2.23 and 1.34 mW per SRAM |
| Pins kept (north, west, south, notch; east order) | unchanged | reference | ports, logic and pins kept (`frozen`); 144 pins unchanged, 78 east pins on the new edge in the same order (`make pin-compare` on the two built lists) | every pin and the outline equal to the reduced outline's (`frozen`, `make pin-compare-eco1`) | LEF and pin list equal to ECO 1's (`frozen`, `make pin-compare-fast`) |
| Line and branch coverage | at least 90% | 99.5% and 98.1% | same RTL and bench | 99.5% and 98.1% on the patched RTL | 99.5% and 97.9% on the patched RTL |
| Mutants caught | 85% of all, 70% of control | 97% (29 of 30) and 90% (18 of 20) | 97% and 90% | 97% and 90% on the patched RTL | 93% (28 of 30) and 90% (18 of 20) on the patched RTL |

ECO 1 has targets of its own, set from the patch, which the sign-off command
measures against the reduced outline's final database. The cell targets were
restated for run eco1-2, whose new flop keeps the old register's name, as
[runs/eco1-2.rst](runs/eco1-2.rst) explains; the nets target is the one set
before run eco1-1.

| ECO 1 target | Limit | Release 1.1 |
|---|---|---|
| Cells added (AO22 and inverter of the scan mux, tie) | at most 3 | 3 |
| Cells removed | none | 0 |
| Cells resized and moved (the replaced register, under its name) | at most 1 each | 1 and 1 |
| Nets rerouted | at most 60 | 52 |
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
50% rule gives for 10,612 um^2 of scan-netlist cells, 182.7 um^2 of taps and
8,618 um^2 of macros. The die is 42,998 um^2 and the notched core 0.895 W^2 =
38,483 um^2. Synthesis gives 81,753 cells, of which 45,892 are in the
correlator array, and the routed block of run clean-1 holds 80,296 cells
without fill.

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

It runs the model tests and the report quantizer's module test, `signoff run
signoff/tfoe.toml --only lock,design,bench,coverage,mutants`, the same run
with `--only lock,design,bench` on ECO 1's and on the speed grade's patched
RTL, the flow through global placement of both outlines with the floorplan
and scan plan check, the speed grade's synthesis and scan stage, `signoff run
--early` on every level (both outlines at global placement, ECO 1 and the
speed grade on their patched synthesis), the floorplan check's fault case on
both outlines, the pin comparisons with their fault cases, the build-hash
checks of ECO 1's synthesis and their fault cases, the speed grade's chain 15
against release 1.1's with its fault case, and the scan-shift, four-state and
register-port reset simulations with their fault cases, the last on release
1.0's RTL, on ECO 1's and on the speed grade's. CI runs it through `.ci/run`,
which took 15 minutes from a clean clone of commit a26d9c8 without HOME, on
the machine below while an ECO round ran beside it.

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
| `make signoff-grade` | release 1.2: the speed grade and the levels that its `[frozen]` table starts from, its sign-off, its own checks and the hashes of the rebuilt release 1.1 levels |
| `make views` | hand-off views: GDS, LEF, pin list, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | both outlines, ECO 1 and the speed grade: every stage, the views, the sign-off command and the project's own checks |
| `make early` | sign-off's early run on the placed database |
| `make check-floorplan` | placed database held to the floorplan and scan plan |
| `make pin-compare`, `make pin-compare-eco1` | the two outlines' pin lists compared; ECO 1's against the reduced outline's |
| `make eco1-checks` | ECO 1's own checks: register-port reset on both RTLs and the ECO netlist, four-state, scan shift |
| `make fast-checks` | the speed grade's own checks: scan shift, chain 15 against release 1.1, four-state, register-port reset, pins against the tapeout level |
| `make model-compare` | the SS model against flat timing on port paths |
| `make build-hashes`, `make build-hashes-eco1` | the build's netlists and databases against release 1.0's (`runs/release-1.0.sha256`) and ECO 1's against run eco1-2's (`runs/eco1-2.sha256`) |
| `make density-map` | placement density in 10 um bins and in the north band |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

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

With the speed grade, `make signoff` builds and signs off four levels. From
the stage times of run fast-1 ([runs/fast-1.rst](runs/fast-1.rst)), the grade
adds its route round (45 minutes) and ECO round (26 to 27 minutes), which take
turns on the pool with the other levels' rounds, and its sign-off run of 6
jobs (33 minutes), which fits beside no other sign-off run; its synthesis,
placement, clock tree and views (about 25 minutes) run beside the other
rounds. The four levels would therefore take about 6 hours 15 minutes on the
same machine, an estimate that no run has measured. Release 1.2 is the
shorter `make signoff-grade`: the base outline's synthesis and scan, the
reduced outline and ECO 1 to their final databases, and the grade, about 4
hours by the same stage times (five router rounds in turn, 155 minutes in
this session's builds).

## Releases

| Release | Commit | Date | Result |
|---|---|---|---|
| 1.0 | 830581c | 2026-12-21 | `make signoff` from a clean checkout: SIGNOFF PASS on `tfoe` (30 checks) and `tfoe_reduced` (31 checks), both with `--release`; the project's own checks passed ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | 4eedf73 | 2026-12-22 | `make signoff SIGNOFF_ARGS=--release` from a clean checkout in 4 h 29 min: SIGNOFF PASS on `tfoe` (30 checks), `tfoe_reduced` (31 checks) and `tfoe_reduced_eco1` (31 checks), all with `--release`; the project's own checks passed; the two outlines' netlists and databases equal release 1.0's (30 of 30 hashes) ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | - | - | not run: the clean-checkout `make signoff-grade SIGNOFF_ARGS=--release` of the speed grade and the levels that its `[frozen]` table starts from is the next run; run fast-1 built the grade in the development checkout, and its sign-off run signoff-12 gave SIGNOFF PASS with `--release` (31 checks) ([runs/fast-1.rst](runs/fast-1.rst)) |

## Open items

`signoff/pending` holds no row. Release 1.2 has not been run: the speed
grade was built and signed off in the development checkout (run fast-1),
while the shared flow scripts were being changed for it, and the
clean-checkout `make signoff-grade SIGNOFF_ARGS=--release` that makes it a
release, with the hashes of the release 1.1 levels that it rebuilds
(`make build-hashes-grade`), is the next run. The grade is not a release
until then.

The shared scripts changed for the grade only where the release 1.1 levels
keep their output: the core period became a variable of the mode SDCs, and
synthesis takes the ABC period from the command line. A clean clone's
synthesis and scan of the base outline equal release 1.0's hashes (4 of 4),
and ECO 1's synthesis equals run eco1-2's (3 of 3, `make
build-hashes-eco1-synth` in CI). The reduced outline and ECO 1, rebuilt in
the development checkout from scripts of several commits and on a loaded
machine, gave release 1.0's and eco1-2's DEF, SPEF and netlists, while their
global-route, routed, ECO and final databases differ as in run route-red-t14,
one list that the DEF does not carry ([runs/fast-1.rst](runs/fast-1.rst),
section 6). The router takes 14 threads in the stages that gave release
1.0's databases byte for byte at 14 threads; the reduced outline's route did
not and keeps 8. `make build-hashes-eco1` failed on release 1.1's build
because ECO 1's synthesis netlist carried the build link's target in its
`src` paths; the paths are now written under `build/`, and the reference line
of that netlist was renewed with the reason in `runs/eco1-2.sha256`.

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
on ECO 1 and the speed grade; the two outlines of release 1.0 keep it, as the
interface description says. Release 1.0's reduced ECO round needs the two
pins of run reduced-1 (`flow/eco_reroute_pins.reduced`) to pass DRT-1231.
The stopped pins were far from the round's new cells, on nets that it did
not touch, and had access points, so the cause was not found
([runs/eco1-1.rst](runs/eco1-1.rst)). ECO 1's stage and both of the speed
grade's ECO rounds routed clean at their first attempt without a list. The
base outline's grid runs an M5 strap pair and the ends of the M6 straps into
the east strip (finding L6 in [doc/design_review.rst](doc/design_review.rst)).
In the reduced outline and in ECO 1 the furthest west port register sits
+43.8 and +43.7 ps from the mean clock arrival, just inside their 45 ps
limit.

The register-port reset bench of ECO 1 works in zero-delay simulation, so the
window rests on the sign-off timing of the clear path, and the bench cannot
tell an asynchronous clear from one at the next edge (section 7 of
[doc/verification.rst](doc/verification.rst)). When the clear lands, the
held fields' load enable changes without a `reg_clk` edge; its paths are
bounded by the reset pins' one core period, and the fields reload only what
the host must hold, but no test shows the absence of a glitch there. The
Liberty models leave out the block's timing derates, as `make model-compare`
shows in its derated column, and the SRAMs' figures are estimates (section 9
of [doc/integration.rst](doc/integration.rst)). The sign-off tool needs one
list of open items, so there is no `tb/pending`.
