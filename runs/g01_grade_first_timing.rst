Run g01: the 1.0 layout timed at 10 ns
======================================

Before any change for the 100 MHz grade, the routed 1.0 database of release
1.0 (``build/final/mitosis_cre.odb`` with ``build/final/ss.spef`` and
``ff.spef``, the layout of run s13) was timed with the grade's constraints
(``constraints/mitosis_cre_100_func.sdc``: clk at 10 ns, capture and result
budgets of 8.1 and 5.6 ns outside, the same uncertainty and derates). The
worst-path script ran once per mode and corner, and once for the capture port
alone::

    LAYOUT_SDC=constraints/mitosis_cre_100_func.sdc PATHS_MODE=func PATHS_CORNER=ss PATHS_COUNT=30 \
        laypnr -threads 4 -exit scripts/worst_paths.tcl
    ... PATHS_PORTS='cap_*' ...

The reports were written to ``build/g100/g01`` at commit a2af84f. The wires
are the flow's own extraction, which read the 1.0 worst path 0.14 ns worse
than sign-off's (run s07), so these figures are on the pessimistic side.

Failing endpoints
-----------------

993 endpoints fail setup in the functional mode at ss. Shift mode (50 ns) and
hold at ff are unchanged by the period and pass: the worst shift setup path
is a reset bound at +2.501 ns, the worst hold path +0.135 ns (flow wires).

.. list-table:: Worst slack and failing endpoints by unit, func, ss
   :header-rows: 1
   :widths: 40 15 15

   * - Unit
     - Worst slack, ns
     - Failing endpoints
   * - u_cordic
     - -1.612
     - 56
   * - correlator lane 3 (lanes 0 to 7: -1.549 to -1.114)
     - -1.581
     - 52 (459 over 8 lanes)
   * - u_dft
     - -1.281
     - 180
   * - u_peak_finder
     - -1.271
     - 105
   * - u_ingress (cap_valid to in_data)
     - -1.175
     - 32
   * - u_averager
     - -1.105
     - 15
   * - u_result_stream
     - -0.899
     - 115
   * - u_reg_bridge
     - -0.792
     - 30
   * - cap_ready (output)
     - -0.543
     - 1

The core paths are the ripple carries that synthesis built for 12.5 ns: the
CORDIC's add-or-subtract steps behind its step counter (40 cells deep), the
lane sums behind the products (24 cells, 13 of them a ripple), the DFT and
the peak finder's sums. Their clock share is 0.03 to 0.13 ns and their
on-chip variation share about 0.55 ns, so the clock tree is not where they
lose time, and a shorter tree would gain at most 0.1 ns on them.

Capture port
------------

.. list-table:: Worst path of each capture port, func, ss (first rows)
   :header-rows: 1
   :widths: 26 34 12 12 12

   * - Start
     - End
     - Slack, ns
     - Clock share, ns
     - OCV share, ns
   * - cap_valid
     - u_ingress.in_data[24] D
     - -1.175
     - 0.420
     - 0.434
   * - cap_data[20]
     - u_ingress.in_data[20] D
     - -0.638
     - 0.421
     - 0.409
   * - u_ingress.cap_ready_reg
     - cap_ready
     - -0.543
     - 0.227
     - 0.374
   * - cap_data[17] (best)
     - u_ingress.in_data[17] D
     - -0.276
     - 0.416
     - 0.398

The capture registers are clocked 0.42 ns before the port's reference
register by the late and early derates on two branches that share only the
tree's root, and the 1.0 repair put a hold delay cell on the in_data D pins,
which the cap_valid enable passes through (0.49 ns). At 10 ns the port has
1.525 ns inside after the uncertainty, so the clock share and the hold cell
alone take more than half of it.

What followed
-------------

Synthesis at 10 ns (run g02) and, for the port, a later clock at the capture
registers (runs g03 and g04).
