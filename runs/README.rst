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
================== ============ ======== ======== ======== ========== ========= ============= ==========================

``reset-to-pin`` was the placement of the same RTL before each port got its own
reset flop, without scan flops and in a 330 x 220 um placeholder outline. The
figures of ``trial-placement`` come from commit ``1bc1bd9`` and are repeated
exactly by a second run at 8 threads. ``cts-trial`` starts from that placed
database; its global route was stopped before it finished. ``ci-1ffa167`` is the
placement that CI made from a clean clone of commit ``1ffa167``, after the output
queue's last flag was qualified with its valid: the worst path is the same
transpose write select, now 1.4 ps short.
