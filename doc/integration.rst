Aconcagua-MLP tile integration notes
====================================

The chip places 64 copies of ``mlp_tile``, a flat ASAP7 hard macro of 283.86 x
189.24 um on one supply (VDD, VSS). Each copy faces its encoder across the west
edge, its loss unit across the east edge and its optimizer across the north
edge, and takes its clocks, resets, register bus and scan from the south. The
interface document gives the ports and their protocols. These notes add what
the top needs in order to place, supply, clock, reset and test the tile.

The top takes its views from the revision 2 database. Revision 2 adds the
non-finite flags and the batch count to STATUS (ID revision ``0x02``) as a
functional ECO on the database of the leakage ECO of requirement 9, which keeps
the closed database's cells, places, wires and clock tree and swaps only Vt
flavours. Every figure below names the run that made it. Clock, power and drop
figures come from ``clean-0f9fef9``, the clean-clone sign-off of release 1.0,
and the pins and straps from the final database of ``grt-margin``, whose
floorplan scripts are unchanged.

Revision 2 for the top
----------------------

Nothing changes at the pins. The frozen check of ``signoff/mlp_tile_rev2.toml``
compares the revision 2 database with the leakage database and finds the ports,
pin shapes and outline unchanged and no cell of the leakage database moved or
removed, so a top floorplanned around release 1.0 places revision 2 in the same
spot. The ECO adds its cells in place of filler and decap cells. Its routing
reroutes every signal net from its guides and keeps the clock nets that the
change leaves alone, so the parasitics of almost every signal net differ from
release 1.0. The top must take the SPEF and the Liberty views of revision 2 and
time the tile again, and must not reuse release 1.0 parasitics for any net.
Software tells the revisions apart by ID bits 15:8. Revision 1 reads STATUS bits
11, 12 and 31:16 as 0.

Outline
-------

The tile must be placed in R0. A mirrored tile would put the encoder link on
the east edge and move its supply pins off the grid described below.
Coordinates are in um from the lower-left corner of the die.

================== ================================================ ==========
Item               Value                                            Run
================== ================================================ ==========
Die                283.86 x 189.24 um (53,717.7 um²)                grt-margin
Core (rows)        x 2.16 to 281.664, y 2.16 to 186.84              grt-margin
Signal pins        832, on M4 (west, east) and M5 (north, south)    grt-margin
Supply pins        26 VDD and 26 VSS straps on M9                   grt-margin
Signal routing     M1 to M7                                         grt-margin
Supply             M1 and M2 rails, M5 to M9 straps                 grt-margin
================== ================================================ ==========

Signal pins
-----------

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, centred on a
0.432 um pitch. Within each group of the tables below the ports follow in
alphabetical order, and each bus runs in bit order from the low end of the
range, so bit ``b`` of a bus sits 0.432 ``b`` um beyond its bit 0. For example,
``enc_feat_data[0]`` is centred at y = 28.812 um, ``enc_feat_data[127]`` at
83.676 um, and ``enc_feat_last``, ``enc_feat_ready`` and ``enc_feat_valid``
follow at 84.108, 84.540 and 84.972 um. Positions are pin centres along the edge
(y on the west and east edges, x on the north and south edges), read from the
final database of run ``grt-margin``.

West edge, encoder link

===================== ===== ===== ================ ==========
Ports                 Pins  Layer Position (um)    Run
===================== ===== ===== ================ ==========
``enc_feat_*``        131   M4    28.812-84.972    grt-margin
``enc_tile_reset``    1     M4    94.476           grt-margin
``enc_err_*``         131   M4    123.420-179.580  grt-margin
===================== ===== ===== ================ ==========

East edge, loss link

===================== ===== ===== ================ ==========
Ports                 Pins  Layer Position (um)    Run
===================== ===== ===== ================ ==========
``loss_err_*``        131   M4    9.804-65.964     grt-margin
``loss_tile_reset``   1     M4    94.476           grt-margin
``loss_out_*``        131   M4    104.412-160.572  grt-margin
===================== ===== ===== ================ ==========

North edge, optimizer link

===================== ===== ===== ================ ==========
Ports                 Pins  Layer Position (um)    Run
===================== ===== ===== ================ ==========
``opt_w_*``           141   M5    75.468-135.948   grt-margin
``opt_tile_reset``    1     M5    141.996          grt-margin
``opt_grad_*``        67    M5    170.076-198.588  grt-margin
===================== ===== ===== ================ ==========

South edge, register port, clocks, resets and scan

