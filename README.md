# Aconcagua-MLP tile

`mlp_tile` is the fused MLP training tile of a neural-field training accelerator: a
flat ASAP7 hard macro that trains a 64-64-64 perceptron with BF16 weights on
32-sample batches, in six matrix passes on two dot-product units, with every
tensor held in ten SRAMs on the tile. It is built for 850 MHz at the slow corner
(SS, 0.63 V, 100 C), and the chip carries 64 of them. The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![Routed tile](runs/clean-0f9fef9/layout.png)

*Routed tile, 283.86 x 189.24 um: SRAMs in green, standard cells in blue, pins in
red (run `clean-0f9fef9`). The leakage ECO keeps every cell in this place.*

## Status

The RTL is frozen at commit `1ffa167` and passes every bench run bit-exact
against the reference model. The outline was derived from the frozen netlist:
283.86 x 189.24 um (3:2, 53,718 um²) at 54.08% utilization. The flow takes the
tile through scan insertion, clock tree, global and detailed routing, a timing
ECO on the routed database, filler and GDS. The leakage ECO of requirement 9
then swaps Vt flavours in place on that closed database. Revision 2 adds the
non-finite flags and the batch count to STATUS as a functional ECO on the
leakage database (doc/spec.rst, Revision 2), and the chip top is to take the
revision 2 database's views.

**Release 1.1 is not signed off.** Revision 2's RTL, model, bench and cases are
patches in eco/, and the patched copy passes all twelve bench runs, its
mutants (28 of 30 and 19 of 20 in CI) and the four-state run. Its ECO stage
(`make rev2`, runs/rev2-eco) works in three steps. The first places 104 new
cells (99 mapped and 5 tap buffers) in filler gaps clear of the kept wires, on
ungated leaves and in the scan chains without moving a cell, and routes the
changed nets alone with every other wire kept: first with every kept net
special (held), then once more with every net regular, since the router
applies only part of its rules against special wires. The second repairs with
the release's margins (58 cells added, 7 of 13 resizes kept) and routes again,
which left one M2 short and setup at -2.52 ps (run `rev2-regular`). The third
(`flow/rev2_fix.tcl`) routes the 12 nets named in that marker alone with every
net regular and swaps three AO21x2 cells on the worst paths from RVT to LVT,
with no cell added or moved.

