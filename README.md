# TFOE: time and frequency offset estimator

TFOE is a handset modem's inter-point time and frequency offset estimator for
coherent joint transmission. It correlates the channel estimates of up to
three transmission points against a reference point over 128 delay
hypotheses, combines four occasions over 16 frequency hypotheses, refines each
peak by parabolic interpolation, filters it per carrier and pair, and reports
one 32-bit word per pair. It is one flat ASAP7 block with 16 SRAM macros,
clocked at 1105.92 MHz, with a 245.76 MHz register port and full scan.

![Placed layout of run place-4](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the test plan is in
[doc/verification.rst](doc/verification.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/README.rst](runs/README.rst).

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | slack no worse than -45 ps | +38.2 ps, TNS 0 | place-4 |
| Hold at SS after placement, ideal clocks | not negative | +24.9 ps | place-4 |
| Cycles per occasion (4 points, 7 lanes) | at most 46,000 | 45,359 | bench `+test=workload` |
| Report latency less 2,304 per pass | at most 6,500 | 45,422 - 43,776 = 1,646 | bench `+test=workload` |
| Correlation passes per occasion | ceil(128/LANES) | 19 | bench `+test=workload` |
| Cells (planned about 50,000) | LANES 7 to 12, nearest 50,000 | 81,753 synthesized at LANES = 7, array 45,892 (88,237 at 8) | synth-2, place-4 |
| SLVT share of cells | at most 32% | 11.7% | place-4 |
| Utilization of the base outline | 50% at floorplan | 49.9% | place-4 |
| Global route overflow after placement | 0 | 0 | place-4 |
| Static IR drop | at most 3% per rail | not measured yet | - |
| Reduced outline utilization | at most 56% | not built yet | - |
| Testbench, coverage, mutants | sign-off bars | pass | sign-off `--only design,bench,coverage,mutants` |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.
Nothing is signed off yet: the clock tree, routing, GDS and the full sign-off
run are open, and the reduced outline is not built.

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
| `make early` | sign-off's early run on the placed database |
| `make check-floorplan` | placed database held to the floorplan and scan plan |
| `python3 model/gen_cases.py` | rewrites the test cases in `tests/cases/` |

`build/` should be a link to a folder outside the checkout, for example
under `/var/cache`, so that every run starts from committed files.

## Open items

Open items stand in `signoff/pending` and `tb/pending` with their figures.
