Worked examples
~~~~~~~~~~~~~~~

Each example lists the operand pairs of one result, group by group, as BF16
bit patterns in hex. Lanes that are not listed hold +0. The results come from
the reference model and were also worked by hand as described below the table.

=== ================================== ================== ============ ==========
No. Group 0                            Group 1            FP32 result  BF16
=== ================================== ================== ============ ==========
1   3F80 x 3F80                        3980 x 3980,       3F800000
                                       3080 x 3080
2   3F80 x 3F80, 3980 x 3A00           3980 x 3980        3F800002
3   3F80 x 3F80, 3D80 x 3D80,                             3F818000     3F82
    3F80 x 3C00
4   0001 x 7F7F, 3F80 x 3F80                              3F800000
5   2000 x 2000, 9A00 x 1A00                              00000000
6   7F80 x 0000, 3F80 x 3F80           3F80 x 3F80        7FC00000     7FC0
=== ================================== ================== ============ ==========

**1. A product past the alignment window.** Group 0 sets the accumulator to
1.0. In group 1, ``2^-12 x 2^-12`` has the exponent sum 230 and ``2^-30 x
2^-30`` has 194, which is 36 below ``Emax``. Its ``T`` is therefore 0, and the
group value is exactly ``2^32 x 2^(230-286) = 2^-24``. The sum ``1 + 2^-24``
lies halfway between 0x3F800000 and 0x3F800001 and goes to the even one. Had
the small product been kept, the sum would lie just above the tie and round to
0x3F800001.

**2. A tie rounded to even in the accumulate.** In group 0 the second product
(``2^-23``, exponent sum 231) lies 23 below the first, so ``S = 2^32 + 2^9``
and the accumulator holds ``1 + 2^-23`` (0x3F800001) exactly. Group 1 adds
``2^-24``. The exact sum ``1 + 3 x 2^-24`` lies halfway between 0x3F800001,
whose last bit is odd, and 0x3F800002, so it rounds up to 0x3F800002. Without
the ``2^-23`` term (group 0 alone being 1.0), the same ``2^-24`` gives a tie
that stays at 0x3F800000.

**3. A BF16 tie.** The FP32 result ``1 + 2^-7 + 2^-8`` is 0x3F818000. Its low
half is exactly 0x8000 and the upper half 0x3F81 is odd, so the BF16 rounding
gives 0x3F82. Without the ``2^-7`` term the result is 0x3F808000, and the even
0x3F80 is kept. The same rule turns 0x7F7F8000 (the largest BF16 value plus
half its step) into the infinity 0x7F80.

**4. A subnormal operand.** 0x0001 has a zero exponent, so it counts as zero
and the largest BF16 value beside it adds nothing. Taken at its IEEE value
``2^-133``, the product would be about ``2^-5`` and the result about 1.03.

**5. A result that flushes.** The products are ``2^-126`` (exponent sum 128)
and ``-2^-150`` (exponent sum 104, distance 24, ``T = -2^8``). The group value
``2^-126 - 2^-150`` has 24 significant bits, so rounding leaves it unchanged,
and being below ``2^-126`` it becomes +0. The rounding keeps 24 bits at any
exponent and the flush looks at the rounded value. With ``-2^-151`` instead
(0x9A00 x 0x1980), the group value needs 25 bits, rounds up to ``2^-126``, and
the result is 0x00800000.

**6. Infinity times zero.** The first product multiplies an infinity by +0, so
group 0 is NaN, whatever the finite product beside it. The NaN stays through
group 1, and every NaN leaves as 0x7FC00000, or 0x7FC0 in BF16. A subnormal
operand is zero here too, so 0xFF80 x 0x0001 is NaN as well.
