Run s04: whole sign-off after the framing change
================================================

The RTL change of run r05 (commit 677db82) moved every stage, so the layout was
rebuilt with the flow and constraints of commit 3175fe7 and the whole sign-off
ran again with ``--record``, which renewed ``runs/signoff.csv``. The IHP
function and logic groups, its early check and the project's checks
(``make own-checks``) ran on the same build. Last lines::

  PASS  rtl          7 of 7 items passed, 627 s
          note: not a full proof: 1115 of 19925 compare points rest on 20000 random cycles (u_cordic.y[23], ...)
  PASS  lvs          11 of 11 items passed, 1151 s
  PASS  drc          3 of 3 items passed, 1908 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS mitosis_cre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mitosis_cre_ihp (not signed off): 10 passed; ...   (function and logic)
  SIGNOFF PARTIAL mitosis_cre_ihp (not signed off): 4 passed; ...    (early)
  8 passed, 0 failed                                                  (project checks, then scan shift and streams: PASS)

.. list-table:: Against run s02
   :header-rows: 1

   * - Figure
     - s02
     - s04
   * - Setup slack, func ss / shift ss (ns)
     - +0.679 / +2.694
     - +0.889 / +2.055
   * - Hold slack, ff (ns)
     - +0.105
     - +0.120
   * - Clock skew / port skew (ns)
     - 0.323 / 0.173
     - 0.207 / 0.100
   * - Clock latency at ss (ns), clock slew at tt (ps)
     - 3.85, 114
     - 3.54, 128
   * - Synthesized cells (sign-off count), registers
     - 38,832, 6,516
     - 38,666, 6,518
   * - Cell area (um2), utilization on the final layout
     - 468,944, 46.31 %
     - 471,554, 46.36 %
   * - Power (mW), static drop
     - 93.5, 0.25 %
     - 92.4, 0.25 % (4.5 mV)
   * - Worst SRAM address slew at ss (ns)
     - 0.0488
     - 0.0494
   * - Round from the first start (cycles)
     - 33,614 (after a start and stop)
     - 33,614 (from power-on)
   * - DRC markers / router violations
     - 0 / 0
     - 0 / 0

The IHP reference netlist of the same RTL has 55,190 cells and meets 12.5 ns
at slow_1p08V_125C with +0.926 ns after synthesis. What run s02 left
unchecked or estimated holds here too: slacks through the SRAMs, macro power
and the drop rest on typical-only views; the rtl check rests 1,115 CORDIC
compare points on random cycles; DRC ran without density rules.
