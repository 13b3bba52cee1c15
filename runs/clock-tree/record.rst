Clock tree
==========

The clock tree stage (``flow/cts.tcl``) on the placement with the A pair on the
north edge and the scan chains ordered branch by branch, from commit
``80ed177`` at 7 threads. A second run at the same time took the placement with
chains in plain location order through the same stage, as far as hold repair.

.. image:: layout.png

Figures
-------

All figures are at SS for setup and FF for hold, with estimated parasitics and
clock wires on M5.

========================================= ================== ===================
Item                                      Location order     Branch order
========================================= ================== ===================
Hold endpoints failing before repair      5,400              1,848
Hold buffers inserted                     not finished       717
Area growth in hold repair                2.4% (earlier run) 0.7%
Setup after repair (WNS, TNS)             +1.2 ps, 0         +0.09 ps, 0
Hold after repair (WNS)                   not finished       -0.08 ps (one SE pin)
========================================= ================== ===================

========================================= =====================================
Item                                      Branch order
========================================= =====================================
Clock buffers                             1,156 BUFx12f and 52 delay buffers
core_clk arrival at the registers, SS     448.2 to 572.9 ps, mean 509.2 ps
core_clk arrival at the registers, FF     227.8 to 296.3 ps, mean 263.9 ps
SRAM clock pins against the mean, SS      -51.0 to -8.9 ps
Port registers outside 30 ps, SS          7 before the port step, 1 after
Port registers outside 30 ps, FF          29 before and after
Cell area with macros                     29,448 um² (57%)
========================================= =====================================

Reading
-------

The builder puts the 108 clock gates on a tree of their own and pads the
ungated registers' tree to match it with 12 delay buffers at the root (about
230 ps at SS). Below that, the fourth level drives its leaf buffers over up to
60 um. The leaves of the encoder channel are the farthest from their parent
and land 27 to 31 ps after the mean at FF, so every register in that channel
is late by about the same amount. Level balancing (``-balance_levels``) gave
the same tree to the picosecond and is not used.

The port step (``flow/port_clocks.tcl``) then moves registers toward the mean.
It gave 56 early ones a delay buffer on their clock pin and moved 91 late ones
to a nearby leaf that is clocked earlier. That cleared the slow corner but not
the fast one. The 29 late registers at FF are within 2.6 ps of the window, and
no leaf within 15 um of them is earlier, since their whole branch is late.
Moving a register to an upper buffer was tried on the earlier trial database
and made things worse: the upper buffers stand 20 to 60 um away, and the long
wire slowed every branch below them (335 registers outside).

The one register left outside at SS is the first flop of a chain, behind a
transpose clock gate, which counts as a port register because ``scan_in``
reaches it. The chains should begin and end on ungated flops.

The scan chains were stitched in location order through the clock branches in
the first run, so almost every shift path crossed the skew between two
branches and needed a hold buffer. Ordered branch by branch, 1,848 endpoints
failed before repair instead of 5,400, and repair grew the area by 0.7%
instead of 2.4%.

Not checked here: the SRAM clock pins land 9 to 51 ps before the register mean,
which costs setup on the paths into the SRAMs and helps their hold. Timing
closes with it, so they stay behind their own clock gates.