======================== ===== ===== ================ ==========
Ports                    Pins  Layer Position (um)    Run
======================== ===== ===== ================ ==========
``cfg_*`` (register bus) 75    M5    56.892-88.860    grt-margin
``cfg_clk``              1     M5    124.716          grt-margin
``cfg_rst_n``            1     M5    130.332          grt-margin
``core_clk``             1     M5    170.508          grt-margin
``core_rst_n``           1     M5    176.124          grt-margin
``scan_*``               18    M5    181.740-189.084  grt-margin
======================== ===== ===== ================ ==========

The tile was timed with a ``BUFx4_ASAP7_75t_R`` driving every input, clocks
included, and 10 fF on every output (``constraints/environment.sdc``). A top
wire that loads a pin more, or drives it more weakly, needs a buffer near the
pin.

Supply pins and grid
--------------------

The supply enters on M9 only. The tile's grid (``flow/pdn.tcl``) sets 1.6 um
straps with 1.6 um spacing on a 10.8 um pitch, offset 2.0 um from the core edge
at 2.16 um. The first VSS strap is therefore centred 4.16 um from the die edge,
and the first VDD strap one width and one spacing (3.2 um) further. M9 runs
vertically and carries the pins. M8 runs horizontally at the same pitch and
offsets in y and is no pin.

====== ===== ========= ================================ ===== ================= ==========
Net    Layer Width     Centres (um)                     Count Extent (um)       Run
====== ===== ========= ================================ ===== ================= ==========
VSS    M9    1.6       x = 4.16 + 10.8k, k = 0 to 25    26    y 2.151-186.849   grt-margin
VDD    M9    1.6       x = 7.36 + 10.8k, k = 0 to 25    26    y 2.151-186.849   grt-margin
VSS    M8    1.6       y = 4.16 + 10.8k, k = 0 to 16    17    x 2.888-274.960   grt-margin
VDD    M8    1.6       y = 7.36 + 10.8k, k = 0 to 16    17    x 3.976-278.160   grt-margin
====== ===== ========= ================================ ===== ================= ==========

A top strap meets the tile in one of two ways: an M9 strap of the same net and
width laid over a pin along its track, or a connection from above onto the pin.
The top's M8 cannot cross the tile. Either way, every tile's origin must sit in
phase with the top's 10.8 um M9 grid. The tile is 26.28 pitches wide, so tiles
that abut in x fall out of phase, and the smallest array pitch in x that keeps
the phase is 291.6 um (27 pitches, a 7.74 um gap).

The tile's drop analysis feeds each net at the bump positions given in the
specification (Power grid), on a 43.2 um grid over the M9 pins. A chip that
puts its bumps there on every tile needs an array pitch that is a multiple of
43.2 um in both directions, for example 302.4 x 216.0 um (7 x 5 bump pitches),
which leaves channels of 18.54 and 26.76 um between tiles.

Halo and blockages
------------------

The top's cells, wires and fill must stay out of the tile's outline on M1 to
M9. The only exceptions are wires that end on a signal pin in its own layer
and M9 straps laid over the supply pins as above. The tile asks for no halo
outside its outline. It needs no taps from the top either, because each of its
rows ends in a tap cell. Its rows and SRAMs keep 2.16 um inside the die edge,
with the X and dY SRAM columns against the west and east edges and the four
outer columns against the south edge. That margin still carries the tile's
wires to its pins, so it is no free space for the top.

The west and east edges each take 263 wires on M4, and the north edge 209 on
M5, all at 0.432 um. Inside the tile, the escapes in front of each SRAM pin edge
took an 8 um soft placement blockage (specification, Floorplan). How much room
the top leaves in front of the tile's edges is its own choice and has not been
sized.

Clocks
------

``core_clk`` (850 MHz) and ``cfg_clk`` (100 MHz) are asynchronous to each
other, and each drives a tree of its own inside the tile. The table gives the
clock arrival at the tile's registers, counted from its clock pin. The sign-off
command reads it midway between early and late arrival on its own extraction,
and ``make measure`` reads SS late and FF early with the 5% derate. The port
registers are the ones that the port budgets time.

