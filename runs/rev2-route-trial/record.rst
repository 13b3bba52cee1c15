Revision 2: routing the changed nets alone (trial)
==================================================

Before the ECO stage ran on the leakage database, we tried its first step with
``REV2_ROUTE=incremental`` on a stand-in for it: the routed tile of the clean
clone (``build/flow/5_route.odb`` at commit ``40a7f4f``) with the final stage's
filler and decap cells placed. ``flow/rev2_edit.tcl`` (commit ``1289802``) added
the 91 mapped cells in filler gaps, hung the eight flops on ungated leaves and
stitched them into the chains, exactly as it then did on the leakage database.
The 198 nets of the new cells lost their wires and got new guides from the
incremental global route, and every other net kept its wires and lost its
guides, so the detailed router saw only the changed nets (3,732 guides). It ran
at 4 threads.

The global route was clean. The detailed router then brought the violations
down but could not finish the changed nets around the kept wires:

========== ============= ==========
Iteration  Kind          Violations
========== ============= ==========
0          optimization  972
1          optimization  81
2          optimization  55
3          guides tiles  38
4          guides tiles  38
5          stubborn      31
6 to 10    guides and    31
           stubborn
========== ============= ==========

Iterations 0 and 1 took 8.8 and 7.9 minutes, because the router reads the whole
tile's wires in every iteration, and it held 16 GB. We stopped it in iteration
11, about 35 minutes in, so it wrote no database and no DRC report. The kinds
of the 31 violations were therefore not read.

The ECO stage routes as the release's timing ECO stage does instead
(``REV2_ROUTE=full``, the default): every signal net loses its wires and is
routed again from its guides. The chip top is told that every net's parasitics
may change. ``REV2_ROUTE=incremental`` keeps the first mode in the scripts.
