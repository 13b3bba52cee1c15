Position of the A pair
======================

Two placements of the frozen netlist in the derived outline (283.86 x 189.24
um), each followed by a trial global route of the placed database with ideal
clocks and no repair. They differ only in where the A sample-major and A
feature-major macros stand. Both ran from commit ``2fcb85b`` at 7 threads side
by side, the north variant with ``flow/macros.tcl`` changed as it now stands.

.. image:: south.png

*A pair on the south edge: overflowing global-route cells in orange.*

.. image:: north.png

*A pair on the north edge.*

Figures
-------

=================================== ================ ================
Item                                South            North
=================================== ================ ================
Setup at SS after placement (WNS)   -0.01 ps         -2.70 ps
Cell area with macros               28,956 um² (56%) 28,908 um² (56%)
Global-route overflow               1,116            64
Overflow on M4, M6                  422, 676         0, 5
Global-route wire length            1,062,152 um     1,015,933 um
Setup at SS on global-route wires   -55.2 ps         -79.8 ps
=================================== ================ ================

Reading
-------

With the pair on the south edge, the logic between the weight columns spreads on
both sides of it and into the channel between its pin edges. Over 1,400 global
route cells over and beside the A sample-major macro overflow, nearly all by
one or two tracks. The nets there are the A store's read and write data, the
broadcast and stationary operands and the weight store's outputs, which run
east to west. Over a macro only M5, M6 and M7 are free, and only M6 runs
horizontally, so each such net has one layer to cross on.

On the north edge the pair leaves the logic one open block between the weight
columns, and the overflow falls to 64, most of it in one row of cells over the
W1 row-order macro. The setup figures on global-route wires come before any
repair, and the worst paths of the two were not compared, so the 25 ps gap
between them is not read as a cost of the move.
