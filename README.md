# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan.

![Routed layout of run clean-1](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the test plan is in
[doc/verification.rst](doc/verification.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it. Runs are described in
[runs/README.rst](runs/README.rst). Run clean-1 is `make signoff` from a clean
checkout, and signoff-4 is the sign-off command's run on its routed, filled and
streamed base outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1105.92 MHz, setup at SS | slack not negative | +40.6 ps (TT +150.9, FF +206.5) | signoff-4 |
| Setup at SS after placement | no worse than -45 ps | +38.2 ps | place-4 |
| Hold at SS, TT and FF, both modes | not negative | +18.6 ps at SS, +13.9 at TT, +9.9 at FF | signoff-4 |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,359 | bench `+test=workload` |
| Report latency less 2,304 per pass | at most 6,500 | 45,422 - 43,776 = 1,646 | bench `+test=workload` |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 81,753 synthesized at LANES = 7 (88,237 at 8) | synth-2 |
| SLVT share of cells | at most 32% | 11.47% | clean-1 |
| Base outline utilization, routed | at most 52% | 51.04% (cells, taps, macros over the notched core) | clean-1 |
| Cell area growth from the scan netlist | at most 15% | 0.35% | clean-1 |
| Port registers against the mean clock arrival | within 45 ps | -11.7 to +21.2 ps west, -11.7 to +10.9 ps north | clean-1 |
| Router violations, DRC, LVS | none | 0, 0 (89 of 441 windows), clean | signoff-4 |
| Slew at every pin | at most 320 ps | no pin over the limit | signoff-4 |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 64.5 mW | signoff-4 |
| Line and branch coverage | at least 90% | 99.5% and 98.1% | signoff-4 |
| Mutants caught | 85% of all, 70% of control | 93% (28 of 30) and 90% (18 of 20) | signoff-4 |
| Reduced outline utilization | at most 56% | not built | - |

Figures that rest on the SRAMs' typical-only Liberty views are estimates. The
base outline is signed off: run signoff-4 gave SIGNOFF PASS, with 28 checks
passed, on the build that `make signoff` made from a clean checkout (run
clean-1). The reduced outline, which goes to tapeout, is not built yet.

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
lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint, macro and supply checks, `signoff run --early` on the placed
database, the floorplan and scan plan check with its fault case, and the
four-state simulation. CI runs it through `.ci/run`.

## Flow

| Command | Result |
|---|---|
| `make place` | synthesis, scan insertion, floorplan and placement |
| `make finish` | clock tree, routing, ECO, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage, then the sign-off command and the project's own checks |
| `make early` | sign-off's early run on the placed database |
| `make check-floorplan` | placed database held to the floorplan and scan plan |
| `make density-map` | placement density in 10 um bins and in the north band |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

`build/` should be a link to a folder outside the checkout, for example
under `/var/cache`, so that every run starts from committed files. A stage is
rebuilt when the database before it is newer or when the content of its
scripts or constraints changes, so touching a file rebuilds nothing. On 8
threads, `make signoff` takes about 2.5 hours from a clean checkout and needs
about 29 GB of memory in detailed routing.

## Open items

Open items stand in `signoff/pending`. One row remains, the bound on the
`reg_ack` reset gate: the timer subtracts `reg_ack`'s 1,830 ps output budget
from any `set_max_delay`, and the longest bound that the specification allows
is 904.2 ps. The reduced outline `tfoe_reduced` and its pin comparison are not
built yet. The sign-off tool needs one list of open items, so there is no
`tb/pending`.
