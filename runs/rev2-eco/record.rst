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

The signals-mode run (commit ``87ec677`` for the first step) kept the wires of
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

Held mode (commit ``f03359e``)
------------------------------

The stage now routes the changed nets alone and keeps every other wire exactly
(``REV2_ROUTE=held``, commits ``1392922`` to ``f03359e``; the first step as built at ``ef93f6b``). For the route, each
kept net is made special, with its wire's segments and vias copied as special
wires, which the detailed router only avoids. It ran in the clean clone at
``/var/cache/mlp_tile/clean`` at 8 threads, on the leakage database of run
``clean-1.1``.

The first step placed the same 99 cells in place of 116 filler and decap
cells, hung the eight flops on the same leaves and chains (chains of 1,317 to
1,321 flops and 109 on ``cfg_clk``), and held 71,346 nets with 1,446,883 shapes.
The router worked on the 202 changed nets alone, about 15 seconds an
iteration:

========= =============================================== ==========
Attempt   Nets routed                                      Violations
========= =============================================== ==========
1         the 202 changed nets, iterations 0 to 9          308, 86, 73, 29, 19, 14, 13, 13, 13
2         and 336 kept nets named in the 13 violations or  896, 78, 46, 2, 1, 1, 0
          on a cell within 1 um, given back
========= =============================================== ==========

The step took 19.6 minutes, and 538 nets have new wires; the other 71,010 kept
theirs, which the stage checks. Four faults of the tools were met on the way,
each now handled in ``flow/rev2_route.tcl`` and ``flow/rev2_repair.tcl``:

- The router stopped with a segmentation fault while writing access points
  (``dbITerm::setAccessPoint``), because the database kept the release's access
  points beside the new cells' missing ones. Every access point is cleared
  before the first held route.
- Nets given back with their old guides, or with guides that the global router
  made while their pins had no access points, stopped the router on pins
  outside their guides (DRT-0215, DRT-0218). Their pins now get access points
  (``pin_access``) before the global router routes them.
- The router destroys the wire of every net when it writes its result, special
  ones too: the first held run left 538 of 71,449 nets wired, and its timing
  (setup +47.7 ps, hold -41.7 ps) read the missing wires as none. Each held
  net's wire is now detached for the route and attached again.
- Ending an incremental global route after ``pin_access`` had run inside it
  destroyed the wire of every net, and a resize did not mark its nets for the
  incremental global route (97 nets without guides). The repair step now keeps
  the wires detached until the global routes are done, and gives the changed
  nets guides from one full global route.

Timing of the routed change (``flow/rev2_repair.tcl``, the stage's own
extraction at one corner, parasitics read before the constraints as sign-off
does; read after them, the port budgets came from clock arrivals without wires
and the encoder ports read 24 ps worse):

=============================== ================= ==========================
Figure                          Leakage database  After the held route
=============================== ================= ==========================
Worst setup slack at SS         +4.78 ps          -14.85 ps
Worst hold slack                +5.26 ps          +5.25 ps
Pins over 80% of the slew limit 1,298             1,375
Pins over the slew limit        0                 22
=============================== ================= ==========================

The setup loss is the taps' load. The pass flops' inverted outputs feed the
transpose write select, the release's worst path, and the new logic added
three loads to ``u_pass_seq/pass[2]``: its net went from 3.13 to 5.41 fF, its
clock-to-output from 76.6 to 89.1 ps, and the slew that follows through
``u_pass_seq/_1041_`` from 252.9 to 272.6 ps, 27 ps in all to
``u_transpose/g_buffer[1].g_row[5].g_group[3].elements[22]``. Twenty of the pins
over the limit are inputs of new cells on the load enable of ``status_hold``
(361 ps), one is the ``scan_en`` pin of a clock gate whose net took the new
flops' scan enables (352.9 ps).

The leakage database's own 1,298 pins over 80% of the slew limit (counted with
``flow/rev2_slews.tcl`` on the closed database's SPEF) correct the tables above,
which gave 0 for it. A repair with the 20% margin over the whole tile buffered
223 nets with 311 cells, most of them untouched by the change, so the repair
keeps the margin on the 233 nets that the change touched (202) or made worse
(254 pins) and locks the other 69,929 for the slew repair. It added 44 cells
and resized 24 (7 undone: they would have overlapped a neighbour), for setup
+9.98 ps and hold +6.14 ps before its own route, which rerouted 111 nets with
71,481 held.

The repair's route (commit ``f03359e``) held 71,481 nets and routed
the 111 changed ones, with 1,389, 102, 17, 12, 12, ... 8 violations in its first
attempt and 0 after 232 kept nets around them were given back (343 nets
rerouted in all, 71,249 kept). The final database, netlist, DEF, SPEF and GDS
were written at 02:56 on 23 December; the GDS took 61 s.