================================================== ===== ======== ===== =============
Figure (ps)                                        SS    TT       FF    Run
================================================== ===== ======== ===== =============
``core_clk`` arrival, earliest register            424.5 313.7    253.1 clean-0f9fef9
``core_clk`` arrival, mean of 9,224                483.5 360.3    293.5 clean-0f9fef9
``core_clk`` arrival, latest register              546.0 406.8    331.8 clean-0f9fef9
``core_clk`` register skew                         121.5 93.1     78.6  clean-0f9fef9
``core_clk`` worst port register from mean         -20.0 +23.1    +25.5 clean-0f9fef9
``core_clk`` mean, ``make measure``                519.8 not read 261.0 clean-0f9fef9
``core_clk`` worst port register, ``make measure`` -24.0 not read +21.8 clean-0f9fef9
``cfg_clk`` arrival, mean of 107                   74.2  54.4     44.0  clean-0f9fef9
``cfg_clk`` register skew                          12.0  11.6     11.8  clean-0f9fef9
``cfg_clk`` worst port register from mean          +5.8  -5.8     -6.1  clean-0f9fef9
================================================== ===== ======== ===== =============

Both readings put every port register within the specification's 30 ps of the
mean. On run ``grt-margin`` the sign-off reading at FF had one port register
(``loss_tile_reset``) at +31.4 ps, inside the sign-off command's window of 5% of
the period (58.8 ps) but over 30 ps, while ``make measure`` read +25.7 ps.

============= ============================================================ ==========
Pin           Load                                                         Run
============= ============================================================ ==========
``core_clk``  Two ``BUFx12f_ASAP7_75t_L`` inputs (3.38 to 4.52 fF) and     grt-margin
              14.75 fF of wire (our extraction)
``cfg_clk``   One ``BUFx12f_ASAP7_75t_L`` input (1.69 to 2.26 fF) and      grt-margin
              3.69 fF of wire (our extraction)
============= ============================================================ ==========

**Balancing.** The tile's port budgets count from the mean arrival at its
registers, not from its clock pin. The top must therefore treat each tile's
``core_clk`` pin as a sink whose registers are clocked the mean insertion delay
after it, and build its tree so that this mean coincides with the clock at the
neighbours' registers. Whatever offset is left at a corner goes straight into
the link budgets. For example, if the top's tree clocks a tile's registers
20 ps after the encoder's, the encoder's words into the tile gain 20 ps of
setup and lose 20 ps of hold, and the tile's words to the encoder lose 20 ps of
setup. The tile's insertion delay and the top's tree will not scale alike from
SS to FF, so a tree balanced at SS keeps an offset at FF, which the hold side
must absorb.

A Liberty timing model times its ports from the clock pin, so the top's timing
will include the insertion delay by itself. Whether the tile's view also
carries the insertion delay for the top's tree builder will be known once
``make views`` runs, and until then the top must give it the means above.

The budgets below are the outside share of a cycle in the functional mode,
counted from the mean register arrival (``constraints/func.sdc``). Every input
may change at the mean edge at the earliest (minimum delay 0), and the tile's
outputs hold until that edge. In the shift mode, with both clocks at 10 ns,
every timed port gets 5,000 ps on either side.

=================================== ================ ================= ==========
Ports                               Input delay (ps) Output delay (ps) Clock
=================================== ================ ================= ==========
``enc_*``, west                     0 to 765         0 to 765          core_clk
``loss_*``, east                    0 to 530         0 to 530          core_clk
``opt_*``, north                    0 to 470         0 to 470          core_clk
``cfg_*``, south                    0 to 5,000       0 to 5,000        cfg_clk
Chains 0 to 6, scan_en, scan_mode   0 to 588         0 to 588          core_clk
Chain 7                             0 to 5,000       0 to 5,000        cfg_clk
=================================== ================ ================= ==========

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous to their
clocks. Each enters a synchronizer of its own domain, for assertion as well as
release, so the top can distribute them without balancing. The tile bounds each
pin's path inside by one period of its clock. Each reset must be held low for
at least four cycles of its own clock with that clock running, also at power
up. The logic of a domain is reset at the fourth rising edge after the pin
changes (the fifth when it changes close to an edge), so 64 tiles released
from one net can leave reset one cycle apart.

The tile tells each neighbour when its core is in reset. Each output comes from
a ``core_clk`` flop beside its pin and is timed within its link's budget.

==================== ======== ============== =====================================
Port                 Edge     Position (um)  High while
==================== ======== ============== =====================================
``enc_tile_reset``   West     y 94.476       the core's registers hold reset
``loss_tile_reset``  East     y 94.476       the core's registers hold reset
``opt_tile_reset``   North    x 141.996      the core's registers hold reset
==================== ======== ============== =====================================

