Aconcagua-MLP tile specification
================================

The tile trains a two-layer perceptron with 64 inputs, 64 hidden units and 64
outputs on batches of 32 samples. Its weights are BF16 and stay on the tile, and
every tensor of a batch is held in ten single-port SRAMs, so nothing is spilled.
A batch runs as six matrix passes on one engine of ``DOT_UNITS`` dot-product
units (4, or 2 as the smaller build). The tile is a flat ASAP7 hard macro,
``mlp_tile``, closed at 850 MHz at the slow corner (SS, 0.63 V, 100 C) with hold
also met at the fast corner. The ports and registers are given in the interface
document, which is part of this specification.

The RTL is frozen at commit ``1ffa167``, built with ``DOT_UNITS`` = 2. From
the freeze on, an RTL change needs a reason from a report, a review or a failing
test, and is listed here with that reason. None has been made.

The engine is a tiled matrix multiplier in the style of the tiled training
accelerators described in *TransCODE: Co-Design of Transformers and Accelerators
for Efficient Training and Inference*, section III-B, whose lanes feed a row of
multipliers into an adder tree, as do the processing elements of *Design of
Transformer Accelerator with Regular Compression Model and Flexible Architecture*
(figure 7, the processing element, and figure 9, the adder unit). Unlike both,
the tile prunes nothing.

Function
--------

We write ``X`` for the features (64 x 32), ``W1`` and ``W2`` for the weights (64 x
64, output row by input column), ``H = W1 X``, ``A = relu(H)`` rounded to BF16,
``Y = W2 A``, ``dY`` for the error that the loss unit returns, and ``m`` for the
mask ``A != 0``. The six passes of a batch run in this order:

==== ====================== ===================== ================== =========== ======================
Pass Result                 Broadcast word        Stationary chunk   Reduce over Result goes to
==== ====================== ===================== ================== =========== ======================
F1   ``H = W1 X``           X, sample-major       W1, row order      64 inputs   ReLU, A in both orders
F2   ``Y = W2 A``           A, sample-major       W2, row order      64 hidden   BF16 to ``loss_out``
G2   ``dW2 = dY A^T``       dY, feature-major     A, feature-major   32 samples  FP32 to ``opt_grad``
EH   ``dH = (W2^T dY) m``   dY, sample-major      W2, column order   64 outputs  mask, dH over A
G1   ``dW1 = dH X^T``       dH, feature-major     X, feature-major   32 samples  FP32 to ``opt_grad``
EX   ``dX = W1^T dH``       dH, sample-major      W1, column order   64 hidden   BF16 to ``enc_err``
==== ====================== ===================== ================== =========== ======================

Each pass forms 64 x 64 x 32 = 131,072 products. A broadcast word is eight BF16
values that reach every unit in the same cycle. A stationary chunk is eight BF16
values that one unit holds for four cycles, so each unit multiplies its chunk by
four broadcast words in turn and keeps four sums in flight, one in each of four
accumulator slots. The next batch's features load during EX, once G1 has released
the stored input.

Arithmetic
----------

BF16 operands have a sign, an 8-bit exponent ``e`` with bias 127 and a 7-bit
fraction ``f``. An operand with ``e = 0`` is zero, whatever its fraction, so
subnormals flush to zero. ``e = 255`` with ``f = 0`` is an infinity, and ``e =
255`` with ``f != 0`` is NaN. Any other operand is normal, with the 8-bit
significand ``M = 128 + f`` and the value ``(-1)^sign * M * 2^(e - 134)``.

**Products.** A product of two normal operands is exact. Its significand is ``P =
Ma * Mb``, a 16-bit integer in ``[2^14, 2^16)``, and its exponent sum is ``E = ea
+ eb``, so its value is ``P * 2^(E - 268)``. A product with a zero operand and no
infinity or NaN is zero and takes no part in the alignment.

**Group sum.** Each cycle a unit sums one group of eight products. Let ``Emax`` be
the largest exponent sum among the group's nonzero finite products. Each such
product is aligned to ``Emax`` and truncated 32 bits below it::

    T = floor(P * 2^18 / 2^(Emax - E))        (0 when Emax - E >= 34)

so ``T`` counts units of ``2^(Emax - 286)``. The magnitudes are truncated and
then signed, and the eight signed values are added exactly in fixed point into
``S``, which fits in 38 bits. The group's value is ``G = S * 2^(Emax - 286)``,
and zero when every product is zero. The order of the eight products does not
matter, because the sum is exact.

