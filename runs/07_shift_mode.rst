..
   ===========================================================================
   07_shift_mode.rst : top timing in shift mode
   ===========================================================================

##############################
Run 07: top shift-mode timing
##############################

The first placement reports in the bist and shift modes (``make placed``,
``build/top/reports-shift/``) showed two faults of the top in shift mode.
The engine met every mode.

The constraints gave every top port half the shift period in shift mode.
The raw reset reaches the valid and ready outputs through one gate each and
is bounded by the specification's 1.25 ns maximum delay, so the coefficient
valids required -1,250 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: coef_valid[5] (output port clocked by core_clk)
                          1250.00 1250.00   max_delay
                          -2500.00 -1250.00   output external delay
                                  -1895.14   slack (VIOLATED)

Keeping the functional ports' own budgets in shift mode cured it at
placement, but the early sign-off run then failed its sdc check, which holds
every top port to half the shift period in shift mode. The reset is instead
held released by case analysis in shift mode, where it must stay inactive
while the chains shift, so the raw reset's gates leave shift-mode timing
and every port keeps the 2.5 ns budget.

The spare scan pins 24 to 31, which no engine chain uses, were wired from
``test_scan_in`` to ``test_scan_out`` so that no output floated. With 2.5 ns
at each pin, such a wire cannot fit the 5 ns period (-110.5 ps on
``test_scan_out[31]``). Their outputs are now tied low until scan
stitching gives them chains of top flops.

.. table:: Top setup at placement, SS, before and after

   ====== =================== =====================
   Mode   Before              After
   ====== =================== =====================
   func   +2.1 ps             +0.7 ps
   bist   +2.1 ps             +0.7 ps
   shift  -1,895.1 ps         +1,754.8 ps
   ====== =================== =====================

The after figures are from the placement with the spare outputs tied low,
whose shift report was rerun with the final constraints.