The ``ready`` and ``valid`` outputs fall one cycle before the tile-reset
outputs rise, and a neighbour restarts its streams at the first word once the
signal falls (interface, Resets). A register port reset alone raises none of
them.

Scan and test modes
-------------------

Scan is full and covers all 9,331 flip-flops in eight chains. Chains 0 to 6
run on ``core_clk`` and each takes one vertical strip of the core, west to
east, and chain 7 holds the register block on ``cfg_clk``. Every flip-flop
shifts its inverted output, so a chain of odd length shows its input inverted
at ``scan_out``.

===== ========== ====== ================== ==========
Chain Clock      Flops  ``scan_out`` shows Run
===== ========== ====== ================== ==========
0     core_clk   1,317  inverted           grt-margin
1     core_clk   1,318  true               grt-margin
2     core_clk   1,318  true               grt-margin
3     core_clk   1,317  inverted           grt-margin
4     core_clk   1,318  true               grt-margin
5     core_clk   1,318  true               grt-margin
6     core_clk   1,318  true               grt-margin
7     cfg_clk    107    inverted           grt-margin
===== ========== ====== ================== ==========

``make scan-shift`` shifted a pattern through all eight chains of the final
netlist of run ``grt-margin``. A full load takes as many shift cycles as the
longest chain has flip-flops, 13.18 us at 100 MHz for 1,318.

=============== ========= =========== ===================== ======================
Mode            scan_en   scan_mode   Clocks                Constraints
=============== ========= =========== ===================== ======================
Functional      0         0           850 and 100 MHz       constraints/func.sdc
Scan shift      1         1           both at 100 MHz       constraints/shift.sdc
Capture         0         1           not timed             none
=============== ========= =========== ===================== ======================

``scan_en`` opens every clock gate, and ``scan_mode`` passes each reset pin
straight to its domain past the synchronizer, so the tester drives both resets.
No constraint set times the capture cycle as a mode of its own. Its paths are
the functional ones, which are timed at 850 MHz with ``scan_mode`` low, and the
reset bypass, which is timed only at the shift rate. While shifting, every
registered output (the tile-reset outputs included) shows chain data, so the
neighbours must ignore the tile in test mode. How the top joins 512 chain ends
of 64 tiles is not decided yet. The ten SRAMs are not on any chain and have no
built-in self-test.

Power and IR drop
-----------------

Power comes from the sign-off command on the leakage ECO database, for the
workload run of the bench at TT (0.70 V), with ``core_clk`` at 850 MHz. The SRAM figures rest on the stated
macro power and on the SRAMs' typical-only Liberty model, so the SRAM rows and
the totals are estimates. Glitch power is left out, because the activity comes
from a run without cell delays.

==================================== ============ ============ =============
Part                                 Value        Note         Run
==================================== ============ ============ =============
SRAM macros, stated power            38.00 mW     estimate     clean-0f9fef9
SRAM macros, Liberty power           4.99 mW      estimate     clean-0f9fef9
Clock network                        5.02 mW                   clean-0f9fef9
Sequential cells                     6.63 mW                   clean-0f9fef9
Combinational cells                  9.67 mW                   clean-0f9fef9
Tile total                           64.31 mW     estimate     clean-0f9fef9
Leakage, within the total            1.34 mW                   clean-0f9fef9
Tile supply current at 0.70 V        91.9 mA      estimate     clean-0f9fef9
64 tiles                             4.12 W       estimate     clean-0f9fef9
64 tiles, supply current             5.88 A       estimate     clean-0f9fef9
==================================== ============ ============ =============

The static drop limit is 3% a rail, and the drops of the tile and the top add.
The tile's figure is the drop from its M9 feed points, held at the ideal
supply, to its worst cell or SRAM pin. The rest of the limit is the top's, from
the ideal supply to those feed points. Like the power, both rest on the stated
macro power and are estimates.

====== ============= ================ ================ =============================== =============
Rail   Limit         Tile uses        Top may use      Tile's worst point              Run
====== ============= ================ ================ =============================== =============
VDD    3% (21.0 mV)  1.80% (12.59 mV) 1.20% (8.41 mV)  ``core_clk`` buffer at          clean-0f9fef9
                                                       (171.2, 149.9) um
VSS    3% (21.0 mV)  1.61% (11.27 mV) 1.39% (9.73 mV)  dY feature-major SRAM at        clean-0f9fef9
                                                       (273.3, 44.1) um
====== ============= ================ ================ =============================== =============

