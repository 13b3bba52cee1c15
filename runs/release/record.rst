Release run
===========

``make signoff`` from a clean clone of commit ``da2575c`` at 8 threads, with
``HOME`` at /tmp, through detailed routing. The clone was fast-forwarded to
``cefedcd`` during placement and three more times after detailed routing, last
to ``7e6dff9``. Every change after ``da2575c`` touches only the ECO stage, the
documents and the sign-off configuration's outline goal. The ECO, final and GDS
stages of ``7e6dff9`` then ran, followed by ``signoff run
signoff/mlp_tile.toml --record`` (which wrote runs/signoff.csv) and the
project's own scripts, as ``make signoff`` runs them. Three earlier ECO tries in
this clone were replaced: the first wrote its database after the extraction, and
the last routed the tile afresh (``eco-reroute`` in the run table).

.. image:: layout.png

*Cells and SRAMs after the ECO stage.*

.. image:: metal.png

*Metals M3 to M7 and the straps on M8 and M9 from the GDS.*

Stages
------

============ ========== ==========================================================
Stage        Time (s)   Result
============ ========== ==========================================================
synthesis    218        59,563 cells
floorplan    25
placement    112
clock tree   335        WNS +0.09 ps, hold -0.08 ps (estimated parasitics)
global route 654        WNS -0.12 ps, hold +5.05 ps, 0 overflow, 3 clock repeaters
detail route 1,314      0 violations after 7 passes
ECO          1,460      -38.2 ps before, -2.6 ps after repair; -48.9 ps and hold
                        -1.5 ps after the new route (our extraction)
final, GDS   117, 75
============ ========== ==========================================================

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, and slack, clocks and electrical failed.

====================== ===================================================================
Check                  Result
====================== ===================================================================
routing, drc, lvs      pass: no router marker, no deck marker, every net traced
gatesim, equiv, rtl    pass
ir, power              pass: 1.84% drop, 65.08 mW at TT on the workload
slack                  setup at SS -48.9 ps, 300 of 20,664 endpoints, TNS -5.21 ns;
                       hold -1.5 ps at SS (an SRAM read into the operand path) and
                       -2.5 ps at FF (``enc_feat_data[49]``), one endpoint each, both modes
clocks                 port skew pass (31.8 ps, window 58.8 ps); clock slew at TT
                       171 ps on 289 of 9,331 register pins (limit 60 ps)
electrical             slew at SS on 165 pins, worst 423 ps (limit 320 ps)
goals                  pass, die 53,717.7 um² (at most 53,718)
====================== ===================================================================

The project's own scripts on this layout:

====================================== ==============================================
Script                                 Result
====================================== ==============================================
``make four-state``                    pass
scan shift of build/flow/final.v       pass, 256 bits through each of 8 chains
``make measure``                       every bar passes: utilization 54.08% frozen,
                                       57.19% placed; SLVT 27.7%, RVT 49.3%; port
                                       registers within 25.9 ps; insertion 508.8 ps
                                       mean at SS; register skew 124.1 ps; TT leakage
                                       1.507 mW (0.218 mW in standard cells)
====================================== ==============================================

Reading
-------

Writing the database ahead of the extraction cleared all 35,043 router markers
and all 24,928 deck markers of the first sign-off run. The SRAM clock gates at
x4 cleared their slew misses, but they also clock the SRAMs 130 to 220 ps ahead
of the register mean at SS, and the one hold miss at SS is an SRAM read.

Setup is as in the first sign-off run: the transpose write paths, between two
trees that share no clock path. The route again undid the ECO's repair, so the
next run repairs with a 50 ps margin at global route instead, which on a trial
of that stage left the routed tile at -5.5 ps before the ECO.

The clock slew at the registers is the output queue's entry clocks, as before.
The remaining slew misses are signal nets that no stage after global routing
repairs; slew repair in the ECO stage needs buffering, which stops on the
incremental route's stale routes (RSZ-0074), and a fresh global route lost
55 ps of setup.
