Clock tree trial
================

A first clock tree on the database of the trial placement (``make cts``, with
``FLOW_BUILD`` pointing at a copy of that ``3_place.odb``, 6 threads, 898 s),
then a trial global route (``make grt``). The tree is the builder's own on
BUFx12f cells with M5 wire estimates. The SDC is read again once the tree is
built, so the port budgets count from the mean clock arrival, and hold is
repaired with ``scan_en`` free so that the scan paths are repaired too.

.. image:: layout.png

Figures
-------

========================================= =====================================
Item                                      Value
========================================= =====================================
Setup at SS, worst and total              -28.1 ps, -470.6 ps (11 endpoints)
Hold at FF, worst                         +7.6 ps
Hold buffers                              4,823 (a 10 ps margin; 15 ps gave
                                          6,773)
Clock buffers                             1,254 BUFx12f, 66 of them for delay
core_clk arrival at SS (registers)        395.7 to 536.6 ps, mean 474.6 ps,
                                          skew 140.9 ps
core_clk arrival at FF                    207.5 to 285.7 ps, skew 78.1 ps
SRAM clock pins against the mean (SS)     -39.1 to +8.8 ps
Port registers outside 30 ps of the mean  113 of 1,152 at SS, 78 at FF
Cell area with macros                     29,915 um² (59%)
========================================= =====================================

The arrivals are measured by ``flow/clock_report.tcl``. It takes the late
arrival as the slow corner's and the early one as the fast corner's, both with
the 5% derate, so its offsets are about 5% larger at SS and 5% smaller at FF
than those of the sign-off tool.

Reading
-------

The builder puts the 108 clock gates on a tree of their own and balances it
against the 2,322 ungated flops with delay buffers. The groups do not line up:
at SS dot-product unit 1 is clocked at a mean of 428 ps, unit 0 at 452 ps, the
ungated flops at 474 ps and the transpose blocks at 514 ps. The scan chains run
in placement order through these groups, so most of the hold buffers sit on
scan paths. Each SRAM stays behind its own clock gate and lands 8 to 43 ps ahead
of the register mean, well inside the range of the flops, so the SRAM clock pins
were not moved to the register tree.

The worst setup path is the encoder link's ``enc_err_ready`` into the output
register's data hold mux (-28 ps). The capture register is clocked 51 ps ahead
of the mean that the budget counts from, and hold repair put two buffers (87
and 31 ps) on the input. The eleventh failing endpoint is ``scan_out`` of a chain
that ends at the north edge, far from its pin.

The global route did not finish. The first pass left overflow (GRT-0101), and
the router then took the non-default rule off one clock net at a time and
repeated its extra iterations, about eight minutes a net. It was stopped after
25 minutes, so there is no overflow figure or congestion map yet.

Next
----

* Balance the gated groups against each other (or give the port registers and
  the transpose blocks their own branches), which would bring the port
  registers into the 30 ps window and cut the hold buffers.
* End each scan chain at the flop nearest its ``scan_out`` pin, and order the
  chains to avoid crossing the clock groups.
* Build the tree without non-default rules on the root nets
  (``-apply_ndr none``) and review the global-route layer adjustments (M2 loses
  52% of its capacity) before routing again.
