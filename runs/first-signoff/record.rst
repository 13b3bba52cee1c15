First full sign-off run
=======================

The global route, detailed route, ECO, final and GDS stages of commit
``cefedcd`` at 7 threads in build/flow, from the clock tree database of the
first pass (its inputs are the same at both commits), then ``signoff run
signoff/mlp_tile.toml``. This is the first run with the clock repeaters, and the
first that reached the sign-off command. It decided the ECO stage's order of
writing and extraction, the SRAM clock gate size, slew repair and the hold margin.

.. image:: layout.png

*Cells and SRAMs after the ECO stage.*

.. image:: metal.png

*Metals M3 to M7 and the straps on M8 and M9 from the GDS (``flow/gds_image.py``).*

Verdict
-------

``SIGNOFF FAIL``: 22 checks passed, and routing, drc, lvs, slack, clocks,
electrical and record failed.

============================== ============================================================
Check                          Result
============================== ============================================================
bench, coverage, mutants       pass (lines 100%, branches 98.8%, mutants 27 of 30)
gatesim                        pass, synthesized and final netlists, all nine runs
equiv, rtl                     pass, 9,331 registers and 365 outputs proved
crossings, structure           pass
placement, macros, grid        pass
power                          pass, 65.07 mW at TT on the workload (43.0 mW of it SRAMs)
ir                             pass, 1.83% on VDD, 1.62% on VSS (limit 3%)
slack                          setup at SS -48.8 ps (310 endpoints, TNS -5.62 ns);
                               hold at FF -3.1 ps (2 endpoints), both modes
clocks                         port skew pass (31.7 ps at FF, window 58.8 ps); clock slew
                               at TT 176 ps on 296 of 9,331 pins (limit 60 ps)
electrical                     slew at SS on 172 pins (worst 528 ps, an SRAM clock gate)
routing                        35,043 router markers, 22,745 of them M2 minimum area
drc, lvs                       6 database shapes missing from the GDS; 24,928 deck markers,
                               22,821 of them V1 enclosure by M2
record                         no row in runs/signoff.csv yet
============================== ============================================================

Reading
-------

The ECO stage wrote its database after ``extract_parasitics``, which drops the
router's patches. The patches are the small M2 to M6 rectangles that the router
adds for minimum area and via enclosure, so the checker found 22,745 minimum-area
markers on M2, and the deck 22,821 V1 enclosures, nearly all where a stacked via
lands on M2 without its patch. The stage now writes the database first.

The worst setup path runs from the pass sequencer's result index through the
transpose unit's write select to a buffer element. It is clocked at 491.9 ps at
launch and 398.5 ps at capture, because the element registers sit behind the
transpose clock gates, whose tree is separate from the ungated one down to the
root. With no common clock path there is no pessimism removal, and the 5% derate
costs about 45 ps on 450 ps of insertion. One AND2 on the path drives 35 fF to the
activation stage and leaves 153 ps of slew, and the next gate takes 165 ps. The
ECO's repair had reached -2.6 ps on the first route's parasitics without
buffering, and the new route of the whole tile moved the path to -48.8 ps.

The SRAM clock gates are ICGx1 and drive their macro's clock pin alone. Their
outputs slew 386 to 528 ps at SS, over the 320 ps limit, and the ECO now sizes
them to ICGx4. The other slew misses are signal nets that the ECO did not repair,
and it now runs ``repair_design`` on the extracted parasitics first.

The clock slew at the registers misses the 60 ps limit on the leaves of the
output queue's entry clocks. Each leaf buffer drives 5 to 12 registers of one
entry spread over the queue, up to 179 ps at SS. That belongs to the clock tree
stage and is open.

The scan shift simulation of the final netlist passed, 256 bits through each of
the eight chains.

Not run here: ``make measure`` and the four-state simulation, which the release
run carries.
