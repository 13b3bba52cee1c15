Runs
====

One row a run that decided something. WNS and TNS are setup at SS, hold is at
FF, all in ns. Figures from placement use estimated parasitics and ideal clocks.

================== ============ ======== ======== ======== ========== ========= ============= ==========================
Run                Stage        WNS      TNS      Hold     Overflow   DRC       Area (um²)    Record
================== ============ ======== ======== ======== ========== ========= ============= ==========================
first-synthesis    synthesis    not run  not run  not run  not run    not run   26,895        first-synthesis.rst
reset-to-pin       placement    -0.025   -0.025   -0.015   not run    not run   28,333        trial-placement/record.rst
trial-placement    placement    -0.009   -0.088   -0.008   not run    not run   28,946        trial-placement/record.rst
cts-trial          clock tree   -0.028   -0.471   +0.008   stopped    not run   29,915        cts-trial/record.rst
ci-1ffa167         placement    -0.001   -0.012   -0.007   not run    not run   28,958        (this table)
macro-pair         global route -0.080   not read not read 64         not run   28,908        macro-pair/record.rst
clock-tree         clock tree   +0.000   0.000    -0.000   not run    not run   29,448        clock-tree/record.rst
first-pass-grt     global route +0.003   0.000    +0.002   0          not run   29,513        (this table)
first-pass         routed       -0.046   -2.166   -0.013   0          0         29,535        first-pass/record.rst
first-signoff      sign-off     -0.049   -5.62    -0.003   0          35,043    29,514        first-signoff/record.rst
eco-reroute        ECO          -0.104   -17.14   -0.038   0          0         not read      (this table)
release            sign-off     -0.049   -5.21    -0.002   0          0         29,522        release/record.rst
grt-margin         sign-off     +0.015   0.000    -0.003   0          0         29,528        grt-margin/record.rst
eco-slew-trial     ECO          -0.002   -0.003   -0.001   0          0         not read      slew-repair/record.rst
trial2             sign-off     +0.023   0.000    +0.005   0          0         not read      (this table)
clean-0f9fef9      sign-off     +0.004   0.000    +0.003   0          0         29,688        clean-0f9fef9/record.rst
rev2-route-trial   route (stop) not read not read not read 0          31        not read      rev2-route-trial/record.rst
rev2-eco           ECO repair   -0.017   not read +0.006   0          0         not read      rev2-eco/record.rst
clean-1.1          sign-off     +0.004   0.000    +0.003   0          0         29,688        clean-1.1/record.rst
rev2-held          ECO final    -0.029   not read +0.006   0          0         not read      rev2-eco/record.rst
rev2-regular       ECO final    -0.003   not read +0.006   0          1         not read      rev2-eco/record.rst
rev2-fix           sign-off     +0.006   0.000    +0.006   0          30        9,904         rev2-eco/record.rst
clean-rev2         sign-off     +0.006   0.000    +0.006   0          0         not read      rev2-eco/record.rst
================== ============ ======== ======== ======== ========== ========= ============= ==========================

``reset-to-pin`` was the placement of the same RTL before each port got its own
reset flop, without scan flops and in a 330 x 220 um placeholder outline. The
figures of ``trial-placement`` come from commit ``1bc1bd9`` and are repeated
exactly by a second run at 8 threads. ``cts-trial`` starts from that placed
database; its global route was stopped before it finished. ``ci-1ffa167`` is the
placement that CI made from a clean clone of commit ``1ffa167``, after the output
queue's last flag was qualified with its valid: the worst path is the same
transpose write select, now 1.4 ps short.

``macro-pair`` compares two placements of the frozen netlist in the derived
outline, with the A pair on the south and on the north edge; its figures are
the north one's, on global-route wires with ideal clocks and before repair.
``clock-tree`` is the clock tree stage on that placement with branch-ordered
scan chains (WNS +0.09 ps, hold -0.08 ps on one scan-enable pin).
``first-pass-grt`` is the global route stage of the same database, after repair
on global-route parasitics (WNS +3.5 ps, hold +2.0 ps).


``first-pass`` is the release clone of commit ``28942a2`` through detailed
routing, before the clock repeaters; its figures are on our extraction after
the route. ``first-signoff`` is the first run through the sign-off command,
with its figures from the command; its DRC column counts the router's markers,
which came from the ECO stage writing its database after the extraction.
``eco-reroute`` was an ECO stage that routed the whole tile afresh after the
repair, on the release clone (our extraction, hold at either corner); it was
replaced. ``release`` is ``make signoff`` from a clean clone, with figures from
the sign-off command.
``grt-margin`` takes the release run's clock tree database through a global
route stage that repairs with 50 ps of setup margin, and on to sign-off; its
figures are the sign-off command's.

``eco-slew-trial`` is the ECO stage with slew repair and buffering, run on the
route database of ``grt-margin`` (our extraction after the new route, hold at
either corner). ``trial2`` takes the release run's placement through the clock
tree, global route, route, ECO and final stages of commit ``90e4a59`` at 6 and 7
threads, and its figures are from ``signoff run --only
slack,clocks,electrical``, which passed all three. ``clean-0f9fef9`` is ``make
signoff`` from a clean clone: the flow through GDS at commit ``a552368``, then the
sign-off of both databases, the project's own checks and the views at commit
``0f9fef9``, which changed none of the flow's inputs, so make rebuilt no stage.
Its figures are the sign-off command's for the closed database.
``rev2-fix`` is the revision 2 fix step on the repaired database of
``rev2-regular`` and the sign-off command's run on its result (clean clone at
``cb06a5a``); its DRC column counts the routing check's 19 corner-spacing
violations and the DRC check's 11. ``clean-rev2`` rebuilt every stage from a
clean clone at ``e17c0d3`` on a new machine, with the fix step of ``7ac88e2``,
and signed off revision 2; its figures are the sign-off command's.