**Accumulation.** Each result starts from +0. Its groups are added in ascending
reduction order (the group of inputs 0 to 7 first), and each addition
``acc = round(acc + G)`` is rounded once to FP32, to nearest with ties to even, as
if the exact sum were computed first. The rounding keeps a 24-bit significand
whatever the exponent, with no subnormal grid, and a rounded result below
``2^-126`` in magnitude then becomes +0 (so ``2^-126 - 2^-150`` flushes), and one of ``2^128`` or more becomes an infinity of its
sign. An exact zero sum is +0, and the tile never produces -0.

**Infinities and NaN.** A product is NaN if either operand is NaN or if it
multiplies an infinity by zero. A product of an infinity and a nonzero operand is
an infinity with the product's sign. A group is NaN if any product is NaN or if it
holds infinities of both signs, and an infinity if it holds infinities of one sign.
Adding a NaN, or infinities of opposite signs, gives NaN. Adding an infinity and a
finite value gives the infinity. Every NaN that the tile produces is the quiet NaN
``0x7FC00000`` in FP32 and ``0x7FC0`` in BF16.

**Conversion to BF16.** F1, F2, EH and EX round their FP32 results to BF16, to
nearest with ties to even on the upper 16 bits. A carry out of the largest finite
value gives an infinity. NaN becomes ``0x7FC0``.

**Activation stage.** In F1, ``A = relu(H)`` is +0 (``0x0000``) for ``H <= 0`` and
for negative infinity, NaN for NaN, and the BF16 rounding of ``H`` otherwise. The
mask is ``m = (A != 0x0000)``, so a stored BF16 value of zero is the only masked
case. In EH, ``dH`` is the BF16 rounding of ``W2^T dY`` where the mask of the same
element is 1, and +0 where it is 0. The mask is read back from the A store, which
dH then overwrites.

Memories and word layouts
-------------------------

============= ================================ ===== ==========================================
Store         Macros                           Word  Layout
============= ================================ ===== ==========================================
Weight        4 x ``fakeram7_256x256``:        256 b Row order: word ``4r + q`` holds row ``r``,
              W1 row, W1 column, W2 row,             columns ``16q`` to ``16q+15``. Column order:
              W2 column                              word ``4c + q`` holds column ``c``, rows
                                                     ``16q`` to ``16q+15``
Activation    6 x ``fakeram_256x128``:         128 b Sample-major: word ``8s + b`` holds
              X, A/dH, dY, each                      features ``8b`` to ``8b+7`` of sample ``s``.
              sample-major and feature-major         Feature-major: word ``4f + p`` holds
                                                     samples ``8p`` to ``8p+7`` of feature ``f``
============= ================================ ===== ==========================================

Element ``j`` of a word is in bits ``16j+15:16j``. Each macro sits behind its
own wrapper (``sram_256x256``, ``sram_256x128``), whose clock is gated while the
macro is idle. The macros have no write mask, so a weight word is written once,
from two load beats, and the activation store writes whole words only.

The A store holds ``A`` after F1 and is overwritten by ``dH`` in EH. In EH the
mask of each 8 x 8 block is read from the A sample-major macro before the first
dH word of that block is written.

Engine and tiles
----------------

A result tile is ``DOT_UNITS`` rows by four columns. In F and E passes unit ``u``
holds the stationary chunk of output row ``r0 + u`` and slot ``k`` sums for
sample ``s0 + k``. A tile takes 32 cycles, eight chunks of four cycles, so a pass
takes 128 tiles and 4,096 cycles with four units, or 8,192 with two. Tiles are
issued in 8 x 8 output blocks, sample blocks outermost and row blocks next,
matching the word order of the links. Inside a block the tiles visit samples 0 to
3 for every row, and then samples 4 to 7, so that the output assembler can send
four complete sample-major words after each half block.

In G passes unit ``u`` holds a chunk of the activation tensor, which is the
gradient column, and slot ``k`` sums for the error row in the broadcast word. A
tile is four chunks of four cycles, 16 cycles, and a pass takes 256 tiles with
four units. Tiles go row block outermost, in the gradient word order of the
interface.

The weight store reads one 256-bit word in every cycle of an F or E pass and
hands one 128-bit half to one unit, so every word is read twice and each unit has
a current and a next chunk register. A G pass reads its broadcast and its
stationary macros in every cycle.

Every result leaves through one output queue of twelve 128-bit entries. The
sequencer issues a tile only when the queue can hold all of its results, so a
stalled neighbour stops issue and never stops the pipeline.

