Aconcagua-MLP tile interface
============================

The tile ``mlp_tile`` connects to three neighbours in the training array and to a
register bus. The encoder sits to the west and supplies feature tensors. The loss
unit sits to the east, takes the network outputs and returns their error. The
optimizer sits to the north, loads weights and takes gradients. The register port,
the clocks, the resets and the scan ports enter from the south.

Every stream is a valid/ready link in ``core_clk``. The register port is a
four-phase request/acknowledge port in ``cfg_clk``. The two clocks are
asynchronous to each other.

Ports
-----

Clocks, resets and test (south edge)

============== ========= ======= =====================================================
Port           Direction Width   Function
============== ========= ======= =====================================================
core_clk       in        1       Core clock, 850 MHz
cfg_clk        in        1       Register port clock, 100 MHz, asynchronous
core_rst_n     in        1       Core reset, active low, asynchronous to ``core_clk``
cfg_rst_n      in        1       Register port reset, active low, asynchronous
scan_en        in        1       Scan shift enable, opens every clock gate
scan_mode      in        1       Test mode, bypasses the reset synchronizers
scan_in        in        8       Scan chain inputs (chain 7 in ``cfg_clk``)
scan_out       out       8       Scan chain outputs
============== ========= ======= =====================================================

Encoder link (west edge)

================ ========= ======= ===================================================
Port             Direction Width   Function
================ ========= ======= ===================================================
enc_feat_valid   in        1       Feature word valid
enc_feat_ready   out       1       Feature word accepted
enc_feat_data    in        128     Feature word, eight BF16 values
enc_feat_last    in        1       Last word of the feature tensor (word 255)
enc_err_valid    out       1       Input error word valid
enc_err_ready    in        1       Input error word accepted
enc_err_data     out       128     Input error word, eight BF16 values
enc_err_last     out       1       Last word of the input error tensor
enc_tile_reset   out       1       The tile's core is in reset
================ ========= ======= ===================================================

Loss link (east edge)

================ ========= ======= ===================================================
Port             Direction Width   Function
================ ========= ======= ===================================================
loss_out_valid   out       1       Output word valid
loss_out_ready   in        1       Output word accepted
loss_out_data    out       128     Output word, eight BF16 values
loss_out_last    out       1       Last word of the output tensor
loss_err_valid   in        1       Error word valid
loss_err_ready   out       1       Error word accepted
loss_err_data    in        128     Error word, eight BF16 values
loss_err_last    in        1       Last word of the error tensor
loss_tile_reset  out       1       The tile's core is in reset
================ ========= ======= ===================================================

Optimizer link (north edge)

================ ========= ======= ===================================================
Port             Direction Width   Function
================ ========= ======= ===================================================
opt_w_valid      in        1       Weight beat valid
opt_w_ready      out       1       Weight beat accepted
opt_w_data       in        128     Weight beat, half of a 256-bit weight word
opt_w_addr       in        11      Store, word address and half of the beat
opt_grad_valid   out       1       Gradient word valid
opt_grad_ready   in        1       Gradient word accepted
opt_grad_data    out       64      Gradient word, two FP32 values
opt_grad_last    out       1       Last word of a gradient tensor
opt_tile_reset   out       1       The tile's core is in reset
================ ========= ======= ===================================================

Register port (south edge, ``cfg_clk``)

================ ========= ======= ===================================================
Port             Direction Width   Function
================ ========= ======= ===================================================
cfg_req          in        1       Access request
cfg_we           in        1       Write when high, read when low
cfg_addr         in        8       Register index
cfg_wdata        in        32      Write data
cfg_ack          out       1       Access complete
cfg_rdata        out       32      Read data, valid while ``cfg_ack`` is high
================ ========= ======= ===================================================

Stream transfers
----------------

A word is transferred at a rising edge of ``core_clk`` at which valid and ready are
both high. The sender must not make valid depend on ready, and once it raises valid
it must hold valid, data, address and last unchanged until the word is transferred.
The tile keeps both rules on its own outputs. Ready may rise and fall at any time.

Every stream port is registered at its pins. Each input port holds up to two words
that it has accepted but not yet consumed, so a word can be accepted before the
tile is ready to use it. Such a word waits in the port, and the words behind it wait
too, because every port is in order.

