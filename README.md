# Aconcagua-MLP tile

`mlp_tile` is the fused MLP training tile of a neural-field training accelerator: a
flat ASAP7 hard macro that trains a 64-64-64 perceptron with BF16 weights on
32-sample batches, in six matrix passes on two dot-product units, with every
tensor held in ten SRAMs on the tile. It is built for 850 MHz at the slow corner
(SS, 0.63 V, 100 C), and the chip carries 64 of them. The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![Routed tile](runs/grt-margin/layout.png)

*Routed tile, 283.86 x 189.24 um: SRAMs in green, standard cells in blue, pins in
red (run `grt-margin`).*

## Status

The RTL is frozen at commit `1ffa167` and passes every bench run bit-exact
against the reference model. The outline was derived from the frozen netlist:
283.86 x 189.24 um (3:2, 53,718 um²) at 54.08% utilization. The flow takes the
tile through scan insertion, clock tree, global and detailed routing, a timing
ECO on the routed database, filler and GDS, and `make signoff` runs the sign-off
command and our own checks on the result.

The tile is **not signed off**. On the last full run (`grt-margin`) every
failure of the sign-off command is on the pending list, and setup at SS is met
with 14.6 ps to spare. Routing, DRC, LVS, IR drop, power, gate-level
simulation, equivalence and crossings pass. Open are one hold endpoint at FF
(-2.7 ps), the clock slew at the output queue's registers (175.6 ps at TT
against 60 ps), 184 signal pins over the slew limit at SS, and the SLVT share
of 28.1% that our own measurement finds against the bar of 28%. Each stands in
[signoff/pending](signoff/pending) with its figure and cause. The clean-clone
`make signoff` (run `release`) predates the setup margin and missed setup by
48.9 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dot-product units | 2 to 4 | 2 | `first-synthesis` |
| Cells after synthesis | about 50,000 (sign-off: at most 150,000 logic cells) | 59,563 (54,823 logic cells) | `grt-margin` |
| Pass time, times units | at most 16,384 | 8,192 x 2 = 16,384 | `grt-margin`, workload |
| Batch time, times units | at most 102,400 | 49,286 x 2 = 98,572 | `grt-margin`, workload |
| Last error word to first gradient word | at most 36 cycles | 34 | `grt-margin`, workload |
| Mutants caught (all, control) | 85%, 70% | 27 of 30, 19 of 20 | `grt-margin` |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.8% | `grt-margin` |
| Outline | 3:2 at 54% | 283.86 x 189.24 um, 54.08% frozen, 57.20% placed | `grt-margin`, `make measure` |
| Setup at SS, 850 MHz | WNS at least 0 | +14.6 ps | `grt-margin` |
| Hold at SS and FF | at least 0 | -2.7 ps at FF, one endpoint | `grt-margin` |
| Port-register skew (core_clk) | within 30 ps of the mean | +25.7 ps worst, SS and FF | `grt-margin`, `make measure` |
| Insertion delay, register skew at SS | at most 600 ps, 150 ps | 508.2 ps mean, 122.7 ps | `grt-margin`, `make measure` |
| Clock slew at the registers, TT | at most 60 ps | 175.6 ps on 296 of 9,331 pins | `grt-margin` |
| Signal slew at SS | at most 320 ps | 184 pins over, worst 426 ps | `grt-margin` |
| Static IR drop | at most 3% a rail | 1.84% | `grt-margin` |
| Power at TT, workload | reported | 65.10 mW (43.0 mW in SRAMs) | `grt-margin` |
| Vt mix by cell count | SLVT at most 28%, RVT at least 30% | SLVT 28.1%, RVT 48.9% | `grt-margin`, `make measure` |
| TT leakage | reported | 1.509 mW (0.220 mW in standard cells) | `grt-margin`, `make measure` |
| Routing, DRC, LVS | clean | clean | `grt-margin` |
| Scan chains, shift simulation of the final netlist | 8 chains, every flop | 7 x 1,317 to 1,318 and 107 flops, pattern shifted through all | `grt-margin` |
| Control outputs known after reset (Icarus, four-state) | none unknown | none unknown | `grt-margin` |

The leakage ECO of requirement 9 has not been run. [runs/README.rst](runs/README.rst)
holds the run table and records.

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
