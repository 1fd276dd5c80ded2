# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan.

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
199.065 um, for tapeout. The table gives each target of the specification
against the measurement of release 1.0, a clean-checkout `make signoff` of
both outlines at commit 830581c (tag `v1.0`), recorded in
[runs/release-1.0.rst](runs/release-1.0.rst). Sign-off figures are the
sign-off command's, and the others come from the project's own checks in the
same run. Every figure equals that of the earlier runs signoff-5 (base) and
signoff-6 (reduced).

| Target | Limit | Base outline `tfoe` | Reduced outline `tfoe_reduced` |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Die area, bounding box | at most 43,000 um^2 (base), 41,280 um^2 (reduced) | 42,998 um^2, 207.36 by 207.36 um | 41,278 um^2, 199.065 by 207.36 um |
| Core clock 1105.92 MHz, setup at SS | slack not negative | +40.6 ps (TT +150.9, FF +206.5) | +20.2 ps (TT +133.5, FF +194.9) |
| Hold at SS, TT and FF, both modes | not negative | +18.6, +13.9, +9.9 ps | +22.5, +16.0, +9.0 ps |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,359 (bench `workload`) | 45,359 |
| Report latency less 2,304 per pass | at most 6,500 | 45,422 - 43,776 = 1,646 | same netlist |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 81,753 synthesized at LANES = 7 | same netlist |
| Utilization, routed (cells, taps, macros over the notched core) | at most 52% (base), 56% (reduced) | 51.04% | 53.33% |
| Cell area growth from the scan netlist | at most 15% | 0.35% | 0.51% |
| SLVT share of cells | at most 32% | 11.47% | 11.43% |
| Port registers against the mean clock arrival | within 45 ps | -12.2 to +21.3 ps west, -12.2 to +10.4 ps north | +3.3 to +43.8 ps west, +15.8 to +24.6 ps north |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| Slew at every pin | at most 320 ps | no pin over the limit | no pin over the limit |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 64.5 mW | 1.12% (7.8 mV) at 64.5 mW |
| Pins kept (north, west, south, notch; east order) | unchanged | reference | ports, logic and pins kept (`frozen`); 144 pins unchanged, 78 east pins on the new edge in the same order (`make pin-compare` on the two built lists) |
| Line and branch coverage | at least 90% | 99.5% and 98.1% | same RTL and bench |
| Mutants caught | 85% of all, 70% of control | 97% (29 of 30) and 90% (18 of 20) | 97% and 90% |

Figures that rest on the SRAMs' typical-only Liberty views are estimates. The
DRC entry is the sign-off command's run of the platform's KLayout deck, which
on an ASAP7 die checks a fifth of its 10 um windows (89 of 441 on the base
die, 84 of 420 on the reduced one). Both outlines are signed off by release
1.0. The reduced outline's `frozen` check holds its ports, logic and pins to
the base outline's final database of the same run.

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
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict
of SIGNOFF PASS counts as signed off.

## Test command

```sh
make test
```

It runs the model tests, `signoff run signoff/tfoe.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement of
both outlines with the floorplan and scan plan check, `signoff run --early`
on the base outline's placed database, the floorplan check's fault case on
both outlines, the pin comparison of the committed pin lists with its fault
case, and the scan-shift, four-state and register-port reset simulations with
their fault cases.
CI runs it through `.ci/run`.

## Flow

Every target builds the base outline, or the reduced one with
`OUTLINE=reduced`, which starts from the base outline's scan netlist.

| Command | Result |
|---|---|
| `make place` | synthesis, scan insertion, floorplan and placement |
| `make finish` | clock tree, routing, ECO, fill and GDS |
| `make views` | hand-off views: GDS, LEF, pin list, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | both outlines: every stage, the views, the sign-off command and the project's own checks |
| `make early` | sign-off's early run on the placed database |
| `make check-floorplan` | placed database held to the floorplan and scan plan |
| `make pin-compare` | the two outlines' pin lists compared |
| `make model-compare` | the SS timing model against flat timing on port paths |
| `make density-map` | placement density in 10 um bins and in the north band |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

`build/` should be a link to a folder outside the checkout, for example
under `/var/cache`, so that every run starts from committed files. A stage is
rebuilt when the database before it is newer or when the content of its
scripts or constraints changes, so touching a file rebuilds nothing. Each
detailed route and ECO round needs about 29 GB of memory, so `make signoff`
builds the two outlines side by side with those stages taking turns on a
lock (`build/.route.lock`). At 8 threads a stage it took 4 hours 8 minutes from a clean
checkout on a 15-core, 48 GB machine (release 1.0).

## Releases

| Release | Commit | Date | Result |
|---|---|---|---|
| 1.0 | 830581c (tag `v1.0`) | 2026-12-21 | `make signoff` from a clean checkout: SIGNOFF PASS on `tfoe` (30 checks) and `tfoe_reduced` (31 checks), both with `--release`; the project's own checks passed ([runs/release-1.0.rst](runs/release-1.0.rst)) |

## Open items

`signoff/pending` holds no row. The reduced outline's ECO round stops on
DRT-1231 unless it is told the two pins of run reduced-1
(`flow/eco_reroute_pins.reduced`); a change that moves the reduced outline's
cells may need another list. The base outline's grid runs an M5 strap pair and
the ends of the M6 straps into the east strip (finding L6 in
[doc/design_review.rst](doc/design_review.rst)). A register request first sampled at
one of the two `reg_clk` edges after `reg_rst_n` falls can still be executed
once, without `reg_ack` (finding L7); the interface description says so, and
`make reg-reset`, added to CI after release 1.0, holds the port to it. In the
reduced outline the furthest west port register sits +43.8 ps from the mean
clock arrival, 1.2 ps inside the 45 ps limit. The Liberty models leave out the
block's timing derates, as `make model-compare` shows in its derated column,
and the SRAMs' figures are estimates (section 9 of
[doc/integration.rst](doc/integration.rst)). The sign-off tool needs one list
of open items, so there is no `tb/pending`.
