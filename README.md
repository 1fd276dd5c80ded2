# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan.

![Routed layout of the reduced outline, run reduced-1](runs/tfoe_reduced.png)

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
against the latest measurement, with the run and the commit that made it.
Runs are described in [runs/README.rst](runs/README.rst). Sign-off figures are
the sign-off command's; base-1 and reduced-1 are the flow runs that built the
signed-off databases.

| Target | Limit | Base outline `tfoe` | Reduced outline `tfoe_reduced` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff-5, f516ba5) | SIGNOFF PASS, 30 checks (signoff-6, 2a032f5) |
| Die area, bounding box | at most 43,000 um^2 (base), 41,280 um^2 (reduced) | 42,998 um^2, 207.36 by 207.36 um (signoff-5) | 41,278 um^2, 199.065 by 207.36 um (signoff-6) |
| Core clock 1105.92 MHz, setup at SS | slack not negative | +40.6 ps (TT +150.9, FF +206.5) (signoff-5) | +20.2 ps (TT +133.5, FF +194.9) (signoff-6) |
| Hold at SS, TT and FF, both modes | not negative | +18.6, +13.9, +9.9 ps (signoff-5) | +22.5, +16.0, +9.0 ps (signoff-6) |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,359 (signoff-5, bench `workload`) | 45,359 (signoff-6) |
| Report latency less 2,304 per pass | at most 6,500 | 45,422 - 43,776 = 1,646 (signoff-5) | same netlist |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 81,753 synthesized at LANES = 7 (synth-2) | same netlist |
| Utilization, routed (cells, taps, macros over the notched core) | at most 52% (base), 56% (reduced) | 51.04% (signoff-5 own checks) | 53.33% (signoff-6 own checks) |
| Cell area growth from the scan netlist | at most 15% | 0.35% (signoff-5 own checks) | 0.51% (signoff-6 own checks) |
| SLVT share of cells | at most 32% | 11.47% (signoff-5 own checks) | 11.43% (signoff-6 own checks) |
| Port registers against the mean clock arrival | within 45 ps | -12.2 to +21.3 ps west, -12.2 to +10.4 ps north (signoff-5 own checks) | +3.3 to +43.8 ps west, +15.8 to +24.6 ps north (signoff-6 own checks) |
| Router violations, DRC, LVS | none | 0, 0, clean (signoff-5) | 0, 0, clean (signoff-6) |
| Slew at every pin | at most 320 ps | no pin over the limit (signoff-5) | no pin over the limit (signoff-6) |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 64.5 mW (signoff-5) | 1.12% (7.8 mV) at 64.5 mW (signoff-6) |
| Pins kept (north, west, south, notch; east order) | unchanged | reference | ports, logic and pins kept (signoff-6 `frozen`); 144 pins unchanged, 78 east pins on the new edge in the same order (`make pin-compare` on the built lists of base-1 and reduced-1) |
| Line and branch coverage | at least 90% | 99.5% and 98.1% (signoff-5) | same RTL and bench |
| Mutants caught | 85% of all, 70% of control | 97% (29 of 30) and 90% (18 of 20) (signoff-5) | 97% and 90% (signoff-6) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates. The
DRC entry is the sign-off command's run of the platform's KLayout deck, which
on an ASAP7 die checks a fifth of its 10 um windows (89 of 441 on the base
die, 84 of 420 on the reduced one). Both outlines are signed off: signoff-5
on the base outline's build base-1, and signoff-6 on the reduced outline's
build reduced-1, whose `frozen` check holds its ports, logic and pins to the
base outline's final database. Neither build is yet a single clean-checkout
run (finding L4).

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
scripts or constraints changes, so touching a file rebuilds nothing. On 8
threads, `make signoff` takes about 2.5 hours an outline from a clean
checkout and needs about 29 GB of memory in detailed routing and in the ECO
round, so two outlines cannot route at once on a 48 GB machine.

## Open items

`signoff/pending` holds no row. Release 1.0, a clean-checkout `make signoff`
of both outlines at one commit, has not been run. The reduced outline's ECO
round stops twice on DRT-1231 before it routes clean (run reduced-1). The base outline's grid runs an M5 strap pair and
the ends of the M6 straps into the east strip (finding L6 in
[doc/design_review.rst](doc/design_review.rst)). A register request first sampled at
one of the two `reg_clk` edges after `reg_rst_n` falls can still be executed
once, without `reg_ack` (finding L7); the interface description says so, and
`make reg-reset` holds the port to it. The sign-off tool needs one list
of open items, so there is no `tb/pending`.
