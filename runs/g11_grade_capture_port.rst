Runs g11 to g17: the grade's capture port after the RTL change
===============================================================

Release 1.3 changes the grade's ingress so that every capture input reaches
one flop (the *Mitosis-CRE specification*, section Release 1.3 grade). Runs
g11 to g17 built the grade from synthesis at 10 ns with that RTL and the 1.2
outline, pins, macro positions and tree settings, each in a working copy of
the repository with a build folder of its own, and timed the capture port
with ``make g100-capture-paths``. Slacks are the flow's own, on its
extraction, unless a row says sign-off. The clkbuf_16 that release 1.2 put in
front of the capture registers was left out from run g11 on.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 12 34

   * - Run
     - Sources
     - Setup, final
     - Hold, final
     - Utilization
     - Capture port
   * - g11
     - eb6a1cc and the first capture-port step, uncommitted
     - -0.072
     - +0.060
     - 47 %
     - Two hold buffers on every ``cap_data`` path, -0.072 at ss
       (``cap_data[18]``), ``cap_ready`` -0.029
   * - g12
     - f3b8b1b
     - +0.192
     - +0.036
     - 47 %
     - Met, ``cap_ready`` +0.071 with its cells shrunk by hold repair
   * - g13
     - f3b8b1b, cells held, sdfrtp_4, uncommitted
     - +0.065
     - +0.044
     - 47 %
     - ``cap_ready`` -0.032 in the path report (sdfrtp_4)
   * - g14
     - g13 with sdfrtp_1, uncommitted
     - -0.130
     - +0.041
     - 46 %
     - ``cap_valid`` -0.130, its buf_1 driving 170 um of wire
   * - g15
     - 3be0e5b
     - +0.054
     - +0.042
     - 47 %
     - Met, worst +0.147 at ss and +0.055 at ff, ``cap_ready`` +0.299

The first attempt before run g11 stopped at placement. ``cap_valid_reg`` has
no other input than ``cap_valid``, and in shift the functional inputs carry
no clock, so its D pin had no constrained path and the placement's constraint
check stopped the run. The grade's shift constraints
(``constraints/mitosis_cre_100_shift.sdc``) now clock ``cap_valid`` at the port
in shift, under the same one-period bound and dropped hold check as the other
functional inputs.

Run g11: repair pads the capture paths
--------------------------------------

The step that was to keep the capture paths from repair followed each input
only through cells with an output named X, so it stopped at the inverter of
the ``in_data`` load mux and held one net of each ``cap_data`` path. The
flow's hold repair then put a clkbuf_1 and a buf_1 on each of them, 0.33 ns
at ss::

    cap_data[18] (in)                          11.951
    input5921/X (sky130_fd_sc_hd__buf_6)        12.181
    _40055_/Y (sky130_fd_sc_hd__clkinv_4)       12.239
    _40057_/Y (sky130_fd_sc_hd__o21ai_2)        12.324
    hold11789/X (sky130_fd_sc_hd__clkbuf_1)     12.494
    hold14984/X (sky130_fd_sc_hd__buf_1)        12.652
    -0.072   slack (VIOLATED)

``cap_ready`` left an sdfrtp_1 (0.731 ns from clock to output at ss) through
two inverters to a buf_8, and missed by 0.029 ns. The step also ran at the
80 MHz level's settings by mistake, because the constraints set a variable of
the same name (``capture_inputs``). The setting was renamed
(``capture_hold_ports``) before any change was committed, and 1.0 and 1.1 were
rebuilt from synthesis with the committed scripts: their netlists and DEFs are
byte for byte those of the build from which run s17's DEFs were found equal.

Run g12: paths held, ``cap_ready`` at its pin
---------------------------------------------

The step now follows each input to its flop through any cell and holds all
89 nets from repair. Only ``cap_valid`` was short of the 0.02 ns margin at ff
(+0.013 ns after the tree) and got one buf_1. ``cap_ready_reg`` was moved to
its pin, driving only a buf_8 port buffer and a buf_4 for its other loads.
Setup and hold met at every corner, and a sign-off run of the groups slack,
electrical, clocks, constrained, corners, sdc and exceptions on this layout
passed them all. Its slack check failed only because the pending row of
release 1.2 no longer covered any miss, and that row was removed. But hold
repair had shrunk the cells on the ``cap_ready`` path back to an sdfrtp_1 and
a clkbuf_1, padding the output's hold at ff to 0.15 ns, and had grown the
``cap_valid`` hold buffer to a buf_8.

Runs g13 and g14: cells held
----------------------------

Holding the cells as well as the nets kept the strong driver, but the sdfrtp_4
is slower than the sdfrtp_1 at ss when it drives one buffer (0.995 ns from
clock to a falling output), and ``cap_ready`` read -0.032 ns in the path
report. Timing the g13 layout with each register and port buffer size in
turn gave at ss:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Register
     - buf_4
     - buf_8
     - buf_16
   * - sdfrtp_1
     - +0.156
     - +0.158
     - +0.075
   * - sdfrtp_2
     - +0.102
     - +0.128
     - +0.070
   * - sdfrtp_4
     - -0.063
     - -0.032
     - -0.073

Run g14 took the sdfrtp_1, and ``cap_valid`` then missed by 0.130 ns: its
buf_1, now held, sat next to the port buffer and drove the 170 um of wire to
``cap_valid_reg`` (0.412 ns, 0.374 ns of slew at ss).

