================================================
b11 and b12: the layout of the mended revision B
================================================

The mend of release 1.6 changes the ingress and the ring node of revision B
(run record r08), so synthesis gave a new netlist and the placement moved.
Revision B was laid out again from synthesis with the flow of release 1.5.
Setup figures are at ss and hold figures at ff in func mode; the flow's
figures come from its own extraction, the sign-off's from a ``--only slack``
run of the sign-off command on the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 12 12 10

   * - Run
     - Change
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - Overflow
   * - b11
     - Mended RTL, clusters of 24 sinks (commit 9eac845)
     - +0.005
     - +0.082
     - -0.075 (``cap_valid``)
     - +0.093
     - 70
   * - b12
     - Clusters of 28 sinks (commit 2757909)
     - +0.044
     - +0.045
     - +0.076
     - +0.061
     - 70

Both reached GDS with 0 routing violations. In each the output hold step put
one buf_1 ahead of ``cap_ready``'s port buffer (flow hold +0.065 ns in b11,
+0.064 ns in b12, under the step's 0.08 ns), and the placement stage rebuilt 28
capture load muxes.

Cause
=====

In b11 the sign-off failed 12 of 13,613 endpoints in func at ss by
0.138 ns in all, all of them capture inputs:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.075 ns (at least 0), cap_valid to u_ingress.cap_valid_reg$_DFF_P_/D;
        12 of 13613 endpoints miss, by 0.1379 ns in all

The port budgets count from the registers' mean clock arrival, which the
sign-off took at ``u_peak_finder.remainder[6]`` (4.225 ns at ss), while the
capture registers sat at 3.67 ns behind the ingress gate. The flow's tree
report read a mean of 3.954 ns at ss, against 3.518 ns on the released
revision B. The tree builder had put the correlator's gate, whose branch sets
the latency, at (982, 922) um, 0.5 mm west of the core's middle. The cluster
size of 24 had been found on the placement of release 1.5, and the
specification asks for it to be checked again when the placement moves.

Tree-stage trials on a copy of b11's placement, each with the flow's tree
stage at 8 threads (the 24-sink trial reproduced b11's tree DEF exactly):

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Clustering
     - Mean arrival at ss
     - Setup
     - Hold
     - Correlator gate
   * - The tree builder's own
     - 3.739 ns
     - +0.119
     - +0.034
     - (1384, 762) um
   * - 16 sinks
     - 3.711 ns
     - -0.033
     - +0.031
     - (1382, 762) um
   * - 20 sinks
     - 3.870 ns
     - -0.024
     - +0.031
     -
   * - 24 sinks (b11)
     - 3.931 ns
     - +0.079
     - +0.042
     - (982, 922) um
   * - 28 sinks
     - 3.649 ns
     - +0.132
     - +0.044
     - (1383, 762) um
   * - 32 sinks
     - 4.799 ns
     - -0.128
     - +0.029
     -

Fix
===

Clusters of 28 sinks gave the lowest mean arrival and the best setup at the
tree stage, and kept the correlator's gate in the core's middle. Carried to the
ECO stage on the same copy and judged by the sign-off's slack check, it passed
with +0.0758 ns setup and +0.0612 ns hold. The setting changed to 28
(``flow/settings_mitosis_cre_100.tcl``, used only where memory gates exist),
and the flow's rebuild, run b12, gave the same final DEF as the trial (SHA-256
81f0227f...). The flow's clock report reads a mean of 3.674 ns at ss, with
0.419 ns of skew.

Revision B's stages read the grade's settings through revision B's own
settings file, and their content stamps did not cover the grade's file, so
the first rebuild after the change kept b11's layout. ``lp/lp.mk`` now names
both files as stage inputs, and b12 was built from the floorplan on.

What stays open
===============

- The cluster size is found for one placement again. A later change that
  moves revision B's placement must check it at the tree stage.
- The capture inputs keep about 0.14 ns between setup at ss and hold at ff at
  sign-off, and b12 places it 0.076 ns from setup and 0.061 ns from hold.