Passes follow each other without overlap. A pass starts when the previous pass
has drained into its store or queue and the stores that it reads are complete.

.. include:: arithmetic_examples.rst

Clocks and resets
-----------------

``core_clk`` (850 MHz, period 1,176 ps) clocks everything except the register
block, which runs on ``cfg_clk`` (100 MHz). The two are asynchronous. Control
crosses between them in two four-phase handshakes with two-flop synchronizers
(``sync_2ff``), and the data that a handshake qualifies is held in a register
that does not change while the handshake is open. The core pulls a copy of
CONTROL when it leaves reset and before each batch, and pushes its status to the
register side continuously. Each domain's reset is also carried into the other
as a level through a synchronizer.

Each reset pin enters a ``reset_sync`` of its own domain, which synchronizes the
assertion as well as the release. Logic uses the synchronized reset
synchronously, because ASAP7 scan flip-flops have no asynchronous reset, and
only control state is reset. Nothing is forced asynchronously, so a neighbour
never sees a handshake signal change between edges. The synchronizer has a
third stage for the logic, while each port takes the second stage's output into
a quiet flop of its own beside its pins. The ports therefore stop one cycle
before the logic behind them is reset, no transfer completes at the edge that
resets that logic, and no reset net runs across the die to a pin. The
synchronized reset is a timed path like any other.

A core reset alone abandons the batch and empties all six stores, as the
interface document describes. The tile-reset outputs tell the three neighbours to
restart their streams. The register block keeps its values. A register port reset
alone clears CONTROL, and the core stops after the running batch.

Scan and clock gating
---------------------

Scan is full. Every flip-flop is on one of eight chains, chain 7 in ``cfg_clk``
and chains 0 to 6 balanced in ``core_clk``. Scan flip-flops replace the plain ones
after synthesis and are stitched after global placement, so the RTL only
declares the scan ports. Each ``core_clk`` chain takes one vertical strip of the
core. Within a chain the flip-flops on one clock branch (one clock gate's output,
or the ungated clock) follow each other along a serpentine from north to south,
and the branches follow each other by their mean position on it, so a shift path
crosses the skew between two branches once per branch. ``scan_en`` opens every clock gate, and ``scan_mode`` selects the raw
reset pin past each reset synchronizer, so the tester controls the resets.

Clock gates sit behind the ``clock_gate`` wrapper (an ``ICGx1_ASAP7_75t_R``
cell) on each SRAM clock, on each dot-product unit, on the transpose blocks and
on the stationary chunk registers. An SRAM's gate is enabled by the same register
that drives its chip enable, so an idle macro gets no clock edges. In a pass only
two to five of the ten macros work (for example X sample-major and W1 row in F1,
with the A store writing a block every 128 cycles), which keeps the macros'
Liberty power small next to the stated macro power.

Clock tree
----------

The clock tree is built on LVT BUFx12f buffers, with clock wires estimated on M5,
where they are routed. The builder puts the clock pins of the 108 clock gates on
one tree and the ungated registers on another, and pads the second to match the
first. Each SRAM hangs alone behind its own clock gate a few microns from its
clock pin, so it is clocked one gate delay after the gate's input and lands 9 to
51 ps ahead of the register mean at SS (run ``clock-tree``).

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built, and the registers at the
ports must lie within 30 ps of that mean at every corner. Because the builder
takes no latency target for single pins, a step of our own
(``flow/port_clocks.tcl``) follows the tree: an early port register gets a delay
buffer on its clock pin, and a late one moves to a nearby leaf buffer that is
clocked earlier. The scan chains start and end on ungated flip-flops, because the
scan ports make those port registers too and a register behind a clock gate
cannot be moved.

The routed clock wires are slower than the tree builder's estimate where an upper
buffer drives leaves far away. On global-route parasitics the last upper buffers
of the east half, at x = 196 um, reach their leaf buffers along the east edge
through 60 to 90 ps of wire, so the loss port registers came 60 ps late and 100
of the port registers at SS (133 at FF) fell outside the window. The global route
stage therefore gives every clock buffer whose leaf loads lie over 50 ps of wire
away a repeater halfway to them (``flow/clock_repeaters.tcl``). Three repeaters
brought every port register inside the window at SS and FF on the same database.