Run `clean-rev2` rebuilt every stage on a new machine from a clean clone at
commit `e17c0d3` (the flow's inputs are those of `7ac88e2`) and ran the
sign-off of revision 2 there (`make rev2-signoff SIGNOFF_FLAGS=--record`):
`SIGNOFF PASS mlp_tile_rev2` with 28 checks passed: slack (setup +6.362 ps at
SS, hold +6.138 ps), routing (no router violation) and drc clean, lvs, frozen
with its 8 goals (162 cells added, 0 removed, 0 moved, 9 resized, 759 nets
rerouted), bench, coverage, mutants, equivalence, gate-level simulation,
electrical, clocks, power (64.31 mW) and IR drop. The four-state run, the scan
chain trace and shift of its netlist and `make measure` with the Vt bars
(RVT 80.8%, SLVT 1.2%) passed. The fix step's route ended with no router violation, and setup at
SS went from -2.46 to +6.36 ps with the three swaps. The closed and leakage
databases rebuilt in that run gave `SIGNOFF PASS` again with release 1.0's
figures. The pending list is empty, and the `mlp_tile_rev2` rows of
runs/signoff.csv come from this run. The revision 2 views were last built and
read back on the database of run `rev2-regular` (SS, TT and FF, late and
early, 68 ports compared at each corner, none failed, and both modes' SDC);
they have not been rebuilt from the signed-off database. The release run
(`make signoff` at one commit for all three configurations) and `make release`
have not run for release 1.1. The closed and leakage databases were
rebuilt from a clean clone and signed off again at commit `de68757` (run
`clean-1.1`: `SIGNOFF PASS mlp_tile` and `SIGNOFF PASS mlp_tile_leakage`,
setup +4.3 and +4.8 ps, hold +3.2 and +5.3 ps, the project's own checks
passing), with release 1.0's figures, and their rows in runs/signoff.csv come
from that run. The table below is release 1.0's.

**Release 1.0** is run `clean-0f9fef9`: `make signoff` from a clean clone at
commit `0f9fef9`, whose flow was built at `a552368` with the same inputs, so
make rebuilt no stage. It gave `SIGNOFF PASS mlp_tile` for the closed database,
and the four-state run, the scan shift of the final netlist and `make measure`
passed on that layout. On the leakage ECO database every check passed except
`record`, because runs/signoff.csv had no row for it yet. A run with `--record`
then gave `SIGNOFF PASS mlp_tile_leakage`, its row was committed at `93e2a28`,
and the scan shift, `make measure` with the Vt bars and the views' read-back at
SS, TT and FF passed on the ECO database. `signoff run --release` gave `SIGNOFF
PASS` for `mlp_tile` at `0f9fef9` and for `mlp_tile_leakage` at
`93e2a28`. The lock check is N/A in a clone, which has no lock beside it.

| Target | Limit | Closed database | Leakage ECO database |
|---|---|---|---|
| Dot-product units | 2 to 4 | 2 | 2 |
| Cells after synthesis | about 50,000 (sign-off: at most 150,000 logic cells) | 59,563 (54,823 logic cells) | same netlist |
| Pass time, times units | at most 16,384 | 8,192 x 2 = 16,384 | same |
| Batch time, times units | at most 102,400 | 49,286 x 2 = 98,572 | same |
| Last error word to first gradient word | at most 36 cycles | 34 | same |
| Mutants caught (all, control) | 85%, 70% | 28 of 30, 19 of 20 | same |
| Coverage (lines, branches) | 90%, 90% | 100%, 98.8% | same |
| Outline | 3:2 at 54% | 283.86 x 189.24 um, 54.08% frozen, 57.51% placed | unchanged (frozen) |
| Setup at SS, 850 MHz | WNS at least 0 | +4.3 ps | +4.8 ps |
| Hold at SS and FF | at least 0 | +3.2 ps (SS), +5.3 ps (FF) | +18.2 ps (SS), +5.3 ps (FF) |
| Port-register skew (core_clk) | within 30 ps of the mean | 25.5 ps worst (sign-off), 24.0 ps (`make measure`) | unchanged |
| Insertion delay, register skew at SS | at most 600 ps, 150 ps | 519.8 ps mean, 131.6 ps | unchanged |
| Clock slew at the registers, TT | at most 60 ps | 43.2 ps, 0 of 9,331 pins over | 43.2 ps |
| Signal slew at SS | at most 320 ps | 0 pins over, worst 306.9 ps | 0 pins over, worst 319.4 ps |
| Static IR drop | at most 3% a rail | 1.82% | 1.80% |
| Power at TT, workload | reported | 65.32 mW (43.0 mW in SRAMs) | 64.31 mW |
| Vt mix by cell count | ECO: SLVT at most 28%, RVT at least 30% | SLVT 28.3%, RVT 48.3%, LVT 23.4% (no bar) | SLVT 1.2%, RVT 80.8%, LVT 18.0% |
| TT leakage (`make measure`) | reported before and after | 1.516 mW (0.227 mW in standard cells) | 1.339 mW (0.050 mW in standard cells) |
| Routing, DRC, LVS | clean | clean | clean |
| Frozen against the closed database | ports, logic, placement, clock tree, pins, outline | | 0 changes (24 items) |
| Scan chains, shift simulation of the final netlist | 8 chains, every flop | 7 x 1,317 to 1,318 and 107 flops, pattern shifted through all | same |
| Control outputs known after reset (Icarus, four-state) | none unknown | none unknown | same RTL |

Every figure is from run `clean-0f9fef9`. The SRAM figures rest on the
macros' typical-only Liberty model and are estimates. The pending list
([signoff/pending](signoff/pending)) is empty. [runs/README.rst](runs/README.rst)
holds the run table and records, and [doc/integration.rst](doc/integration.rst)
the notes for the chip top.

## Known weaknesses

- Every stage reads its constraints before its SPEF, so the register that the
  port budgets count from is picked on timing without the routed wires. Hold
  repair keeps 15 ps below that reference on the inputs to cover the sign-off
  command's own pick, and our reading of the core reset input path (-11.3 ps
  after the ECO) stays below the sign-off command's (+23.0 ps). See
  runs/hold-reading/record.rst.
- Three mutants (two clock-gate enables stuck on and a reset constant of the
  weight store) survive in the sign-off command's count. They are proved not to
  change any output by tests/mutants/prove_equivalent.sh; for the dot-product
  unit's enable the last step of that argument is written out, not
  machine-checked (tests/mutants/README.rst).
- The revision 2 stage keeps the tile's wires by making every kept net special
  for the detailed router, a use that the router does not support: it
  destroys those nets' wires when it writes its result, and its access points
  and the global router's incremental mode each broke the route once. The
  stage detaches the wires, clears the access points and checks after every
  route that no net lost its wire (runs/rev2-eco, Held mode).
- The revision 2 stage's own timing reads its SPEF without the pins of the four
  new flops named ``u_status_flags/...``: OpenROAD's SPEF reader reports each of
  their pins not found (STA-1648 and STA-1650, 624 warnings in the repair log),
  while it finds the other four new flops, whose names start with a module of
  the release (``u_cfg_regs``). Their clock leaves, scan enables and data nets
  are therefore timed in the repair without those pins' parasitics. The
  sign-off reads the netlist and annotates them; the cause in the reader was not
  looked into further.
- The revision 2 fix step's arrival query repeats the leakage stage's
  (`duplicates` lists the pair).
- The revision 2 repair keeps the 20% slew margin only on the nets that the
  change touched or made worse. The leakage database's 1,298 pins over 80% of
  the slew limit, which release 1.0 signed off, stay as they are.
- The Liberty views are single values for a sharp edge at each pin, interpolated
  between the seven loads of their tables, and cover the functional mode only.
  In the stand-alone shift SDC, OpenSTA leaves the registers behind clock gates
  untimed, because the gates' rising arc is disabled with ``scan_en`` held at 1
  (doc/integration.rst, Limits of the views).
- The revision 2 bench accepts STATUS snapshots up to 32 ``cfg_clk`` cycles old,
  where the interface gives 16, and a fault that delays the gradient flag by 8
  core cycles against the pass field passed it. Clearing the running flags at a
  core reset cannot be seen from outside, since F1 clears them as well.
- ``make leakage-fails`` shows the leakage stage's final check failing on a
  slowed setup path only. Its hold and electrical branches have not been seen
  to fail.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It regenerates and compares
the model's cases, runs the model's tests and the unit benches, proves three
surviving mutants equivalent (and shows the proof failing on a faulty harness),
runs the four-state reset simulation, `signoff run signoff/mlp_tile.toml --only
lock,design,bench,coverage,mutants`, lays the patched copy of revision 2 and runs
`signoff run signoff/mlp_tile_rev2.toml --only lock,design,bench,mutants` on it,
takes the flow through placement, holds the placed design to the floorplan
targets (and shows that check failing on a bad database), runs `signoff --early`
on the placed database and shifts a pattern through every scan chain of the
placed netlist. It took 24 minutes on 8 threads, with an empty HOME, for commit
`e77b794`, while an ECO stage ran on the same machine (the revision 2 run takes
about 5 of them).

| Target | What it does |
|---|---|
| `make cases` | Writes the test cases in tests/cases from the reference model |
| `make test-model` | The model's own tests |
| `make test-unit` | Unit benches of the dot-product unit and the leaf modules |
| `make bench` | The top-level bench through the sign-off command |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The flow, one database a stage in build/flow; `eco` repairs timing and slew on the extracted parasitics of the routed tile and routes it again |
| `make signoff` | Every database from a clean checkout: the closed tile through GDS with `signoff run signoff/mlp_tile.toml` and the project's own checks, the leakage ECO with `signoff/mlp_tile_leakage.toml` and revision 2 with `signoff/mlp_tile_rev2.toml`, each with the same checks and side by side, then the hand-off views of revision 2 and their read-back. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `signoff run --release` on the three configurations, side by side, after `make signoff` |
| `make leakage`, `make leakage-gds`, `make leakage-signoff` | The leakage ECO of requirement 9 on the closed database (build/leakage), its GDS, and its sign-off with the project's own checks |
| `make leakage-fails` | The leakage ECO stage with the bands skipped and the worst setup path put on RVT (build/leakage-fails), where its final margin check must fail |
| `make rev2-src`, `make rev2-synth` | The patched copy of revision 2 in build/rev2/src (the release's RTL, model, bench and cases with the patches of eco/) and its synthesis with the release's settings |
| `make rev2-route`, `make rev2-repair`, `make rev2`, `make rev2-gds` | The revision 2 ECO on the leakage database (build/rev2): the new logic placed in filler gaps, on ungated clock leaves and in the scan chains, and routed; then repair with the release's margins and fill; then the fix step (the repair's last route violations, Vt swaps for setup) and the hand-off files; then its GDS |
| `make rev2-fix-fails` | The revision 2 fix step's own checks on bad inputs (build/rev2-fix-fails): its wire check with one routed net's wire removed, and its swap list with a line that is not three words and with a swap whose cell is not the one named; each must stop the step |
| `make rev2-function`, `make rev2-signoff`, `make rev2-measure` | Lock, design, bench and mutants of the patched copy; the sign-off of the revision 2 database with the four-state run of the patched RTL, the scan shift of its netlist and `make measure` with the Vt bars |
| `make views`, `make views-check`, `make views-check-fails` | Hand-off views of the revision 2 database in build/views (`VIEWS_DB=build/leakage/leakage.odb` gives the leakage ECO's): GDS, abstract LEF, late and early Liberty and SPEF at SS, TT and FF, netlist, and a stand-alone SDC for each mode; their read-back against flat timing; and that read-back failing on bad views |
| `make prove-mutants` | Induction proof that three surviving mutants change no output, and its failure on a faulty harness |
| `make measure` | Outline and utilization, port-register skew, insertion delay, Vt mix and TT leakage of the final layout, each against its bar (the Vt bars with `MEASURE_VT_BARS=1`, as the leakage ECO's measurement sets) |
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
| eco/ | Patches of revision 2 to the release's RTL, model, bench and cases, which make applies to a copy |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface, design review and integration notes for the chip top |
| runs/ | Run table and records |
