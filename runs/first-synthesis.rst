First synthesis: cell count and DOT_UNITS
=========================================

The first synthesis of the full RTL decides ``DOT_UNITS``, the only sizing
parameter: it is set to whichever legal value (4 or 2) comes nearest the planned
50,000 cells.

We counted twice. A quick count used Yosys with ``read_slang`` and ``synth``
with the hierarchy kept, then ABC mapping to the ASAP7 RVT typical libraries, and
summed each instance's own cells. The flow's count is the ORFS synthesis of
``make synth`` (LVT, RVT and SLVT at the slow corner, no adder map, ABC's delay
script, every module kept), summed per module over its instances.

======================== =================== =================== ==============
Module                   Yosys, 4 units      Yosys, 2 units      ORFS, 2 units
======================== =================== =================== ==============
Dot-product units        48,092 (4 x 12,023) 24,068 (2 x 12,034) 25,783
Transpose unit           7,795               7,862               10,408
Output queue             4,317               4,459               6,354
Stream ports             6,251               6,251               8,463
Weight store             2,423               2,423               3,177
Operand path             2,588               1,944               2,848
Sequencer                838                 861                 1,169
Activation store         396                 396                 430
Activation stage         242                 129                 148
Register block           634                 633                 616
Other                    13                  13                  193
**Total**                **73,589**          **49,039**          **59,589**
======================== =================== =================== ==============

The ORFS column is from ``build/flow/1_synth_modules.txt`` after the change that
gave each port its own reset flop (the dot-product unit row sums
``dot_unit``, ``dot_accumulator``, ``dot_multiplier`` and ``dot_lzc``). With
four units ORFS gave about 90,000 cells, on an earlier RTL.

Either way two units come nearest 50,000, so the RTL is built with
``DOT_UNITS = 2``. The throughput limits scale with the unit count, and the
workload run then measures 8,192 cycles a pass and 49,286 a batch, against
16,384 / 2 and 102,400 / 2.

The operand path holds 771 flip-flops with two units (1,411 with four): the next
and current chunk registers (128 bits each per unit), two copies of the 128-bit
broadcast register, the 128-bit activation chunk register and 3 operand flags.
This is the count that review finding R5 asks for.

What it leaves open: the ORFS count is 19% over the plan's estimate, mostly in
the transpose unit and the stream ports, which map to more cells in the flow than
in the quick count. The size check of sign-off allows 1.5 times the locked
100,000.