The clock slew limit is 60 ps at TT, so every stage from the tree on loads TT
beside SS and FF and the clock report gives the worst TT slew at the registers.
The builder leaves the leaf buffers of a gated tree at its H-tree taps. The
output queue's entry trees span the whole queue, so their leaves stood 45 to
80 um from the 5 to 12 registers that each drives, and those registers saw up
to 176 ps at TT (run ``grt-margin``). After the tree is built, each leaf whose
loads all lie within 20 um of their centre, and which stands more than 10 um
from it, is moved to that centre (150 leaves), so the long wire is driven from
the level above. The port-register step then puts at most 32 loads on a leaf.
Without that cap the early leaves near the encoder port took up to 65, and their
registers reached 61 ps at global route.

Hold is repaired with ``scan_en`` free, so the shift paths are repaired too. The
chain order (see Scan and clock gating) keeps most shift paths inside one clock
branch, which cut the failing hold endpoints from 5,400 to 1,848.

Timing closure
--------------

Each stage repairs on the best parasitics it has, with a margin for the step to
the next. The clock tree stage repairs on placement estimates, the global route
stage on global-route parasitics with 50 ps of setup margin and 5 ps of hold
margin, and the ECO stage on the extracted wires of the routed tile with 10 ps of
setup margin and 6 ps of hold margin. The setup margin at global route is the
step that the transpose write paths took from global route to the routed tile
without it, 40 to 50 ps (runs ``first-pass`` and ``release``).

The stages read the extracted SPEF once for each corner. Read once without a
corner, it left the FF clock arrivals about 11 ps earlier than the sign-off
command sees them, so hold looked that much better. Read for each corner, the
required times at FF equal the sign-off's to 0.05 ps.

The port budgets count from a reference register near the mean clock arrival,
which the constraints pick in each session when they are read. Our stages read
them before the SPEF, and the sign-off command loads one corner at a time and
reads its SPEF first, so at FF it can pick another register near the mean whose
early arrival is earlier than ours. On run ``grt-margin`` it arrived 10.9 ps
earlier, and an input that our reading held at +8.2 ps failed sign-off by
2.7 ps. Every hold repair therefore reads the inputs' minimum delay as 15 ps
below the reference, the measured 10.9 ps and 4 ps of margin, and sets it back
to 0 afterwards.

The slew limit is 320 ps at SS. Global-route parasitics read the routed slews of
long nets 25 to 70% low (253 ps for a routed 426 ps on a 103 um net of the weight
store), so the global route stage repairs slew with 30% of the limit kept free,
and the ECO stage repairs it again on the extracted wires with 20% kept free.