The tile's figure holds only while the supply reaches every tile at its 52
feed points (28 VDD, 24 VSS) or more densely. A top that feeds the tile any
other way must run the tile's drop analysis again with its own feed points.

Hand-off views
--------------

``make views`` writes the hand-off views into build/views, and they are not
committed. They come from the revision 2 database (build/rev2/rev2.odb, with
rev2.gds and rev2.spef beside it). ``make views
VIEWS_DB=build/leakage/leakage.odb`` writes the same views of the leakage ECO
database. ``make views-check`` reads them back, and ``make views-check-fails``
shows that read-back failing on bad views.

================== ==================================== ================================================
View               Contents                             Leaves out
================== ==================================== ================================================
GDS                The tile's layout, filler and decap  The SRAM layouts, because the kit's SRAM models
                   cells (mlp_tile.gds)                 have none, only a LEF. They are black boxes, as
                                                        in the tile's own DRC and LVS
Abstract LEF       Outline, signal pins, M9 supply      Inner wiring and the M8 straps, which are no
                   pins and obstructions (mlp_tile.lef) pins. The kit has no antenna rules, so there is
                                                        no antenna data
Liberty, late      Setup and hold of every input,       Paths inside the tile, so the top's slack says
                   latest clock-to-output of every      nothing about them, and the power, which is
                   output and the clock tree paths,     given above
                   with the derates, at SS, TT and FF
                   (mlp_tile_ss_late.lib and so on)
Liberty, early     The same arcs with the earliest      As the late view
                   clock-to-output
                   (mlp_tile_ss_early.lib and so on)
Netlist            The final netlist, SRAMs as          Filler, decap and tap cells and the supply
                   instances (mlp_tile.v)               connections
SPEF               Extracted parasitics, one file a     Any difference in the wires between corners,
                   corner (mlp_tile_ss.spef and so on)  since ASAP7 has one set of RC rules
SDC                The functional and the scan shift    Driving cells, which the top gives with its own
                   constraints, each standing alone     cells, and the capture mode
                   with every number resolved
                   (mlp_tile_func.sdc and
                   mlp_tile_shift.sdc)
================== ==================================== ================================================

**Liberty views.** Each corner's views are written in a session with that
corner's libraries alone, because with several corners loaded every view gets
the slow corner's clock-to-output. ``write_timing_model`` gives the arcs, but
it sets the derates aside and keeps only the latest path to each output. We
therefore replace its figures with flat timing of the tile on its extracted
wires with the derates of the functional constraints (5%, and 10% on the
SRAMs), as follows.

* Setup and hold of an input are the data delay from the port, less the
  capture clock's latency, plus the register's own check, for a rising and a
  falling input. Both views carry the same values.
* Each output is timed at each of the seven loads of its table, 1.44 to
  92.16 fF. The late view takes the latest arrival and the early view the
  earliest, each with the port's slew at that load. The output pins carry no
  capacitance, so the table is read at the top's load alone, and the tile's own
  port wire is inside the figures.
* The clock tree paths of the clock pins are ``write_timing_model``'s, the
  earliest times 0.95 and the latest times 1.05.

On run ``views-leakage`` the derate added 3.8 to 40.2 ps to setup and 6.0 to
37.2 ps to hold at SS (2.2 to 23.4 and 3.3 to 22.1 ps at FF). The earliest
clock-to-output at 11.52 fF lies 43.8 to 308.9 ps before the latest at SS,
26.9 to 210.9 ps at TT and 17.9 to 157.5 ps at FF, the widest on
``loss_err_ready``. The clock tree paths span 221 to 573 ps for ``core_clk``
and 45 to 69 ps for ``cfg_clk`` at SS.

A chip top reads the late view for max delays and the early view for min
delays. The views already carry the tile's derate, so a top that derates its
own cells must leave the tile's arcs at 1.0, or the tile's clock-to-output is
derated twice:

.. code-block:: tcl

   read_liberty -corner ss -max mlp_tile_ss_late.lib
   read_liberty -corner ss -min mlp_tile_ss_early.lib
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */mlp_tile]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */mlp_tile]

The stream and register ports are registered beside their pins, so their arcs
do not pass through an SRAM and do not rest on the SRAMs' typical-only model.
The tile's inner closure does rest on it, so its slack on SRAM paths is an
estimate. At the top, the sign-off command passes the tile as a hardened block
only when the tile's own run says PASS on the same GDS and RTL, so the top
stays open until the tile signs off.

