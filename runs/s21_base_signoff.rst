Run s21: whole sign-off of the first 1.4 base
=============================================

Run s21 signed off the first base of release 1.4, the 100 MHz grade rebuilt
with 64 clusters of 15 spares and a tie cell (flow/spare_cells.tcl), in a
clean clone at commit 41d91f3 with ``make g100-signoff
SIGNOFF_FLAGS=--record``. The clone's build folder was seeded with a scratch
build whose stage inputs have the same content as that commit's, so the
stages were not run again there (stages are redone on content, not dates).
The run took 34 minutes and ended::

    SIGNOFF PASS mitosis_cre_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.175 ns at ss (``cap_valid``), ``cap_ready`` +0.524 ns, hold
+0.037 ns at ff (``cap_data[11]``), shift setup +2.625 ns and shift hold
+0.096 ns, power 112.1 mW (estimate) and static drop 0.29 % (estimate).

Capture-port hold at ff
-----------------------

The table sets the flow's hold figure of each capture input on the final
layout (``make capture-paths``, the flow's own extraction) beside the
sign-off's figure of the same input (its func timing at ff). It was written
by ``scripts/capture_hold_table.py`` from the two reports::

    input           flow_ns signoff_ns  gap_ps
    cap_data[11]      0.057     0.0370    20.0
    cap_data[16]      0.059     0.0384    20.6
    cap_data[19]      0.060     0.0390    21.0
    cap_data[12]      0.060     0.0392    20.8
    cap_data[9]       0.060     0.0397    20.3
    cap_data[6]       0.061     0.0399    21.1
    cap_data[3]       0.060     0.0400    20.0
    cap_data[18]      0.062     0.0409    21.1
    cap_data[22]      0.063     0.0413    21.7
    cap_data[4]       0.060     0.0415    18.5
    cap_data[23]      0.062     0.0419    20.1
    cap_data[8]       0.063     0.0422    20.8
    cap_data[10]      0.064     0.0423    21.7
    cap_data[0]       0.064     0.0428    21.2
    cap_data[7]       0.064     0.0435    20.5
    cap_data[26]      0.064     0.0441    19.9
    cap_data[5]       0.065     0.0452    19.8
    cap_data[20]      0.065     0.0457    19.3
    cap_valid         0.061     0.0458    15.2
    cap_data[13]      0.068     0.0459    22.1
    cap_data[14]      0.067     0.0461    20.9
    cap_data[15]      0.064     0.0464    17.6
    cap_data[17]      0.064     0.0467    17.3
    cap_data[1]       0.068     0.0471    20.9
    cap_data[27]      0.068     0.0477    20.3
    cap_data[2]       0.071     0.0479    23.1
    cap_data[25]      0.068     0.0484    19.6
    cap_data[24]      0.068     0.0496    18.4
    cap_data[21]      0.068     0.0498    18.2
    cap_data[28]      0.073     0.0528    20.2
    worst sign-off hold 0.0370 ns, worst flow hold 0.057 ns, gap 15.2 to 23.1 ps

The sign-off reads every input 15 to 23 ps lower than the flow. Release 1.3
delayed an input only below 0.02 ns on the flow's timing, so an input at
+0.021 ns in the flow could fail at sign-off. The trigger was raised to
0.03 ns (flow/settings_mitosis_cre_100.tcl), which keeps 7 ps of the largest
gap in hand. That changes the base, so run s21 is superseded by run s24 on
the base with the new trigger. Its figures stay in this record, and
``runs/signoff.csv`` was written again by run s24.

What else was run
-----------------

``make g100-checks`` ran on this base up to the IHP hand-off case and
reported no failure, and was stopped when the trigger changed. The sign-off
of the CLEAR change on this base (run s22) failed its design check on 17
bench runs against the sign-off's limit of twelve, and run s23 was stopped
when the base changed (record *s25: whole sign-off of the CLEAR change*,
section Earlier tries).