The ECO stage (``flow/eco.tcl``) reads the routed database and keeps its global
routes. It sizes the SRAM clock gates to x4, repairs slew, setup and hold with
buffering, and routes every signal net again on its guides, because the router
does not accept the kept wires beside the changed nets. A new global route of the
whole tile was tried instead and lost 55 ps of setup. The database is written
before the extraction for the final timing report, which would drop the router's
patches. The one net on which rebuffering stopped in an earlier version of the
flow (RSZ-0074, the core reset input buffer's net to its synchronizer) has three
pins in two neighbouring global-routing cells, and its guides reach all of them.
With this OpenROAD the same net gives a warning (RSZ-0075) and the repair goes
on.

The critical paths are the transpose unit's write select into its buffer
elements. The elements sit behind the transpose clock gates, whose tree shares no
buffer with the ungated tree that clocks the pass sequencer, so the 5% derate
applies to the whole insertion delay of about 450 ps at both ends.

Size and throughput
-------------------

``DOT_UNITS`` was set at the first synthesis, from the cell count by module. A
dot-product unit maps to about 12,000 cells, most of them in the 62-bit window
of its accumulator and the 280-bit register of its alignment stage. With four
units the tile maps to about 73,600 cells and with two to about 49,000, so two
units come nearest the planned 50,000 and the RTL is built with two. The counts
are in the run records.

With two units a result tile is two rows by four columns. An F or E pass has 256
tiles of 32 cycles and a G pass 512 tiles of 16, so every pass issues for 8,192
cycles. The limits of requirement 6 scale with the unit count:

================================= ========= ============== =====================
Figure                            Limit     With two units Measured (workload)
================================= ========= ============== =====================
Pass, times ``DOT_UNITS``         16,384    8,192          8,192
Batch, times ``DOT_UNITS``        102,400   51,200         49,286
Error to gradient (requirement 7) 36        36             34
================================= ========= ============== =====================

A batch is six passes of 8,192 cycles, 17 to 23 cycles for each pass change, the
wait for the last error word before G2, and about 46 cycles from EX to the next
F1 for the CONTROL copy. The pass figure has no slack at all: a single stall of
issue in a pass breaks it. Issue stalls only when the output queue is full, which
needs a neighbour that does not answer at once, so the figure is measured with
neighbours that do.

Pipeline
--------

A chunk read leaves the sequencer five cycles ahead of the broadcast read that
uses it, so a tile can wait at its boundary for output credits without
disturbing the chunk registers. The dot-product unit takes seven cycles from its
operands to its result: product, alignment and sum registers for the group, then
the four-stage accumulate ring. The group needs three stages because no product
can be shifted until the largest exponent of the group is known, and at SS the
exponent maximum, the shift, the carry-save tree and the final adder do not fit
in two cycles.

The path of requirement 7 starts in the cycle in which the last ``loss_err``
word is accepted (cycle 0). G2 can read dY only after the last block's
feature-major writes, because the macro has one port, and every gradient sums all
32 samples. The first tile's stationary chunks come from the A feature-major
macro and are read while the last error words arrive, so they hold nothing up.
Counted from the RTL's registers:

============================================= ====== ==============
Register stage                                Cycles Ends in cycle
============================================= ====== ==============
``loss_err`` port output register             1      1
Transpose block complete (row 7 written)      1      2
dY feature-major writes, words 0 to 7         8      10
G2 slot-0 broadcast reads, cycles 11 to 23    13     23
Macro read data                               1      24
Broadcast register                            1      25
Product, alignment and sum registers          3      28
Accumulate ring                               4      32
Output queue entry                            1      33
``opt_grad`` port register, valid high        1      34
============================================= ====== ==============

The workload run measures 34 cycles, which leaves two cycles against the limit.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized netlist of the frozen
RTL. Synthesis reports 26,897.6 um², of which the SRAMs' Liberty views account
for 19,263.2 um², so the standard cells take 7,634.4 um². The scan swap adds
0.0729 um² to each of the 9,331 flip-flops (680.2 um²), and the SRAMs take
19,598.9 um² by their LEF (four 33.25 x 84 um weight macros and six 16.72 x 84 um
activation macros), 27,913.5 um² in all. At 54% utilization the core needs
51,692 um². The die is therefore 283.86 x 189.24 um (3:2, wider than tall,
53,718 um²), and its core, inset by 2.16 um on every side, measures 279.54 x
184.92 um and is 54.0% used. Snapped to whole sites and rows, the core of the
database is 279.504 x 184.68 um (51,618.8 um²), which the frozen netlist fills to
54.08% (``make measure``, run ``grt-margin``). Every flow script takes the
outline from one place (``flow/outline.tcl``).

Every macro stands upright, 84 um tall, with all its pins on one long edge on
M4. They sit in six columns, each pin edge facing the logic. The four outer
columns stand two high against the south edge of the core, and the A pair stands
against the north edge:

=================== ============================================ ==================
Column              Macros (lower, upper)                        Pin edge faces
=================== ============================================ ==================
West edge           X feature-major, X sample-major              East
West of centre      W1 column order, W1 row order                East
Centre, north edge  A sample-major and A feature-major, side by  Each other, across
                    side                                         a 20 um channel
East of centre      W2 column order, W2 row order                West
East edge           dY feature-major, dY sample-major            West
=================== ============================================ ==================

The upper macro of each two-high column is flipped about x, so the address,
enable and clock pins of both macros meet in the middle of the column. A 30 um
channel separates each edge column from its weight column and holds the encoder
and loss port registers. Rows stop 2 um short of every macro, and an 8 um soft
blockage in front of each pin edge keeps global placement out of the pin escapes
while still letting buffers in. The dot-product units, operand path, activation
stage, transpose unit and sequencer fill the space between the weight columns,
below the A pair.

The A pair first stood on the south edge. The logic then settled on both sides
of it, and the nets between the two sides could cross the macros only on M6,
the one horizontal layer that the SRAMs leave free. Global routing of that
placement overflowed by 1,116 (676 on M6, 422 on M4). With the A pair on the
north edge the same netlist overflowed by 64 and its wire length fell by 4%
(run ``macro-pair``). The optimizer pins above the A pair reach down over the
macros on M5 and M7.

Pins follow the neighbours: the encoder link on the west edge, the loss link on
the east, the optimizer link on the north, and the register port, clocks, resets
and scan ports on the south. Each bus is placed in bit order over a fixed share
of its edge, and each tile-reset output sits in the middle of its edge. Tap cells
stand every 25 um in each row.

Power grid
----------

VDD and VSS run as M1 and M2 rails under the rows, with straps on M5 (5.4 um
pitch), M6 (5.4 um), M7 (10.8 um) and a mesh of 1.6 um straps on M8 and M9
(10.8 um pitch), which also carries the block's supply pins. Signals stay on M1
to M7. Each SRAM's M4 supply bars are picked up by M5 straps at a 2.7 um pitch
over the macro, which join the core grid's M6. Via arrays between M6 and M7 and
between M8 and M9 use cut pitches of 0.078 and 0.114 um, because the default
arrays break the kit's spacing rules.

The static drop limit of requirement 8 is 3% per rail. The drop analysis takes
the macros' stated power (5 mW for each weight macro and 3 mW for each activation
macro, 38 mW in all) on top of their Liberty power, as the sign-off tool does.
Because every SRAM clock is gated while its macro is idle, the Liberty share is
small.