Numbers are BF16 on the feature, output and error links (element ``j`` of a word in
bits ``16j+15:16j``) and FP32 on the gradient link. The arithmetic is given in the
specification.

Tensor word order
-----------------

The four activation tensors on the encoder and loss links (features ``X``, outputs
``Y``, output error ``dY`` and input error ``dX``) are 64 features by 32 samples
and travel as 256 sample-major words in 8 x 8 blocks. Word ``n`` (0 to 255) holds
features ``8b`` to ``8b+7`` of sample ``s``, with

* ``p = n / 64`` (sample block, integer division),
* ``b = (n / 8) mod 8`` (feature block),
* ``s = 8p + (n mod 8)``,

and feature ``8b+j`` in element ``j``. A block is eight consecutive words, and the
blocks advance along the features first. For example, word 8 is sample 0, features
8 to 15, and word 64 is sample 8, features 0 to 7. The order does not depend on
``DOT_UNITS``. The loss unit returns the error words in the same order as the output
words. ``_last`` is high on word 255 and low on every other word.

A gradient tensor is 64 rows by 64 columns of FP32 values and travels as 2048
words. A word holds two neighbouring columns of one row: column ``c`` in bits
31:0 and column ``c+1`` in bits 63:32, with ``c`` even. The word order follows the
result tiles of the dot-product units, so it depends on ``DOT_UNITS``. With
``t = n / (2 * DOT_UNITS)`` and ``k`` the row within the tile:

=========== ================================ ==============================================
DOT_UNITS   Row of word ``n``                First column ``c`` of word ``n``
=========== ================================ ==============================================
4           ``4 * (t / 16) + (n mod 8) / 2`` ``4 * (t mod 16) + 2 * (n mod 2)``
2           ``4 * (t / 32) + (n mod 4)``     ``2 * (t mod 32)``
=========== ================================ ==============================================

For example, with four units words 0 and 1 are row 0, columns 0 to 3, word 2 is
row 1, columns 0 and 1, and word 8 is row 0, columns 4 and 5. With two units word
1 is row 1, columns 0 and 1, and word 4 is row 0, columns 2 and 3. Rows are the
outputs of the layer (``o`` for layer 2, the hidden unit ``h`` for layer 1) and
columns its inputs, as in the weight matrices. Each batch sends the layer-2
gradient ``dW2`` and then the layer-1 gradient ``dW1``, each ending with ``_last``
on word 2047.

Weight beats
------------

A weight word is 256 bits and holds sixteen BF16 values. The optimizer loads it as
two 128-bit beats. ``opt_w_addr`` gives the store, the word address and the half:

============== ================================================================
Bits           Meaning
============== ================================================================
10:9           Store: 0 W1 row order, 1 W1 column order, 2 W2 row order,
               3 W2 column order
8:1            Word address in the store
0              Half: 0 for elements 0 to 7, 1 for elements 8 to 15
============== ================================================================

In row order, word ``4r + q`` holds row ``r``, columns ``16q`` to ``16q+15``.
In column order, word ``4c + q`` holds column ``c``, rows ``16q`` to ``16q+15``,
so the column-order store holds the transpose. Element ``j`` of a word is value
``16q + j`` along the row (or column). The two beats of one word must be sent back
to back, with no other beat between them (idle cycles may fall between them),
half 0 first. A half-1 beat writes the whole word, with the half-0 beat that came
just before it. The words of one store may come in any order.

Update windows
--------------

Each weight store, the feature store and the error store has a window in which its
port writes it. A window opens when its store is released and closes when the
store has received its whole tensor.

=============== ================================ ========================== ============
Store           Opens                            Filled by                  Closes after
=============== ================================ ========================== ============
W1 row order    end of F1, and at core reset     ``opt_w`` beats, store 0   512 beats
W2 row order    end of F2, and at core reset     ``opt_w`` beats, store 2   512 beats
W2 column order end of EH, and at core reset     ``opt_w`` beats, store 3   512 beats
W1 column order end of EX, and at core reset     ``opt_w`` beats, store 1   512 beats
X (features)    end of G1, and at core reset     ``enc_feat`` words         256 words
dY (error)      end of EH, and at core reset     ``loss_err`` words         256 words
=============== ================================ ========================== ============

