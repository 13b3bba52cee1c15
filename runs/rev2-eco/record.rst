Revision 2 ECO on the leakage database
======================================

The ECO stage (``make rev2``) ran in the clean clone at ``/var/cache/mlp_tile/clean``,
whose flow and leakage ECO were rebuilt from a clean checkout at commit
``84250f2`` and ``40a7f4f``. The leakage database came out as in release 1.0:
69,241 cells with SLVT 1.20%, RVT 80.76% and LVT 18.04%, setup +4.78 ps at SS,
and 1.339 mW of TT leakage.

First run: full reroute
-----------------------

The first run (commits ``1289802`` and ``b41e3f7``) mapped the change onto 91
cells, placed them in filler gaps, hung the eight flops on ungated leaves and
routed every signal net again from its guides, as the release's timing ECO stage
does. The router finished clean in seven iterations (20,997, 3,080, 2,093, 40,
3, 3 and 0 violations, 25 minutes at 8 threads). Timing on the extracted wires
was far worse than the leakage database's:

=============================== ================= ===================
Figure (SS setup, FF hold)      Leakage database  After full reroute
=============================== ================= ===================
Worst setup slack               +4.78 ps          -56.91 ps
Endpoints under 10 ps of setup  1                 449
Nets over 80% of the slew limit 0                 257
Worst hold slack                +5.26 ps          +5.11 ps
=============================== ================= ===================

The worst path ran from ``gen_unit[1].u_unit/u_accumulator/result[23]`` around
the accumulate loop into ``align_small[19]``. Its first stage drove 20.6 fF with
a slew of 261 ps, because ABC had mapped one gate that took bit 23 of both units'
results, and the stage had placed it between the units::

     9   20.60  261.08  168.58  636.48 ^ gen_unit[1].u_unit/u_accumulator/result[23]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
     1    0.62   26.97   90.32  726.80 ^ gen_unit[1].u_unit/u_accumulator/_3302_/Y (AND4x1_ASAP7_75t_R)
   ...
                                -56.91   slack (VIOLATED)

The rest of the endpoints under the margin were spread over the tile, on paths
that the leakage ECO had swapped down to 10 ps of setup, such as the encoder
port registers at -24 ps. The repair with existing cells held to their
footprints brought setup to -21.92 ps with 303 buffers and 896 resizes, and we
stopped the run there. Two fixes followed, in commit ``be60c51``: each unit's
checks are mapped on their own (99 cells, no gate takes bits of both units), and
the stage reroutes only the changed nets and the nets of the cells within 5 um
of a change, keeping every other wire.

Incremental runs
----------------

With the changed nets and the nets of every cell within 5 um of a change
rerouted (8,209 nets, commit ``be60c51``), the router stopped in its second
iteration on DRT-1231 at ``u_operand_path/g_unit[0].next_chunk[12]/SI``, a pin of
a rerouted net whose access point a kept wire had taken. With the nets of the
321 cells around it given back (commit ``e77b794``) it reached 971 violations in
iteration 5 and stayed there through iteration 15, and we stopped it.

Signals mode
------------

The run that stands (commit ``87ec677`` for the first step) kept the wires of
the 1,426 clock nets and rerouted the other 70,162 nets from their guides. The
first step placed 99 cells in place of 116 filler and decap cells, hung the four
flag flops on leaves 138 and 154 of the ungated ``core_clk_regs`` tree, the
``status_hold`` bits on leaf 153 beside ``status_hold[4]`` and the
``status_shadow`` bits on ``cfg_clk`` leaves, and the router finished with 0
violations in 33 minutes. The chains grew to 1,317, 1,321, 1,321, 1,317, 1,318,
1,318, 1,318 and 109 flops.

Timing on the extracted wires came out much as after the full reroute, so the
clock wires were not the main cause:

=============================== ================= ===================
Figure (SS setup, FF hold)      Leakage database  After signals route
=============================== ================= ===================
Worst setup slack               +4.78 ps          -32.09 ps
Endpoints under 10 ps of setup  1                 453
Nets over 80% of the slew limit 0                 252
Worst hold slack                +5.26 ps          +2.60 ps
=============================== ================= ===================

The worst path is the release's own worst one, the sequencer's result index
into the transpose block registers (``u_transpose/g_buffer[1].g_row[0].g_group[1].elements[24]``),
followed by the encoder ports' registers at -21 to -23 ps. The new logic's
paths are not among them after the per-unit mapping. The repair rounds took
setup to -17.63 ps (footprints held), -17.02 ps (free) and -16.59 ps (all
flavours), with hold at +6.05 ps, 317 new cells and 671 resizes, of which 392
would have overlapped a neighbour and were undone. Its second route stopped on
DRT-0206: 15 clock nets, kept without guides by the first step, had flops that
the repair had resized. The resize of any cell on a kept clock net is now
undone too (commit ``de68757``), and the repair step ran again.
