Trial placement at 850 MHz
==========================

The first full-size netlist (``DOT_UNITS = 2``) taken through the project's own
floorplan and placement stages, with every flip-flop swapped to its scan twin
and the eight chains stitched by location after global placement. Clocks are
ideal, and timing is estimated from placement at SS with 5% derates and 35 ps of
setup uncertainty. Run: ``make place check-floorplan early`` on 8 threads.

.. image:: layout.png

SRAMs are green, standard cells blue and pins red. The logic gathers between the
two weight columns, above the A macros and in the two edge channels, which hold
the encoder and loss ports. The band above the macros is used mainly at its
centre, where the optimizer port enters.

Figures
-------

======================================== =====================================
Item                                     Value
======================================== =====================================
Synthesis, floorplan, placement          574 s, 54 s, 340 s
Die                                      282 x 188 um (3:2)
Utilization of the core                  56.8% (cells, taps and macros)
Cell area with macros                    28,946 um²
Scan chains                              7 x 1,317 to 1,318 flops (core_clk),
                                         107 flops (cfg_clk)
Repair                                   3,126 buffers and 738 resized cells
                                         for slew and capacitance; setup repair
                                         resized 16 cells
Setup at SS, worst and total             -8.7 ps, -88 ps
Hold at FF (ideal clocks, not repaired)  -8.3 ps
``signoff --early``                      lock, placement (taps), sdc,
                                         constrained, exceptions: all pass
Floorplan check                          pass
======================================== =====================================

The worst setup path runs from the sequencer's result index through the
transpose unit's write select and the activation stage into the transpose
block registers::

    u_pass_seq/result_index[5]/QN        78.8
    u_transpose/_16993_ (BUFx2)         241.2   fanout 9
    u_act_stage/_257_ (AND3x1)          752.4   fanout 14
    u_transpose/_10591_ (AO21x2)       1043.6   fanout 16
    u_transpose/g_buffer[1].g_row[7].g_group[3].elements[0]/D   1095.3
    required 1086.6, slack -8.7

Twelve endpoints miss, all in the transpose blocks, and all by this select. The
paths that the plan expected to bind have margin: the encoder link
(``enc_feat_ready``) +53.7 ps, the accumulate ring +94 ps, the broadcast fan-out
into the product registers +172 ps, and the weight read into the operand path
over +160 ps.

Runs that led here
------------------

* The first placement with the synthesized netlist missed by 24.5 ps on
  ``enc_err_valid``. The path started at the core reset synchronizer, crossed the
  die in the shared reset tree and reached the pin through the port's reset gate
  (400 ps against 376). Each port now registers its own reset one cycle ahead of
  the logic, so no reset net reaches a pin.
* With the scan flops in, setup repair first saw 8,643 failing endpoints, all at
  scan-enable pins, because the flow left ``scan_en`` free at the core clock.
  It now buffers the scan-enable tree with ``scan_en`` free and holds it at 0,
  as in the functional mode, for setup repair.
* The smaller outline left 75 um of the west edge for 129 encoder pins at a
  0.6 um spacing (PPL-0111). The pin spacing is now 0.4 um.

Checks of our own seen failing
------------------------------

Each stage's checks (``flow/checks.tcl``) were run once on a bad input with a
throwaway script: an SDC naming a port that does not exist (``port
'enc_nothing' not found``), the input and output delays removed (``check_setup
is not clean``), two macros placed on top of each other (``macros
u_act_store/u_x_sm/u_macro and u_act_store/u_x_fm/u_macro overlap``) and a
buffer left off the supply (``supply pin ... is not on a POWER net``). The
floorplan check fails on a copy of the placed database with ``enc_feat_valid``
moved to the east edge, which ``make check-floorplan-fails`` repeats in CI.

Open
----

The transpose select path needs a register or a cheaper decode before the
clock tree takes its margin. Global routing was not run, so congestion is known
only from the placer (its routability mode stopped at its best observed
congestion without reaching its target). Hold is left to the clock tree stage.