The supply enters from flip-chip bumps on a 43.2 um grid, each bump over a
vertical M9 strap of its own net. VDD straps are centred at x = 7.36 + 10.8k um
and VSS straps at x = 4.16 + 10.8k um, so the bumps stand at:

===== ============================ ============================ =======
Net   x (um)                       y (um)                       Bumps
===== ============================ ============================ =======
VDD   7.36 + 43.2i, i = 0 to 6     21.6 + 43.2j, j = 0 to 3     28
VSS   25.76 + 43.2i, i = 0 to 5    43.2 + 43.2j, j = 0 to 3     24
===== ============================ ============================ =======

The two nets are offset by 18.4 um in x and 21.6 um in y, so every bump's
neighbours along both axes belong to the other net. The feed points of the drop
analysis are these positions on M9 (``signoff/bumps.toml``, written by
``flow/bumps.py``).

Vt plan
-------

The first closure may use any mix of LVT, RVT and SLVT. Synthesis maps with all
three, LVT first, and repair may swap among them. ``make measure`` reports the
closed database's mix but holds it to no bar. Requirement 9 then asks for a
leakage ECO on that database that brings SLVT to at most 28% and RVT to at least
30% of the standard cells by count, with setup and hold still met at SS and FF,
and reports the typical-corner leakage before and after.

The ECO (``flow/leakage.tcl``, ``make leakage``) swaps cells in place to the
twin of the same footprint, without moving a cell or a wire. Every twin in use
is checked to have the master's outline, site, pins and obstructions. Cells with
a pin on a clock net keep their master, flip-flops included, so the clock
arrivals and the port budgets' reference register stay as they were. The first
pass offers RVT to every SLVT and LVT cell, the second LVT to the SLVT cells
left. Each pass works down from the cells with the most slack in bands, swaps a
band together, times it on the closed database's extracted parasitics read for
each corner, and undoes the swaps that broke a margin. The margins are 10 ps of
setup at every corner and 6 ps of hold, and an endpoint that starts below a
margin may not get worse. What is counted is the netlist's standard cells, tie
cells included. Macros, fillers, decaps and taps are left out.