A pass starts only when the stores that it reads are complete, so the tile waits
for a late partner and never reads a store that is being written. A batch starts
with F1 when the run bit is set, the X store is complete and the W1 row store is
complete.

The weight-hold bit of the control register is copied into the core before each
batch. When the copy for batch ``n`` holds 1, none of the four weight windows that
would open during or at the end of batch ``n`` opens, and the stores keep their
weights. When it holds 0, all four open. A window that opened stays open until it
is filled, whatever a later copy holds. A window opened by a core reset stays open
until it is filled.

The optimizer must send each store's 512 beats together, in the order W2 row
order, W2 column order, W1 row order, W1 column order, and must accept gradient
words whether or not its weight beats are accepted. With that order and an
optimizer that answers at once, no pass waits for weights. A beat for a closed
window waits in the port until the window opens, and holds up every beat behind
it. Any other order is therefore slower, but it never deadlocks as long as every
store's beats are sent once per opening of its window and gradients are accepted.

Features are accepted once the X store is released at the end of G1, so the next
batch's features load during EX. Error words are accepted once the dY store is
released at the end of EH, and in normal operation arrive during F2.

Register port
-------------

An access is a four-phase handshake in ``cfg_clk``. The host raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until it
sees ``cfg_ack`` high. The tile raises ``cfg_ack`` within four ``cfg_clk`` cycles
and, on a read, drives ``cfg_rdata`` while ``cfg_ack`` is high. The host then lowers
``cfg_req``, and the tile lowers ``cfg_ack`` within two cycles. A new access may
start once ``cfg_ack`` is low. A read of an unused index returns 0, and a write to
an unused or read-only index is acknowledged and has no effect.

======= =============== ====== ===================================================
Index   Register        Access Contents
======= =============== ====== ===================================================
0x00    ID              RO     31:16 ``0x4D4C``, 15:8 revision ``0x02``,
                               7:0 ``DOT_UNITS``
0x01    CONTROL         RW     0 run, 1 weight hold. Bits 31:2 read 0.
                               Reset value 0
0x02    STATUS          RO     0 core in reset, 1 batch running (pass
                               field not 0),
                               2 X store complete, 3 dY store complete,
                               4 W1 row, 5 W1 column, 6 W2 row, 7 W2 column
                               store complete, 10:8 current pass
                               (0 none, 1 F1, 2 F2, 3 G2, 4 EH, 5 G1, 6 EX;
                               a pass that waits for its stores already
                               shows),
                               11 non-finite gradient, 12 non-finite input
                               error, 31:16 batch count (15:0)
0x03    PASS_CYCLES     RO     Longest pass since the core reset, in ``core_clk``
                               cycles from the pass's first tile issue to its
                               last tile issue, both counted; saturates at
                               0xFFFF
0x04    BATCH_COUNT     RO     Batches completed since the core reset (31:0)
======= =============== ====== ===================================================

A pass without stalls therefore reads 4,096 with four units. The cycles in which
the last tiles of a pass drain, and the next pass waits for its stores, belong to
the pass change and show only in the batch time.

The core copies CONTROL through a handshake when it leaves reset and, while it is
idle, again and again; it starts a batch only on a copy just taken, so a write
made while the core waits for its stores applies to the batch that then starts.
Bit 0 of STATUS and the values that the core reports (bits 12:1 and 31:16 of
STATUS, PASS_CYCLES and BATCH_COUNT) are copied to the register side by a second
handshake, at least once every 16 ``cfg_clk`` cycles while both sides are out of
reset, so a read returns a value at most that old.
While the core is in reset, the core's values read as 0 and STATUS bit 0 reads 1.
After a register port reset, STATUS (bit 0 included), PASS_CYCLES and
BATCH_COUNT read 0 until the first copy arrives, within three ``cfg_clk`` cycles.
If the core was reset during a register port reset and has left reset by its
end, the first copy takes up to seven cycles, and STATUS reads 1 in the second
and third.

Non-finite flags
~~~~~~~~~~~~~~~~

