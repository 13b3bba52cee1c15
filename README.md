# Aconcagua-MLP tile

`mlp_tile` is the fused MLP training tile of a neural-field training accelerator: a
flat ASAP7 hard macro that trains a 64-64-64 perceptron with BF16 weights on
32-sample batches, in six matrix passes on two dot-product units, with every
tensor held in ten SRAMs on the tile. It is built for 850 MHz at the slow corner
(SS, 0.63 V, 100 C), and the chip carries 64 of them. The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![Placed tile](runs/trial-placement/layout.png)

*Placed tile, 282 x 188 um: SRAMs in green, standard cells in blue, pins in red
(run `trial-placement`).*

## Status

The RTL is complete at full size and passes every bench run bit-exact against
the reference model. The flow reaches placement with scan flip-flops swapped in
and stitched. The clock tree, routing, GDS and the full sign-off run are not done
yet, so the tile is **not signed off**. The RTL is not frozen, and the outline
below is provisional until it is.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dot-product units (from the first synthesis) | 2 to 4 | 2 | `first-synthesis` |
| Cells after synthesis | about 50,000 (ceiling 150,000 logic cells) | 59,589 (ORFS), 49,039 (Yosys and ABC alone) | `first-synthesis` |
| Pass time, times units | at most 16,384 | 8,192 x 2 = 16,384 | `signoff --only bench`, workload |
| Batch time, times units | at most 102,400 | 49,286 x 2 = 98,572 | `signoff --only bench`, workload |
| Last error word to first gradient word | at most 36 cycles | 34 | `signoff --only bench`, workload |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.8% | `signoff --only coverage` |
| Setup at SS after placement, scan flops in, ideal clocks | WNS at least -0.059 ns | -0.001 ns (TNS -0.012 ns) | `ci-1ffa167` |
| Outline | 3:2 at 54% | 282 x 188 um, 54.1% (provisional) | `trial-placement` |
| Scan chains, shift simulation of the placed netlist | 8 chains, every flop | 7 x 1,317 to 1,318 and 107 flops, pattern shifted through all | `make scan-shift` |
| Control outputs known after reset (Icarus, four-state) | none unknown | none unknown | `make four-state` |
| Hold at FF, routing, DRC, LVS, IR drop, leakage ECO | requirement 8 and 9 | not run | |

The flow and bench figures come from commit `1ffa167` (the CI run of that commit), the picture from `1bc1bd9`; [runs/README.rst](runs/README.rst) holds the run table and records.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It regenerates and compares
the model's cases, runs the model's tests and the unit benches, runs
the four-state reset simulation, `signoff run signoff/mlp_tile.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement, holds the placed
design to the floorplan targets (and shows that check failing on a bad database),
runs `signoff --early` on the placed database and shifts a pattern through every
scan chain of the placed netlist. It took 18 minutes on 8 threads for commit
`28942a2`.

| Target | What it does |
|---|---|
| `make cases` | Writes the test cases in tests/cases from the reference model |
| `make test-model` | The model's own tests |
| `make test-unit` | Unit benches of the dot-product unit and the leaf modules |
| `make bench` | The top-level bench through the sign-off command |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The flow, one database a stage in build/flow; `eco` repairs timing and slew on the extracted parasitics of the routed tile and routes it again |
| `make signoff` | The tile from a clean checkout through GDS, then `signoff run signoff/mlp_tile.toml` and the project's own checks on the final layout |
| `make measure` | Outline and utilization, port-register skew, insertion delay, Vt mix and TT leakage of the final layout, each against its bar |
| `make measure-fails` | The same measurements on a faulty copy of the clock tree database, where every bar must fail |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation and layers |
| `make early` | `signoff run --early` on the placed database |
| `make four-state` | Icarus run of the RTL: no control output unknown after reset |
| `make scan-shift` | Icarus run of the placed netlist (or the netlist given to `tests/sim/run_scan_shift.sh`): a pattern through all eight scan chains |

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the tile off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, Python 3 and, for layout pictures, the
klayout Python module ($PYTHON_EXE). `.ci/run` installs make and time from Debian
where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, top `mlp_tile` |
| tb/ | Top-level testbench `mlp_tile_tb` |
| model/ | Bit-exact reference model and the case generator |
| tests/ | Generated cases, the model's tests and the unit benches |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface and design review |
| runs/ | Run table and records |
