First pass to detailed routing
==============================

``make signoff`` in a clean clone of commit ``28942a2`` at 8 threads, through
detailed routing. The final stage then stopped, and the clone was brought to
commit ``ec924e1`` for the ECO and final stages, whose first try crashed in the
router. The run decided the clock repeaters of the global route stage and the
full reroute of the ECO stage.

.. image:: layout.png

Figures
-------

======================================= ================== ====================
Item                                    Global route       Detailed route
======================================= ================== ====================
Setup WNS at SS                         +0.04 ps           -46.1 ps
Setup TNS at SS                         0                  -2,165.8 ps
Hold WNS at FF (``scan_en`` free)       +5.05 ps           -13.4 ps
Port registers outside 30 ps, SS        100                96
Port registers outside 30 ps, FF        133                116
Overflow or routing violations          0                  0 (after 7 passes)
Wire length, vias                       not read           960,773 um, 790,328
Run time                                1,011 s            1,373 s
======================================= ================== ====================

Global-route figures use ``estimate_parasitics -global_routing``, routed ones
the platform's extraction rules with one extraction corner for SS and FF.

Reading
-------

Detailed routing converged quickly. Its violations went from 20,183 after the
first pass to 2,978, 2,016, 72, 3 and 0, in 23 minutes.

Timing on the extracted wires was 46 ps worse than on global-route parasitics.
The worst endpoints are the transpose buffer's element registers, fed through the
write index's fan-out, as after placement. The ECO stage's repair took setup to
+3.8 ps with 14 resized cells, 2 buffers, a clone and 2 pin swaps, and hold to
-0.5 ps on a scan-enable pin, which both modes of the sign-off hold constant.

The port registers of the loss link on the east edge arrive 50 to 60 ps after the
mean, at every stage from global route on. Their leaf buffers stand 55 um east of
their parent at x = 196 um, and the wire to them takes 83 to 88 ps at SS on
global-route parasitics, where the tree builder had estimated about 50. A
repeater halfway to those leaves, one for each of the three buffers with a leaf
wire over 50 ps, brought every port register inside the window at SS and FF on
the same database, for -12.4 ps of hold before repair. That step now follows the
global route (``flow/clock_repeaters.tcl``).

Failures
--------

The final stage stopped at the first filler step with ``DPL-0050 No fillers
found for LVTN``. The filler list held RVT cells alone, and the filler placer
needs a set for each implant. A trial on a placed database found it, and the list
now has all three flavours.

The first ECO reroute kept the wires of unchanged nets and routed only the nets of
changed cells. The router assigned tracks to every guide regardless, reported
10,814 nets with broken connectivity and crashed with signal 11. The ECO stage now
removes every signal wire and routes the whole tile again from its guides, which
takes as long as the first detailed route.

Not checked in this run: filler, GDS and the sign-off command, which the run with
the repeaters carries (see the run table).
