Clean-clone sign-off of the closed and leakage databases for release 1.1
=========================================================================

The flow and the leakage ECO were rebuilt from a clean clone at
``/var/cache/mlp_tile/clean`` with an empty HOME (commit ``84250f2`` through
global route, ``40a7f4f`` for the leakage stage, whose only change is the fault
hook of ``make leakage-fails``). At commit ``de68757`` the two sign-off targets
of ``make signoff`` ran side by side, ``make -k -j 2 THREADS=4
SIGNOFF_FLAGS=--record signoff-closed leakage-signoff``, without rebuilding any
stage. This is not the single ``make signoff`` that release 1.1 asks for: the
revision 2 database was still being repaired, and its sign-off and the views'
read-back did not run.

=========================== ============================ ==============================
Figure                      Closed (``mlp_tile``)        Leakage (``mlp_tile_leakage``)
=========================== ============================ ==============================
Verdict                     SIGNOFF PASS, 27 passed      SIGNOFF PASS, 28 passed
Setup slack at SS           +4.333 ps                    +4.781 ps
Hold slack                  +3.245 ps                    +5.262 ps
Power at TT, workload       65.322 mW                    64.309 mW
Four-state run, scan shift  pass, pass                   same RTL, pass
``make measure``            pass                         pass, SLVT 1.2%, RVT 80.8%
=========================== ============================ ==============================

Both runs wrote their rows of runs/signoff.csv with ``--record`` (the record
check is then N/A), so the closed database's row is no longer the one of run
``grt-margin``. The figures equal those of run ``clean-0f9fef9``, which shows
that the rebuild from a clean clone reproduces both databases.