Run g15: the release layout
---------------------------

The hold buffer now sits at the net's load, so that the port buffer drives the
wire. Every capture path met at both corners on the routed layout, and the ECO
stage left them alone, so the report after it is the same. The ECO stage
mended the one core miss at route (CORDIC, -0.063 ns) with setup repair.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Capture path, g15
     - Setup at ss
     - Hold at ff
     - Cells, data delay at ss and ff
   * - ``cap_valid`` to ``cap_valid_reg``
     - +0.147
     - +0.177
     - buf_4, buf_1; 0.517 and 0.198 ns
   * - ``cap_data`` to ``in_data``, worst of 29
     - +0.165 (``[25]``)
     - +0.055 (``[11]``)
     - buf_4, inv_2, o21ai_1; 0.39 to 0.48 and 0.13 to 0.17 ns
   * - ``cap_ready_reg`` to ``cap_ready``
     - +0.299
     - +0.138
     - sdfrtp_1, buf_8; 0.290 and 0.078 ns after the register

The clock share of each capture path (``clock_ns``) is 0.35 to 0.36 ns at ss
and 0.12 ns at ff, its OCV share 0.38 ns at ss and 0.14 ns at ff. Rebuilt in
the main build at commit b30965d, the grade's final DEF equals that of run
g15 byte for byte, and run s18 signed it off.

Run g16: cap_ready clocked early, dropped
-----------------------------------------

After run s18, the hand-off constraints check failed on the grade: the
hand-off session read ``cap_ready`` at +0.089 ns where the sign-off read
+0.384 ns, 69 ps below the sign-off's worst setup slack. Each session takes
as its reference the register nearest the mean clock arrival. The sign-off
took ``u_ref_mem1/rdata1_reg[3]``, whose clock shares the branch down to the
leaf ahead of the ingress's clock gate with ``cap_ready_reg`` and so earns
0.3 ns more reconvergence credit, and the hand-off session took
``u_dft.tag_read2[7]``, 0.4 ps further from the mean. Run g16 clocked
``cap_ready_reg`` from the input of its leaf buffer, 0.4 ns earlier, at commit
a2ef293 with settings that were never committed. In a sign-off run of the
slack, clocks, electrical, corners, constrained, sdc and exceptions groups it
failed the clock-pin slew at tt (154 ps against 150 on ``cap_ready_reg``), and
the output hold of ``cap_ready`` at ff fell to +0.010 ns in the hand-off view.
It was dropped.

The hand-off constraints were then written again on the sign-off's reference
registers (``make handoff-references``, now the first of the grade's checks).
The check still failed by 36.5 ps: against the same register, the router's
timer reads ``cap_ready`` at +0.123 ns where the sign-off's timer reads
+0.384 ns. The hand-off credits come from the router's timer, so the hand-off
views stay the more cautious of the two.

Run g17: cap_ready clocked early through a buffer of its own
------------------------------------------------------------

Run g17 (the flow of commit aad7f1f) takes ``cap_ready_reg`` off its leaf and clocks it
through a clkbuf_8 of its own, placed at the register and fed from the
leaf buffer's input net, about 0.2 ns ahead of the leaf. The register stays
within the sign-off's port-register window, so no clock offset is listed for
it, and listing one would take it out of that check. A sign-off run of the
slack, clocks, electrical, corners, constrained, sdc and exceptions groups
passed all of them (setup +0.171 ns at ss, hold +0.036 ns at ff, clock-pin slew
within 150 ps), and after ``make handoff-references`` the hand-off constraints
check passed at every mode and corner (setup 1.3 ps and hold 0.1 ps from the
sign-off figures in func).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Capture path, g17
     - Setup at ss
     - Hold at ff
     - Cells, data delay at ss and ff
   * - ``cap_valid`` to ``cap_valid_reg``
     - +0.171
     - above +0.052
     - buf_4, buf_1; 0.508 ns at ss
   * - ``cap_data`` to ``in_data``, worst of 29
     - +0.190 (``[28]``)
     - +0.052 (``[11]``)
     - buf_4, inv_2, o21ai_1; 0.38 to 0.47 and 0.14 to 0.17 ns
   * - ``cap_ready_reg`` to ``cap_ready``
     - +0.255
     - +0.084
     - sdfrtp_1, buf_8; 0.289 and 0.078 ns after the register

These are the project's own path report on the flow's extraction, whose
reference register differs again from the sign-off's. The routed layout and
the layout after the ECO stage give the same rows, because the ECO stage
touched no capture path. Against the run s18 layout, ``cap_ready`` moved from
+0.089 to +0.255 ns in this report, and the clock latency of the capture
inputs did not change. Run s19 signed off this layout.

While run g16 was being prepared, a grade check that depends on the layout
rebuilt the main build's grade from the tree stage with the g16 settings,
which were then in the working tree. Once the settings were reverted, ``make
g100-handoff`` rebuilt it again, and its final DEF has the SHA-256 that run s18
recorded (54b81419...).

Not done: no run tried the clock offset for ``in_valid`` that the plan allowed
as the other choice, because the registered ``cap_valid`` met with room at
the first placed run that held the paths (g12). No run put the clkbuf_16 back,
because hold at ff, not setup at ss, has the smaller margin.