On the clean run at commit ``0f9fef9`` the ECO took SLVT from 28.3% to 1.2% and
RVT from 48.3% to 80.8% of 69,241 cells, and the standard cells' TT leakage from
0.227 to 0.050 mW (the SRAMs' 1.289 mW are unchanged). The cells that keep SLVT
are on the paths the plan expected: the encoder inputs into their port
registers, the broadcast register's fan-out to both units and the transpose
write select. The Vt mix and the leakage are measured by a script of our own
(``make measure``), since the sign-off tool does not measure them. The ECO has its
own sign-off configuration (``signoff/mlp_tile_leakage.toml``) with the same
limits and a frozen table that keeps ports, logic, placement, clock tree, pins
and outline of the closed database.

Revision 2
----------

Revision 2 adds the non-finite flags of STATUS (bits 11 and 12) and the batch
count in STATUS bits 31:16, and reads ``0x02`` in the revision field of ID. The
interface document gives the bits and when they are taken. Nothing else that a
neighbour or the host sees changes: ports, pins, cycle counts and results are
those of revision 1.

**Logic.** A small module, ``status_flags``, watches the result bus into the
output queue. In G2 and G1 a result is non-finite when the exponent field of
either unit's FP32 result is all ones. In EX it is non-finite when the exponent
field of either BF16 value that the activation stage hands to the queue is all
ones. Each check sets a running flag, and the running flags clear while the pass
field reads F1 and at a core reset. The gradient flag takes the running flag, or
the check of the result in flight, at the edge at which the sequencer ends G1
(``x_restart``). The error flag does the same at the edge at which the batch count
increments (the sequencer's ``batch_end``). Both flags ride the status copy as
two more bits of ``status_hold`` and ``status_shadow``, loaded with the same
enables as the other bits, and the batch count bits come from the same shadow
register as BATCH_COUNT. There is no register stage in front of the checks, so
the last word of a tensor is seen at the edge that ends it.

**ECO.** Revision 2 is built as a functional ECO on the leakage ECO database,
which the chip top had already taken, so that everything signed off in release
1.0 stays in place. The release's RTL, model, bench and scripts are not edited.
The RTL, model, bench and case changes are patches in ``eco/``, which
``make rev2-src`` applies to a copy in ``build/rev2/src``. The copy is synthesized
with the release's settings (``make rev2-synth``) as the reference for the
equivalence check, and the bench, coverage and mutants run on it through
``signoff/mlp_tile_rev2.toml``.

No tool computes the netlist change, so we write it. ``flow/rev2_logic.v``
holds the new logic in terms of the nets that the database has (its flops have
only inverted outputs), with the eight flops instantiated as RVT scan flops that
carry the names synthesis gives the new registers. Yosys maps it onto RVT cells
at SS (``flow/rev2_map.tcl``), each unit's checks on their own so that no gate
joins bits of both units, which gives 99 cells. The two checks use the
accumulators' result flops directly: in EX a BF16 infinity is either an FP32
one or the carry out of exponent 254 with the upper eight mantissa bits set,
since the activation stage only rounds there. The equivalence check proves the
mapped logic equal to the synthesized revision 2 RTL.

The ECO stage (``make rev2``) then works on the leakage database in three steps.

1. ``flow/rev2_edit.tcl`` finds every tapped net by query: the result and
   ``result_valid`` flops of the dot-product units, the pass flops, the
   ``x_restart`` net, the data input and output of the batch counter's bit 0,
   the core reset, the load enables of ``status_hold[57]`` and
   ``status_shadow[57]`` (checked to be the multiplexers that synthesis made),
   the register port's buffered inputs and the shadow flops of the batch count.
   The old data input of each changed ``cfg_rdata`` bit becomes an input of the
   new logic. Where the new logic loads a tapped net with two pins or more and
   the net's driver has less than 40 ps of setup slack on the leakage database
   (or a pin of the net is over 80% of the slew limit there), the new pins hang
   on a buffer of their own beside the driver: unbuffered, the three loads on
   ``u_pass_seq/pass[2]`` cost the release's worst path 27 ps. Each new cell
   takes the nearest run of abutting filler or decap cells, near the middle of
   the cells that it connects to, and no other cell moves
   (``flow/rev2_place.tcl``). A run is taken only where no kept wire on M1, or
   on M2 for a cell with M2 shapes of its own, comes within 20 nm of the cell,
   and each kept M2 wire over the cell adds 0.4 um to its distance: a kept clock
   wire ran through a new flop whose gap had been chosen without looking. Each new flop hangs on the nearest leaf of
   the ungated tree of its clock, found by tracing the leaf back to the clock
   port through buffers only, and goes into its scan chain just ahead of a
   chain flop on the same leaf. The stage then routes.
2. ``flow/rev2_extract.tcl`` extracts the routed change in a session of its
   own, since extraction rewrites the database's wires in memory and drops the
   router's patches. ``flow/rev2_slews.tcl`` lists the pins over 80% of the
   slew limit on the leakage database (with the closed database's SPEF) and on
   the routed change. ``flow/rev2_repair.tcl`` reads the parasitics before the
   constraints, as sign-off does, so that the port budgets count from the
   routed clock arrivals, and repairs with the release's margins: 20% of the
   slew limit, 10 ps of setup and 6 ps of hold with ``scan_en`` free. The slew
   margin is kept on the nets that the change touched or made worse: the
   leakage database already has 1,298 pins over 80% of the limit (none over
   it), which release 1.0 signed off, and a repair over the whole tile buffered
   223 nets that the change had not touched. Every other signal net is locked
   for the slew repair, which runs with ``scan_en`` free: held at 0, the scan
   enable net that took the new flops' scan enables had no slew in the
   repair's timing and reached 352.9 ps at a clock gate in the sign-off. Existing cells keep their footprints and only RVT is
   offered at first; the footprints, and then the other flavours, are freed
   only where misses remain. Repair cells take filler runs as the new logic
   did, a grown cell takes the fillers beside it or its resize is undone, the
   changed nets are routed again in the held mode, and the gaps are filled.
3. ``flow/rev2_fix.tcl`` fixes what the repair left on the routed and filled
   database, with no cell added or moved. Where the repair's last route round
   left violations, the nets that they name go back to the router alone
   (every other net held for one global route, which gives them guides) and
   are routed with every net regular, for twenty iterations. Where violations
   remain, every signal net with a wire within 1 um of a marker goes back as
   well. In run ``clean-rev2`` the 12 nets of the repair's one marker ended
   the first round with no violation. Then cells on the worst setup path go
   one Vt faster (RVT to LVT, LVT to SLVT), the cell with the largest
   estimated gain first, until every endpoint has 5 ps at SS, TT and FF, the
   leakage database's own worst figure (+4.8 ps), for at most 40 swaps. A Vt twin has the outline, pins and
   pin shapes of the cell that it replaces and differs only in the implant
   layers, so a swap changes no wire. A swap that takes the worst hold slack,
   with ``scan_en`` held or free, below 6 ps or below its figure before the
   swaps is undone. The step writes the SPEF of its extraction. The routed
   database is written before the extraction, which rewrites the wires in
   memory (written after it, ten M2 wires of the database were missing from
   its GDS), and ``flow/rev2_fix_write.tcl`` applies the swaps to it in a
   session of its own and writes the database, netlist and DEF.

**Routing.** The stage routes the changed nets alone and keeps every other wire
exactly (``REV2_ROUTE=held``, the default, ``flow/rev2_route.tcl``). The
detailed router moves the wires of regular nets that stand in its way, whatever
their wire type, so for the route each kept net is made special, with its
wire's segments and vias copied as special wires, which the router only
avoids, and its own wire detached, since the router destroys the wire of every
net when it writes its result. The changed nets get their guides from an
incremental global route, every access point is computed afresh (the
release's access points beside the new cells' missing ones stopped the router
with a segmentation fault), and the router runs ten iterations. Where
violations remain, the kept signal nets named in them and the signal nets of
the cells within 1 um of each are given back: their copies are removed, their
pins get access points, the global router routes them, and the detailed router
runs again. Clock nets are never given back. After the route every kept net
is regular again with its own wire.

The detailed router does not apply all its rules against special wires: the
held route ended with no violation by its own report, but the router's own
check with every net regular (``drt::check_drc``) found 354 markers on its
result against 255 on the leakage database over the same area, and the
sign-off's layout checks found corner spacing, end-of-line and short
violations. So once every net is regular again, the rerouted nets, which alone
have guides, are routed once more against the kept wires under every rule; the
router leaves the kept nets, which have none. Where violations remain, the kept
signal nets named in them or with a cell within 1 um are given back (every
other kept net is held for one global route, which gives them guides) and the
rerouted nets are routed again, at most three times. The stage fails if a net
with two pins has no wire.

Three other modes stay in the scripts, with the runs that led here. Routing
only the changed nets with the kept wires left regular stopped at 31
violations, because the router could not move the kept wires of the new cells'
neighbours (run ``rev2-route-trial``), and adding the nets of every cell within
5 um of a change (``REV2_ROUTE=incremental``) stayed at 971. A full reroute
(``REV2_ROUTE=full``) moved the clock arrivals as well as the signal wires and
left 449 endpoints under the 10 ps setup margin, and rerouting every signal net
with the clock wires kept (``REV2_ROUTE=signals``) still took setup from +4.78
to -32.09 ps on paths that the leakage ECO had left near its margin (run
``rev2-eco``), because any reroute of this tile costs about 30 ps on them. In the
held mode only the changed and given-back nets have new wires, and the chip
top takes their parasitics from the revision 2 views.

**Frozen table and goals.** ``signoff/mlp_tile_rev2.toml`` starts its frozen
check from the leakage database and keeps ports, pin shapes, outline and
placement. The frozen check does not count filler and decap cells as cells, so
the fillers that new cells replace need no ``except`` entry (an entry that
matches no change fails the check), and the stage lists them in its build
folder instead. The goals on the check's figures are derived from the change:

==================== ====== ==================================================
Figure               Bound  Derivation
==================== ====== ==================================================
``cells_added``      319    the 99 mapped cells and 5 tap buffers, and at
                            most one repair cell for each of the 215 nets that
                            the change touches
``cells_removed``    0      the change removes no logic, and fillers do not
                            count
``cells_moved``      0      new cells take filler runs, and a resize that
                            would move a neighbour is undone
``nets_rerouted``    1,290  the 215 changed nets, two kept nets given back
                            around the route's violations for each of them,
                            and three nets for each of the at most 215 repair
                            cells
==================== ====== ==================================================
