..
   ===========================================================================
   02_decision_loop.rst : decision loop restructured in carry-save form
   ===========================================================================

################################
Run 02: decision loop timing
################################

In the first engine synthesis the loop's worst path reached 1,488 ps
against about 1,160 ps usable. Its cells, from the flop onward, were the
probability select and buffers (140 ps), partial products (192 ps), the
multiply tree (441 ps), the final adder and compare (842 ps), the select by
the previous decision with its fanout buffers (953 ps) and the 88-bit
window shift (1,100 ps), with most cells mapped to RVT.

The decoder was rewritten without changing a port or a cycle. The range is
held for both outcomes of the previous decision, so the partial products
take the candidate probabilities straight from flops. Three carry-save
trees form the product, the compare (whose sign bit is the decision) and
the range after a 1. The shift amount is found by one-hot comparisons, and
only the 8-bit value register takes the late shift: the 80-bit tail follows
one cycle later from a registered shift amount.

.. table:: Loop path before and after

   ======================================== ========== ==========
   Measurement                              Before     After
   ======================================== ========== ==========
   decoder alone, LVT, no wires             1,100 ps   784-814 ps
   decoder alone, ABC chooses Vt            916 ps     654-662 ps
   engine flow synthesis, worst loop slack  -298.1 ps  -62.5 to +79.9 ps
   engine placed (run 04), loop slack       -          +76.0 ps
   ======================================== ========== ==========

Every engine bench run gave the same figures before and after, and a
lockstep comparison of the two decoders over 6 million random cycles found
no difference. ABC's mapping of the compare's carry still varies by about
30 ps from one synthesis to the next, so the loop is checked at every
placement.
