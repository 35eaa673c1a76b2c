===========================================================
h01 to h03 and b10: revision B's output hold at cap_ready
===========================================================

After run s27, revision B's hand-off constraints at ff read a worst hold of
+0.0712 ns on the output ``cap_ready``, against the sign-off's worst hold of
+0.0852 ns (``cap_valid``): 14.0 ps apart, where the project's hand-off
constraints check allows 10 ps. Every reading below is in func mode, hold at
ff and setup at ss, on the layout of run s27 unless the row says otherwise.
Runs h01 and h02 were sessions by hand in a scratch folder; h03 was a scripted
trial on a copy of the s27 layout; b10 is the flow's rebuild with the step
that came of it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was tried
     - Result
   * - h01
     - The hand-off session's timing of ``cap_ready`` with the sign-off's own
       extracted wires at ff in place of the hand-off extraction
     - +0.0712 ns with either: the wires are not the cause.
   * - h02
     - The same final layout, the sign-off's wires and the sign-off's
       effective constraints at ff (loads given in pF), timed once in the
       OpenROAD build that the sign-off runs and once in the one that the
       layout flow runs
     - ``cap_ready``: +0.1470 ns in the sign-off's build, +0.0713 ns in the
       flow's; ``res_data[5]``: +0.2261 and +0.1073 ns. The sign-off's build
       times an output's hold against the reference register's early clock
       arrival (1.2229 ns, no reconvergence credit); the flow's against its
       late arrival less the credit for the shared clock path (0.0664 ns).
       The reference register, ``u_cap_mem1/rdata1_reg[23]``, sits behind a
       memory output gate, so its clock has a long path of its own and an
       early-to-late spread of 0.13 ns at ff. The sign-off's report reads
       ``cap_ready`` at +0.1357 ns; the 11 ps between that and this
       session's +0.1470 ns were not traced.
   * - h03
     - One ``buf_1`` inserted ahead of ``cap_ready``'s port buffer
       (``output6358``) on a copy of the s27 layout, placed at the port
       buffer, legalized with every other cell locked, and routed again
       (1 cell, 2 nets, no routing or antenna violation); hand-off views of
       the copy at ss and ff with the s27 sign-off's reference registers
     - Flow's timing of ``cap_ready``: hold +0.0415 to +0.1108 ns, setup
       +0.4685 to +0.2784 ns. Hand-off constraints check against the s27
       sign-off's figures: PASS at ff (hold WNS +0.0851 against +0.0852 ns,
       0.1 ps apart, now on ``cap_valid``) and at ss (setup +0.0760 against
       +0.0770 ns, 1.0 ps apart).
   * - b10
     - The output hold step in the flow's ECO stage (commit f68a5d7): every
       output whose ff hold reads under 0.08 ns on the flow's timing gets
       one ``buf_1`` ahead of its port buffer, set in revision B's own
       settings file
     - Stages floorplan to route equal, DEF for DEF, to the clean-clone build
       of commit c5e708a (route DEF SHA-256 ce9a2bad...). The step found
       ``cap_ready`` alone at +0.042 ns (next: ``res_data[5]``, +0.165 ns)
       and added one buffer; 12 nets routed again, 0 routing violations;
       flow's func setup WNS +0.061 ns at ss (unchanged), hold WNS +0.042 to
       +0.077 ns at ff; shift +1.984 and +0.125 ns. Final DEF SHA-256
       f5015859...