.. image:: layout_new_cells.png

*The main group of new cells (red: the 99 cells of the change and the repair's
44) in the south-west of the tile, by the register block, with the SRAMs in
green (``flow/layout_image.py`` with ``zoom``).*

=================================== ================= ==========================
Figure (stage's own timing)         Leakage database  Revision 2, final
=================================== ================= ==========================
Worst setup slack at SS             +4.78 ps          -28.76 ps
Worst hold slack                    +5.26 ps          +6.14 ps
Cells added (new logic + repair)    --                143 (99 + 44)
Cells resized by the repair         --                17 kept, 7 undone
Nets with new wires                 --                538 + 343
Fillers and decaps taken            --                116 + 64
=================================== ================= ==========================

The worst path is the release's own: ``u_pass_seq/pass[2]`` through the
transpose write select into
``u_transpose/g_buffer[1].g_row[7].g_group[1].elements[3]``. Its first net
still carries the three loads of the new logic (5.41 fF, clock-to-output
89.0 ps), because the repair could not rebuffer it (RSZ-0075, ``makeBufferedNet
failed``), and its last stage, a net of 16 loads that was given back to the
router, has 35.6 ps of wire delay. The repair had estimated +9.98 ps with the
wire load of its new nets. Not done for lack of time: tapping the pass bits
through one buffer of their own in ``flow/rev2_logic.v``, and keeping the nets
of paths under the margin out of the give-back.

The sign-off command (``make rev2-signoff SIGNOFF_FLAGS=--record`` in the clean
clone at ``f03359e``, 6 threads) on this database:

============== ====== ==========================================================
Check          Result Finding
============== ====== ==========================================================
frozen         pass   4 of 4, with the goals on cells added, removed and moved
                      and nets rerouted
equiv, bench,  pass
coverage
slack          open   setup -28.764 ps at SS, 57 of 20,680 endpoints
lvs            fail   16 shorts and 8 opens: inputs of kept cells that the
                      setup repair swapped (``u_transpose/_10272_/A2``) and were
                      not routed again; one kept clock wire of the transpose
                      block through the new flop
                      ``u_status_flags/gradient_flag``
parasitics     fail   the 8 open nets, at SS, TT and FF
electrical     fail   14 pins over the slew limit at SS; the scan enable of
                      ``gen_unit[1]``'s clock gate at 352.9 ps at FF
============== ====== ==========================================================

The repair swaps no pins since commit ``2b37563``. Its rebuild in the clean
clone added 49 cells and resized 25 (8 undone), but its held route did not
converge: 7 violations after the first two attempts, then 4,369 after 228 kept
nets were given back, 42 at the end of that attempt, and 10,887 after 640 more.
The give-back grows with each attempt instead of settling, and the run was
stopped in its fourth attempt; that commit has no database. The short through the new
flop shows that the filler-gap placement must also keep clear of kept wires on
the cells' layers, which it does not check.

Held route with a regular second route: the run that stands
-----------------------------------------------------------

The held route was blind to part of the router's rules. Its first step's
database of commit ``f03359e`` ended with no violation by the router's report,
but ``drt::check_drc`` over the area of the rerouted nets, with every net
regular again, found 354 markers on it against 255 on the leakage database
over the same box (corner spacing, end-of-line keep-out and spacing, metal
spacing and shorts), and the sign-off's routing and DRC checks of the final
database found 489 and 148. The check's own markers on the leakage database,
which the sign-off passes, come from its default routing grid; the comparison
below counts the markers that the leakage database does not have.

Four fixes went into commit ``7002f68``, judged at the first step, whose
database was checked before the repair ran:

- After the held route, the rerouted nets, which alone have guides, are routed
  once more with every net regular, so that the router judges them under every
  rule and leaves the kept nets, which have no guides. Kept nets in the
  violations that remain are given back, at most three rounds.
- A new cell takes no filler gap where a kept wire on M1, or on M2 for a cell
  with M2 shapes (the scan flops), comes within 20 nm of it, and a kept M2 wire
  over the cell adds 0.4 um to its cost. The flops moved 7 to 25 um from the
  middle of their fan-in.
- Taps with two new loads or more, whose driver has less than 40 ps of setup
  slack on the leakage database or a pin over 80% of the slew limit, hang on
  a buffer of their own beside the driver: five buffers, on the three pass
  bits (13.5, 20.5 and 25.2 ps), the unit-0 ``result_valid`` (26.0 ps) and bit
  23 of unit 1's result (17.7 ps).
- The slew repair runs with ``scan_en`` free.

First step (clean clone, 8 threads, 2,031 s): 104 cells (99 mapped and 5 tap
buffers) in place of 124 fillers and decaps; the eight flops on ungated leaves
141 to 152 of ``core_clk_regs`` and on ``clknet_3_3__leaf_cfg_clk``, with chains
of 1,318, 1,322, 1,319, 1,317, 1,318, 1,318, 1,318 and 109 flops; 215 changed
nets, 71,338 nets held with 1,445,810 shapes.

========= ================================================ =====================================
Route     Nets routed                                      Violations by iteration
========= ================================================ =====================================
held 1    the 215 changed nets                             335, 39, 23, 3, 3, 3, 3
held 2    and 97 kept nets given back                      872, 160, 72, 17, 13, 10, 10, 0
regular 1 the 312 rerouted nets, every net regular         1,736, 144, 41, 14, 13, 13, 0
========= ================================================ =====================================

``drt::check_drc`` on the routed change gave 258 markers over the box, 4 of them
not on the leakage database (corner spacing on M2 and M3 between transpose
nets). Timing of the routed change by the stage's own extraction: setup +3.86 ps
at SS (the leakage database +4.78 ps; the held run of ``f03359e`` -14.85 ps),
hold +5.26 ps, 1,379 pins over 80% of the slew limit (1,298).

Repair (commit ``a8868eb``, whose only change to the route is ten iterations for
each regular round instead of twenty; the first step's regular round had ended
clean at its seventh, so its database was kept): a first repair run of commit
``d3cf94c`` was killed by the kernel for memory while two sign-off runs shared
the machine, and was run again alone. The footprint-held round took setup to
+10.03 ps and hold to +6.14 ps with 58 cells added and 13 resized, of which 6
were undone (5 would overlap a neighbour, 1 would come under a kept wire).
Its route held 71,495 nets for the 116 changed ones (1,404 to 6 violations in
ten iterations), gave back 243 kept nets (3,152 to 0), then routed with every
net regular: 359 nets (5,051 to 4), 419 after 60 more were given back (6,002
to 1) and 468 after 49 more (6,898 to 1). The last violation, an M2 short
between ``u_transpose/_06609_`` and ``u_transpose/_07292_``, stays in the
database. Final timing by the stage's own extraction: setup -2.52 ps at SS,
hold +6.14 ps. ``drt::check_drc`` over the box gave 255 markers, 12 of them not
on the leakage database.

.. image:: layout_new_cells.png

*The main group of new cells of this run (red: the 104 cells of the change and
the repair's 58) by the register block, SRAMs in green
(``flow/layout_image.py`` with ``zoom``).*

The sign-off command on this database (``make rev2-signoff
SIGNOFF_FLAGS=--record`` in the clean clone at ``a8868eb``, 6 threads) gave
``SIGNOFF FAIL mlp_tile_rev2`` with 23 checks passed:

============== ====== ==========================================================
Check          Result Finding
============== ====== ==========================================================
frozen, goals  pass   4 of 4, and 8 of 8 goals
design, bench, pass
coverage,
mutants,
equiv, rtl,
gatesim, drc
electrical,    fail   their items passed; the pending rows of the last run no
parasitics            longer matched, and are removed
slack          open   setup -2.521 ps at SS, 2 of 20,680 endpoints,
                      ``u_enc_feat_port/output_valid`` to
                      ``u_transpose/g_buffer[1].g_row[7].g_group[1].elements[3]``
lvs, routing   fail   1 short on M2 at (137.241, 22.725) um, the route's last
                      violation; no opens
============== ====== ==========================================================

The scan shift of the netlist (all eight chains, no error), the four-state run
and ``make measure`` passed. ``make views views-check`` on the same database
built the revision 2 views and read them back at SS, TT and FF (late and early
Liberty, 68 ports compared at each corner, none failed) and both modes' SDC.

Third step: the last short and setup miss fixed on the routed database
----------------------------------------------------------------------

The two setup endpoints of run ``rev2-regular`` (-2.521 ps) end a path from
``u_enc_feat_port/output_valid`` through the transpose block's write enables,
none of whose cells belong to the change: the release's own worst endpoint,
which lost 7 ps to wires that the repair's route gave back nearby. Its last
three stages are RVT AO21 cells at slews of 180 to 200 ps::

    7   17.55 fF  0.1985  0.0809  1.0437 ^ u_transpose/_09856_/Y (AO21x1_ASAP7_75t_SL)
   10    8.48 fF  0.0716  0.1284  1.1721 ^ u_transpose/_09938_/Y (BUFx2_ASAP7_75t_R)
    4   20.96 fF  0.1242  0.0626  1.2347 ^ u_transpose/_09978_/Y (AND2x2_ASAP7_75t_SL)
    1   24.55 fF  0.2027  0.1423  1.3770 ^ u_transpose/_10357_/Y (AO21x2_ASAP7_75t_R)
   16   21.88 fF  0.1809  0.1660  1.5430 ^ u_transpose/_10359_/Y (AO21x2_ASAP7_75t_R)
                                  1.5711 ^ .../g_buffer[1].g_row[7].g_group[1].elements[3]$_DFF_P_/D
                                 -0.0025   slack (VIOLATED)

The short lies between ``u_transpose/_07292_``, which the repair had given back,
and ``u_transpose/_06609_``, whose wire is the leakage database's, unchanged:
the rerouted net took an M2 track (y = 22.716 to 22.734 um) that the kept wire
holds from x = 137.124 to 137.646 um, beside two AO221 cells on ``_06609_``.

A third step, ``flow/rev2_fix.tcl`` (commit ``12997fc`` and the two after it),
works on the repaired and filled database with no cell added or moved. The
repair's output is now ``rev2_repair.odb``; in the clean clone the repair's
database and SPEF of run ``rev2-regular`` were renamed to it, not rebuilt,
since the repair script changed only in the names of its outputs. Regular
rounds did not converge on the short (run stopped by hand in its third round):

========================== ============ ===================================
Round                      Nets routed  Result
========================== ============ ===================================
regular, 1 um window       118          1 violation after 20 iterations
regular, 2 um window       379          9 violations
regular, 3 um window       1,579        stopped: not converging, and past
                                        the goal on nets rerouted
========================== ============ ===================================

A second trial (commit ``f075f6d``) routed the 12 nets that the marker names
(the two nets and those of the cells that touch it) alone, with every other net
held: no violation by the router's report, and ``drt::check_drc`` with every net
regular over their wires found one corner-spacing marker between
``_06609_`` and ``_06619_`` and no short. A regular round with a 1 um window
after it ended with a new M2 short elsewhere (``_04834_`` to ``_09222_``). The
router's check finds 255 markers of the same kinds on the leakage database,
which passed sign-off, so the step now fails its check only on a short and
reports the other markers (commit ``ca50069``).

Run ``rev2-fix`` (clean clone, 8 threads, 670 s):

- Route: 12 nets routed alone against 71,599 held nets, no violation; the
  check over (111, 15) to (157, 49) um found 1 marker, a corner spacing on a
  given net, and no short.
- Swaps: ``u_transpose/_10359_``, ``_10288_`` and ``_10345_``, AO21x2 RVT to
  LVT, one on each of the three worst paths; setup at SS went from -2.51 to
  +0.35, +0.41 and +6.36 ps. No swap was undone for hold.
- Timing by the step's own extraction: setup +6.36 ps at SS, +121.24 at TT,
  +179.08 at FF; hold +18.13 at SS, +13.70 at TT, +6.14 at FF, and +6.14 with
  ``scan_en`` free.

The first sign-off run on this database failed the layout check's ``gds/wires``
item: 10 M2 wires of the database were missing from the GDS. The step had
written its database and DEF after its extraction, which rewrites the wires in
memory, and the GDS stream-out joined the short path segments that this left.
Commit ``5c8bdf1`` writes the routed database before the extraction and applies
the swaps in a session of its own (``flow/rev2_fix_write.tcl``); the step ran
again with the same route, swaps and timing (883 s).

Sign-off (``make rev2-signoff SIGNOFF_FLAGS=--record`` in the clean clone at
``cb06a5a``, 8 threads): ``SIGNOFF FAIL mlp_tile_rev2``, 26 checks passed.

============== ====== ==========================================================
Check          Result Finding
============== ====== ==========================================================
slack          pass   setup +6.362 ps at SS, hold +6.138 ps
lvs            pass   7 of 7: no short, no open, the GDS holds every wire
frozen, goals  pass   cells added 162, removed 0, moved 0, resized 9, nets
                      rerouted 760: 8 of 8 goals
bench,         pass
coverage,
mutants,
equiv, rtl,
gatesim,
electrical,
power, ir,
clocks
routing        fail   19 corner-spacing violations (M2 7, M3 9, M4 3), each on
                      one of the 12 nets routed alone, e.g. ``_07292_`` and
                      ``net3141`` at (121.314, 38.781) um
drc            fail   6 of M2.S.6 and 5 of M3.S.6 (corner-to-corner spacing),
                      the same wires
============== ====== ==========================================================

The scan shift of the netlist (eight chains, no error), the four-state run and
``make measure`` with the Vt bars (RVT 80.8%) passed. The held route is blind
to corner spacing against held wires, and the step's own check over the
12 nets' wires, with the router's default grid, found only one of the 19: the
check that let this route stand was too weak. The layout picture above is
from run ``rev2-regular``; the fix step moved no cell.

Open: a route of the 12 nets that keeps both the short and the corner spacing
away. Regular rounds left a short, the held route leaves corner spacing; the
next trial is the held route followed by a regular round of the same 12 nets
alone, judged by the router's check on a grid as fine as the sign-off's.

Trial ``rev2-fix-regular`` (same repaired database, ``flow/rev2_fix.tcl`` of
``ca50069`` with the held route and its check replaced by one regular round of
the same 12 nets, in a scratch build folder): the router went from 255 to 0
violations in 20 iterations, the swaps and timing were those of ``rev2-fix``
(setup +6.36 ps at SS, hold +6.14 ps), and ``signoff run
signoff/mlp_tile_rev2.toml --only routing`` on its database gave ``PASS
routing, 6 of 6 items`` (281 s). Its GDS, DRC, LVS and the other checks were
not run. Commit ``7ac88e2`` makes this the step's first round; the stage has
not been run from the committed script yet.

Run ``clean-rev2``
------------------

Every stage was rebuilt on a new machine from a clean clone at commit
``e17c0d3``, whose flow inputs are those of ``7ac88e2``, with an empty HOME:
``make rev2`` (the flow through the closed database, the leakage ECO, and the
three steps of this stage), then ``make rev2-signoff SIGNOFF_FLAGS=--record
REV2_SIGNOFF_THREADS=8``. The pending list was empty for the sign-off.

=============================== ======== ==========================================
Stage                           Seconds  Result
=============================== ======== ==========================================
flow, synthesis to final        5,848    as release 1.0
leakage ECO                     930      TT leakage 1.339 mW, as release 1.0
first step (edit and route)     1,975
second step (repair)            6,389    1 route violation left after 3 regular
                                         rounds (468 nets), setup -2.52 ps, hold
                                         +6.14 ps, as run ``rev2-regular``
third step (fix)                1,545    12 nets routed alone with every net
                                         regular: 0 violations; swaps of
                                         ``u_transpose/_10359_``, ``_10345_``,
                                         ``_10288_`` (AO21x2, RVT to LVT): setup
                                         at SS -2.46 to +6.36 ps, hold +6.14 ps
=============================== ======== ==========================================

Sign-off (``make rev2-signoff SIGNOFF_FLAGS=--record REV2_SIGNOFF_THREADS=8``):
``SIGNOFF PASS mlp_tile_rev2``, 28 checks passed; lock, antenna, rebuilt,
levels, faults and record not applicable (record because of ``--record``).

============== ====== ==========================================================
Check          Result Finding
============== ====== ==========================================================
slack          pass   setup +6.362 ps at SS, hold +6.138 ps
routing        pass   6 of 6 items, no router violation (796 s)
drc            pass   3 of 3 items
lvs            pass   7 of 7 items
frozen, goals  pass   cells added 162, removed 0, moved 0, resized 9, nets
                      rerouted 759: 8 of 8 goals
power          pass   64.31 mW at TT on the workload
bench,         pass
coverage,
mutants,
equiv,
gatesim,
electrical,
clocks, ir
============== ====== ==========================================================

The project's own checks of the target then passed: the four-state run of the
patched RTL, the trace of all eight chains (9,339 scan flops) and the shift of
a pattern through each of them in the netlist, and ``make measure`` with the
Vt bars (RVT 80.8%, SLVT 1.2%, LVT 18.0% of 69,403 standard cells). The new
cells stand where run ``rev2-regular`` placed them (the picture above), since
the fix step moved no cell. Against run ``rev2-fix``, the frozen check counts
759 nets rerouted against the leakage database instead of 760, and the power
reads 0.0001 mW less; the two databases were not compared wire by wire.

``make signoff-closed THREADS=4`` and ``make leakage-signoff`` on the
databases rebuilt in this run gave ``SIGNOFF PASS mlp_tile`` (setup +4.333
ps, hold +3.245 ps, 65.322 mW) and ``SIGNOFF PASS mlp_tile_leakage``, with
their four-state runs, scan shifts and measurements passing, without
``--record``: the rebuild on the new machine repeats release 1.0's figures.
``make rev2-fix-fails`` on this run's routed database saw the fix step's wire
check and both checks of its swap-list reader fail.