The training software scales its loss and must skip a batch whose gradients or
input error overflowed. It reads STATUS alone for this, once per batch, and does
not look at the values themselves. Bit 11 is 1 when at least one FP32 value of
the batch's gradients (dW2 in G2, dW1 in G1) has an exponent field of all ones,
an infinity or a NaN. Bit 12 is 1 when at least one BF16 value of the input error
(dX in EX, after rounding, as the encoder link carries it) has an exponent field
of all ones. A finite FP32 result that rounds to a BF16 infinity counts. The
values are checked as the passes hand them to the output queue, so backpressure
on the links changes nothing.

Bit 11 takes its new value at the edge at which the last G1 result enters the
output queue, the same edge at which the pass field turns to 6 (EX). While the
pass field reads 6 the bit belongs to the batch in EX, so the host has the whole
EX pass to read it before the next batch starts on updated weights. Bit 12 takes
its new value at the edge at which the batch count increments, at the end of EX,
and includes a dX word that enters the queue at that same edge. Outside EX both
bits belong to the batch counted last. Bits 31:16 carry bits 15:0 of the batch
count from the same copy as the flags, so a host that reads STATUS alone can tell
which batch a flag belongs to, and a jump in the count shows a missed batch.

For example, a host that polls STATUS and sees the pass field at 6 with bits
31:16 at n reads bit 11 of batch n+1, whose EX is running, and bit 12 of batch
n. Once bits 31:16 read n+1, both flags belong to batch n+1.

The running checks clear during F1 and at a core reset. The new bits read 0
after a core reset until they are first taken, and 0 while the core is in reset,
like the core's other values. Revision 1 of the tile (ID bits 15:8 at ``0x01``)
reads bits 11, 12 and 31:16 of STATUS as 0.

Resets
------

Each reset pin is synchronized to its own clock, for assertion as well as release.
Logic in a domain is reset synchronously, at the fourth rising edge of the
domain's clock after the pin changes (the fifth, when the pin changes close to an
edge). Until then the domain runs normally, so a transfer in those cycles completes
as usual, except that the core's ports stop one cycle earlier (see below). While a domain is in reset, none of its ports accepts or offers a
transfer. Each reset must be held low for at least four cycles of its own clock,
with the clock running.

A core reset alone abandons the batch. All six stores become empty and every
window opens. The sequencer, the output queue and the ports go idle, and words
held in the ports are dropped. ``enc_tile_reset``, ``loss_tile_reset`` and
``opt_tile_reset`` are high for exactly the cycles in which the core's registers
hold their reset values. Every ``ready`` and ``valid`` output of the core's ports
goes low one cycle earlier, so no transfer completes at the edge that resets the
logic behind a port.
At the end of the reset the tile-reset outputs fall, and the ports may raise
``ready``, at the same edge.
When a neighbour sees its tile reset, it must drop any partly sent or partly
received tensor and start every stream again at its first word once the signal
falls. The encoder then sends a complete feature tensor, and the optimizer loads
all four weight stores, 2048 beats in the required order. The loss unit drops
the outputs it holds and sends no error words until it has received new ones. The
first complete batch after the reset trains normally. The registers keep their
values, accesses complete on the register side alone, and the core copies CONTROL
when it leaves reset.

A register port reset alone clears CONTROL and holds ``cfg_ack`` low. Requests made
during it are ignored and the host must wait until it ends; a request still high
when it ends is answered then. The core sees the reset as a level. It completes the running batch, and because its next copy of
CONTROL can be taken only after the register side leaves reset, and then reads
the cleared run bit, it waits for a new start.

Requests that meet
------------------

============================================ ======================================
Case                                         Outcome
============================================ ======================================
Weight beat for a store whose window is      The beat waits in the port and holds
closed                                       up later beats until the window opens
Feature or error word while its store is     The word waits in the port, as above
complete
Register write to CONTROL while a batch runs Taken at the next copy, before the
                                             next batch. The running batch keeps
                                             the copy that it started with
Register access while the core is in reset   Completes on the register side
Core leaves reset while a register access is The access completes normally. The
in progress                                  core takes its copy afterwards
Gradient or output word not accepted         The tile stops issuing new tiles when
                                             its output queue cannot hold a whole
                                             tile's results. The pipeline never
                                             stalls, and no result is lost
Two streams into the same store              Cannot happen. Each store has one
                                             source, and windows never overlap
                                             a reading pass
============================================ ======================================