**Read-back.** ``make views-check`` places one instance of the tile on its
abstract in a small top, reads each corner's two Liberty views as above, with
the functional constraints' clocks and derates on the top, and holds the arcs
at 34 named ports to flat timing of the tile's netlist on the database's own
SPEF with the same derates. The ports are 16 inputs and 18 outputs, one of
each port group of every link, the register port and the tile-reset outputs
(``flow/views_check.tcl``). Setup and hold of each input and the late and early
clock-to-output of each output, with the constraints' 10 fF on the output,
must agree within 5 ps.

====== ======== ======== ================= ================= =============
Corner Setup    Hold     Late clock-to-    Early clock-to-   Run
                         output            output
====== ======== ======== ================= ================= =============
SS     0.0 ps   0.0 ps   0.1 ps            0.1 ps            views-leakage
TT     0.0 ps   0.0 ps   0.0 ps            0.1 ps            views-leakage
FF     0.0 ps   0.0 ps   0.1 ps            0.1 ps            views-leakage
====== ======== ======== ================= ================= =============

The table gives the largest difference between Liberty and flat timing over
the named ports of each kind, rounded to 0.1 ps. For example, at SS the late
view puts ``loss_err_ready`` 870.7 ps after the clock edge at the tile's pin
and the early view 563.6 ps, against 870.8 and 563.7 ps in flat timing.

The read-back also reads each mode's stand-alone constraints onto the netlist
in a fresh session. Any warning while reading fails, so an object that the
netlist lacks fails. The constraints must hold both clocks with the periods of
the mode's own constraints, the same pins under case analysis, and a -max and
a -min delay on every port for both edges, except on the two pins held by case
analysis in the shift mode. ``check_setup`` must say of them what it says of the
mode's own constraints read on the same netlist. On run ``views-leakage`` both
modes passed, with 457 inputs and 373 outputs delayed in the functional mode
and 455 inputs and 373 outputs in the shift mode.

``make views-check-fails`` feeds the read-back seven bad inputs, and each must
fail by name:

=================================================== =====================================================
Bad input                                           Failure
=================================================== =====================================================
No late view at SS                                  ``no late Liberty view``
Late view with ``loss_out_valid`` 10 ps later       ``loss_out_valid`` late clock-to-output, and nothing
                                                    else
Early view with ``loss_out_valid`` 10 ps later      ``loss_out_valid`` early clock-to-output, and nothing
                                                    else
``write_timing_model``'s own output as both views   Setup and hold of ``enc_feat_valid``, late
                                                    clock-to-output of ``loss_out_valid``
The late view read for min delays too               Early clock-to-output only
Functional SDC with a reference pin that the        The read warning that names the pin
netlist lacks
Functional SDC without ``enc_feat_valid``'s -min    ``enc_feat_valid has no input delay -min``, and
input delay                                         nothing else
=================================================== =====================================================

Limits of the views
-------------------

These hold for the views of run ``views-leakage``.

* Setup and hold are single values for a sharp edge at the pin, since the
  constraints give the views no driving cell. A slower edge from the top's
  driver adds to the delay of the tile's first stage, which the views leave
  out.
* Clock-to-output is exact at the seven loads of each table and interpolated
  between them. Above 92.16 fF the timer extrapolates.
* The Liberty views cover the functional mode. There ``scan_en`` and
  ``scan_mode`` are held at 0 and have no arcs, and neither have
  ``cfg_wdata[31:2]``, which no register reads. The shift mode has its SDC but
  no Liberty view of its own.
* With the shift constraints, ``check_setup`` finds 10,254 endpoints without a
  constraint on the netlist, and the stand-alone shift SDC leaves the same
  ones. They are the scan inputs of 6,902 flip-flops, 1,560 data inputs and
  1,792 SRAM write-data pins. With ``scan_en`` held at 1, OpenSTA disables the
  rising arc from CLK to GCLK of the clock gates, so on the netlist of run
  ``views-leakage`` 6,912 registers, the SRAMs among them, see no rising clock
  edge in that mode, and the shift paths into them are not timed.
* The top must time the tile with propagated clocks. With ideal clocks the
  tile's insertion delay would come off every clock-to-output.
* The stand-alone SDC gives each port budget against a register inside the tile
  (``-reference_pin``), the one nearest the mean clock arrival, so a top that
  reads it must name that pin under the tile's instance path.
* The three SPEF files are the same extraction, since the kit has one set of RC
  rules.

Open items
----------

None of the sign-off command's checks is open on either database of run
``clean-0f9fef9``. The limits above stand, and the views were read back only
around one instance, not in a chip top.
