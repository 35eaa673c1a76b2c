=============================
Mitosis-CRE integration notes
=============================

Mitosis-CRE is delivered as one hard block for sky130 (sky130_fd_sc_hd) with
its eight SRAM macros inside, and as an IHP SG13G2 reference netlist built
from the same RTL. This guide lists what you receive, how each file was made
and checked, and what your top level must provide. The ports and registers
are given in the *Mitosis-CRE interface* document, and the design in the
*Mitosis-CRE specification*. The figures below come from the release run
named in the README, unless another run is named.

Hand-off files
==============

``make handoff`` writes the views of the 1.0 final layout into
``build/handoff``, and ``make signoff`` adds the IHP reference files and runs
every check in the table. Release 1.1 comes as the same set of files for the
1.1 layout in ``build/eco/handoff`` (``make eco-handoff``), with its IHP
reference in ``build/eco/synth_ihp``. Both levels have the same ports, pins,
outline and keep-outs, and every check in the table runs on each. The 1.1
block differs from 1.0 only in the FIRST_ERROR register and in the lengths
of two scan chains (see Scan). Release 1.2 adds a 100 MHz grade of the 1.1
block with views of its own, and section The 100 MHz grade gives what your top
changes to use it. Release 1.4 builds the grade again with spare cells and
adds a change of it in metal alone (section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Contents and how it is made
     - Check
   * - ``mitosis_cre.gds``
     - Layout with the kit's cells and SRAMs, pin shapes on the pin and
       label datatypes
     - Sign-off DRC and LVS. ``make abstract-check`` compares its pins and
       outline with the LEF and the final DEF.
   * - ``mitosis_cre.lef``
     - Abstract of the final layout. The router's abstract gives the pins
       and antenna data, and ``scripts/abstract_lef.py`` replaces its
       obstructions with full cover of li1 to met4 and of met5 between the
       supply straps, cut open around each pin.
     - ``make abstract-check`` (outline, every pin's name, direction, layer,
       side and shapes, obstruction cover) and ``make abstract-read`` (reads
       after the kit's technology and cell LEF with no warning). Each fails
       on a damaged copy (``-case`` targets).
   * - ``mitosis_cre.v``
     - Final netlist with scan, clock tree and repair cells. Fill, tap and
       decap cells are left out.
     - ``make equivalence-final`` proves the netlist of the final layout
       equal to the RTL with scan held off. The sign-off gate-level runs use
       the same netlist.
   * - ``mitosis_cre_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the final layout from OpenROAD's extraction with the
       kit's max, nominal and min rules
     - Setup read through the ss SPEF and hold through the ff SPEF, with
       the hand-off constraints, equal the sign-off figures
       (``make handoff-sdc-check``).
   * - ``mitosis_cre_func_ss.sdc``, ``_func_ff.sdc``,
       ``mitosis_cre_shift_ss.sdc``, ``_shift_ff.sdc``
     - Constraints of each mode at ss and at ff, written from the final
       layout after the clock tree, with every port delay as a number
       against its clock
     - ``make handoff-sdc-check``: no unmatched name or ignored command, no
       unconstrained endpoint other than those that only a macro reaches
       whose every clock pin the mode holds at a constant (revision B's
       512 read data flops in shift), nothing sourced, and a worst setup
       slack at ss and a worst hold slack at ff within 10 ps of the
       sign-off's
   * - ``mitosis_cre_model.sdc``
     - The functional constraints at ss without ``set_driving_cell``, from
       which the block timing models were written
     - Read by ``make liberty-check`` for the flat figures
   * - ``mitosis_cre_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Block timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
       each written in a session with only its corner loaded
     - ``make liberty-check`` compares every port arc, with your derate on
       the clock-to-output arcs, with flat timing of the netlist and SPEF at
       the same corner (20 ps), and loads each model in the timing tool. ``make liberty-synth`` loads each in synthesis.
   * - ``mitosis_cre_ihp.v``
     - IHP SG13G2 reference netlist, synthesized at slow_1p08V_125C
     - No sky130 cell in it, and sign-off's function and logic checks
   * - ``mitosis_cre_ihp_timing_slow.rpt``
     - Its post-synthesis timing at slow_1p08V_125C with ``clk`` at 12.5 ns:
       clocks, setup summary, endpoint summary per group, worst paths and
       worst endpoints
     - ``make ihp-check`` fails on negative setup slack
   * - ``mitosis_cre_result_streams.rpt``
     - Result streams of the final sky130 netlist and the IHP netlist under
       the top-level testbench
     - Every transfer must be identical, cycle for cycle

Constraints
===========

The hand-off constraints hold the specification's budgets in the form that
your timing tool reads directly. There is one file for each mode and corner:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Use
   * - ``mitosis_cre_func_ss.sdc``
     - functional
     - setup at ss_100C_1v60
   * - ``mitosis_cre_func_ff.sdc``
     - functional
     - hold at ff_n40C_1v95
   * - ``mitosis_cre_shift_ss.sdc``
     - scan shift
     - setup at ss_100C_1v60
   * - ``mitosis_cre_shift_ff.sdc``
     - scan shift
     - hold at ff_n40C_1v95

These files replace ``mitosis_cre_func.sdc`` and ``mitosis_cre_shift.sdc``
of release 1.0, which were resolved at ss only, and ``make handoff`` removes
the two old names from the folder. Time setup with the ss file and hold with
the ff file of the same mode.

Each port delay is measured in the block from the mean arrival of the clock
at the block's port registers. In the hand-off SDC that reference is already
resolved with the clock arrivals of the file's own corner, so the 8.1 ns
budget of ``cap_data`` reads 11.83 ns of input delay at ss and 9.50 ns at
ff, the budget plus the block's mean clock latency at that corner. Set the
same clocks at your top, propagated, and your own paths to the block's ports
will be timed against the right edge. The ss numbers do not serve hold at
ff, because their ``-min`` values are about 2 ns too large. Read with the ss
file, hold at ff gives -2.13 ns in the functional mode, against +0.124 ns
with the ff file.

Against its reference pin, an output check earns credit for the clock path
that the launching register shares with the reference register. A plain
number cannot carry that credit, so each output delay in these files holds
its own port's credit at that corner, 62 to 141 ps at ss and up to 54 ps at
ff on the release layout. Every port then reads the worst slack that it
reads against the pin, and ``make handoff`` stops if one does not. Input
delays take no credit.

``make handoff-sdc-check`` reads each file in a session of its own with the
hand-off netlist and the Liberty and SPEF of the file's corner. On the
release layout it gave these worst slacks (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss
     - Sign-off
     - Hold at ff
     - Sign-off
   * - func
     - +1.0568
     - +1.0568
     - +0.1240
     - +0.1240
   * - shift
     - +2.4017
     - +2.4026
     - +0.1240
     - +0.1240

The check fails if the sign-off report has no figure for the mode and
corner. ``make handoff-sdc-check-case`` writes five bad copies, each of which
must fail on its own item: constraints that source their port delays from a
second file, the ss numbers read at ff, one output's ``-min`` delay moved by
0.5 ns, a sign-off report without its functional hold figures, and the shift
constraints at ss without ``scan_in[0]``'s delays, whose first flop no
stopped macro reaches. To check another layout, set ``HANDOFF_DIR``, ``SIGNOFF_REPORT`` or
``BUILD`` on the make command line.

The functional SDC holds ``scan_en`` and ``scan_mode`` at 0. The shift SDC
holds both at 1 and clocks ``clk`` and ``ring_clk`` at 50 ns in phase.

Block timing models
===================

Each model holds setup and hold arcs from every input to ``clk`` or
``ring_clk``, clock-to-output arcs, pin capacitances and the ports' maximum
transition. The models were written from the functional constraints at ss
without ``set_driving_cell``, so their arcs do not count a port driver. No
port delay enters a model, so the ss file serves every corner.

The clock-to-output arcs carry no on-chip variation, and the setup and hold
arcs already contain the 5 % derate of the block's own paths. Apply the
specification's 5 % at your top as a cell-delay derate that covers the
block's instance, for example (with ``u_cre`` for your instance):

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_cre]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_cre]

A design-wide ``set_timing_derate`` on cell delays does the same. Do not
derate the block's checks (``-cell_check``). The arcs are left bare because
your top applies the same 5 % to every cell, the block included, and a model
that carried it too would count the variation twice (about 0.26 ns on a
5 ns clock-to-output arc at ss). The setup and hold arcs are checks, which a
cell-delay derate leaves alone, so they keep the variation of the paths
inside the block.

``make liberty-check`` compares each model on that same footing with flat
timing of the netlist and SPEF with the derates of the constraints. Each
clock-to-output arc is multiplied by the design-wide cell derate of
``mitosis_cre_model.sdc`` (1.05 late, 0.95 early), and each setup and hold
arc is taken as it stands. The largest differences per arc kind, model less
flat, from ``make liberty-check`` on the hand-off views of the release
layout, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ss
     - 2.5 ps
     - 31.1 ps (``cap_valid``, explained below), otherwise within 20 ps
     - 12.4 ps
     - 1.4 ps
   * - tt
     - 2.1 ps
     - 15.3 ps
     - 3.1 ps
     - -0.7 ps
   * - ff
     - 2.1 ps
     - 8.9 ps
     - 2.3 ps
     - -0.5 ps

The hold arc of ``cap_valid`` at ss is 31 ps larger than flat timing in
OpenSTA. The model is written by the router's timer, which gives the
``a22o_1`` at the end of that input's 31-load net 29 ps less delay than
OpenSTA does, so the model errs on the safe side for hold. The check accepts
this arc up to 40 ps and prints the reason. The setup arcs of ``rst_n`` and
``ring_rst_n`` are not compared, because their flat paths end on a maximum
delay with no capture edge.

The SRAMs have a typical Liberty view only. Every figure on a path through a
macro, in the models and in the sign-off, rests on that view with a 10 %
derate and is an estimate.

Placement and supplies
======================

The die is 2,941.24 x 1,961.12 um (3:2) and the core runs from
(15.64, 10.88) to (2,925.60, 1,950.24) um. Pins are reached from outside the
die edge only:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span along the edge (um)
     - Ports
   * - West
     - met3
     - y 472.26 to 1,484.10
     - ``cap_*``, ``scan_*``
   * - East
     - met3
     - y 907.46 to 1,481.38
     - ``res_*``
   * - South
     - met2
     - x 1,280.87 to 1,378.85
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``

The block routes signals on met1 to met4, so these layers are blocked over
the whole die. Its supply nets are ``VDD`` and ``VSS``:

- met4 carries vertical straps of 1.6 um at a 27.14 um pitch for each net,
  107 of each, which stop at the two SRAM rows and their halos. Treat met4 as
  blocked.
- met5 carries horizontal straps of 1.6 um from the west to the east edge,
  71 of each net, with VSS centred at y = 24.48 + k x 27.2 um and VDD at
  y = 38.08 + k x 27.2 um. Each strap is a pin. The LEF blocks met5 between
  the straps.

Feed the straps at both ends, on the west and east edges, because the
sign-off's drop analysis takes its sources there. Your met5 wires may meet
the block only in line with a strap, at the die edge, and never cross the
straps. The block's own static drop was 0.25 % (4.4 mV) in run s09, with
3 mW per active macro. The specification's 3 % limit is shared between the
levels, so your grid up to the strap ends may drop at most the rest.

Clocks and resets
=================

``clk`` runs at 80 MHz at most (100 MHz in the grade) and ``ring_clk`` at
20 MHz at most, with no phase relation in functional mode. Either clock may run
slower than rated, provided a ring_clk period lasts at least four clk periods.
The mean clock
latency inside the 1.0 block at ss is 3.55 ns for ``clk`` and 1.95 ns for
``ring_clk``, with 0.21 ns of skew (run s09). Balance the block's clock pins as
sinks with that latency.

Both clocks must run while a reset is held. Each reset pin must stay low for
at least 8 ``ring_clk`` cycles (400 ns), alone or together with the other.
Each pin passes through a two-flop synchronizer in its own domain, so the
domain enters and leaves reset on the second or third rising edge of its
clock after the pin changes.

After power-on, and until that edge, the flops of the domain hold random
values. ``cap_ready``, ``res_valid``, ``res_data``, ``res_index`` and every
``ring_out_*`` output are then undefined and can be high. Hold the front-end,
the result consumer and the ring neighbour in reset, or let them ignore the
block, until the third rising edge of each clock after the reset pins fall.

While the core is in reset, ``cap_ready`` and ``res_valid`` are 0, and the
ring answers core-side frames with error = 1. While the ring is in reset,
``ring_out_valid`` is 0 and frames that pass the block are lost. After the
core reset ends, core-side frames are still answered with error = 1 until
STATUS.CORE_RESET reads 0, which takes up to 1 ``clk`` and 3 ``ring_clk``
cycles. The *Mitosis-CRE interface* document (Resets) gives the full table.

Scan
====

``scan_mode`` and ``scan_en`` must be 0 in functional mode. For shift, set
both to 1 and clock ``clk`` and ``ring_clk`` together at 50 ns. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` with 814 or 815 flops each
in release 1.0. They are stitched by placement, so their order follows the
layout and is listed in the layout's chain report
(``build/place/scan_chains.txt``). Release 1.1 adds ten flops to each of
chains 6 and 7, which then hold 825 flops each, so a full shift takes 825
``clk`` cycles instead of 815 (``build/eco/final/scan_chains.txt``). Where
a chain passes from ``ring_clk`` flops to ``clk`` flops it goes through a
lockup latch. ``scan_mode`` = 1 takes both resets straight from their pins,
and ``scan_en`` = 1 opens every clock gate. ``make scan-shift-check`` flushes every chain of
the final netlist in the simulator.


The 100 MHz grade
=================

Release 1.2 added the 100 MHz grade, level ``mitosis_cre_100``, with the
function of release 1.1 and the same ports, pins, pin order and outline,
implemented anew from synthesis at 10 ns. Release 1.2 did not sign it off,
because its capture port missed setup at ss by 0.123 ns (run s16). Release
1.3 changes the grade's ingress so that every capture input reaches one flop,
rebuilds the grade from synthesis, and signs it off (*Mitosis-CRE
specification*, sections Timing budgets and Release 1.3 grade). Release 1.4
replaces the 1.3 views with those of its base (section Release 1.4). The 1.2
grade stays at its release commit and is replaced.

The capture port behaves exactly as in release 1.1 at its pins, cycle for
cycle, so nothing at your front-end changes. Inside the block the grade's
netlist differs from 1.1 in the ingress (``cap_valid_reg`` and
``cap_ready_last`` in place of the ``in_valid`` flop, ``in_data`` loaded on
``cap_ready_reg``), and so does its IHP reference netlist. ``make
g100-handoff`` writes its views to ``build/g100/handoff``. At 80 MHz, release
1.1 stays the release to use.

Changes at your top
-------------------

To use the grade in place of release 1.1, change the clk period in the
functional mode and swap the views. Everything else stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.1
     - 100 MHz grade
   * - ``clk`` in func
     - 12.5 ns
     - 10 ns
   * - ``clk`` in shift, ``ring_clk`` in both modes
     - 50 ns
     - 50 ns
   * - Capture port budget outside
     - 8.1 ns
     - 8.1 ns
   * - Result port budget outside
     - 5.6 ns
     - 5.6 ns
   * - Ring port budget outside
     - 20 ns
     - 20 ns
   * - Bound between ``clk`` and ``ring_clk``
     - 12.5 ns
     - 12.5 ns
   * - Scan ports in func, outside
     - 5.0 ns
     - 4.0 ns
   * - Clock latency and port delays in the hand-off SDC
     - From the 1.1 views
     - From the grade's views

The port budgets stay the same in nanoseconds, so your front-end's capture
path and your result consumer need no change. Take the grade's clock latency
from its own hand-off SDC and models, not from the 1.0 figures in Clocks and
resets, because its netlist, placement and clock tree are new. The same holds
for the scan chains, whose order and lengths are in the grade's own chain
report. Apply the 5 % cell-delay derate to the block as described in Block
timing models.

Views of the grade
------------------

The grade's folder holds the same files as release 1.1 (see Hand-off files),
written from the grade's layout:

- ``mitosis_cre.gds``, the grade's own layout
- ``mitosis_cre.lef``, equal to the 1.1 abstract in size and in every pin's
  name, direction, layer and shapes
- ``mitosis_cre.v``, the final netlist
- SPEF at ss, tt and ff
- SDC for each mode at ss and ff, and the model SDC
- Liberty models at ss, tt and ff

The grade has an IHP reference netlist of its own, because its RTL differs
from release 1.1 in the ingress, where ``cap_valid`` and ``cap_ready`` are
registered apart and ``in_valid`` is their AND. Its netlist therefore differs
from the 1.1 IHP netlist in the ingress. Like the 1.1 reference, it is
synthesized for slow_1p08V_125C with ``clk`` at 12.5 ns and is not timed at
10 ns. ``make g100-ihp`` builds it in ``build/g100/synth_ihp`` and fails if
the netlist holds a sky130 cell or misses setup at 80 MHz (+1.284 ns after
synthesis). ``make g100-ihp-checks`` runs its function and logic sign-off and
its early check with ``signoff/mitosis_cre_100_ihp.toml``. The grade's result
streams report compares the grade's final netlist with this netlist, and
``make g100-streams-release-1-1`` compares it with the 1.1 IHP netlist as
well, so that you can see that the change leaves the result streams as they
were at release 1.1.

The grade's hand-off constraints count the port budgets from the same
reference registers as its sign-off (``make handoff-references``, the first
of the grade's checks). The hand-off session would otherwise pick its own
register nearest the mean clock arrival, and the figure of ``cap_ready``
depends on how much clock path that register shares with ``cap_ready_reg``.
``cap_ready_reg`` is clocked about 0.2 ns ahead of its leaf, so ``cap_ready``
keeps +0.528 ns at ss at sign-off and +0.255 ns in the project's own path
report, which takes another reference register (runs s19 and g17). If your top
counts the capture port's 8.1 ns from another point of the block's tree,
expect the lower figure.

``make g100-abstract-compare`` compares the grade's LEF with the 1.1 LEF
(size, and every pin's name, direction, layer and shapes) and fails on a bad
copy that moves ``cap_valid`` by 5 um and puts ``res_data[0]`` on met4. ``make
g100-checks`` runs on the grade the project checks that run on 1.0, so its
models, hand-off constraints, abstract, final netlist and scan chains are
checked in the same way as the 1.0 views, and it adds the abstract comparison,
the floorplan check's moved-macro case, the result streams against the 1.1
IHP netlist and the capture-port path report. On the release 1.3 layout (run
g17, signed off in run s19) every one of them passed: the abstract comparison
(202 pins, 626 shapes the same), the hand-off SDC check within 1.3 ps of run
s19 at ss and ff, the block models (776 arcs within 20 ps of flat timing), the
final-netlist proof, clock gating (ingress 201 of 201 flops), the SRAM address
slew (worst 0.0379 ns), the scan flush of 8 chains of 817 to 818 flops, and the
result streams, cycle for cycle equal to those of the grade's own and the 1.1
IHP netlists.


Release 1.4
===========

Release 1.4 builds the 100 MHz grade again from the RTL of release 1.3 as a
base with spare cells, and replaces the 1.3 grade, which stays buildable at
its release commit (52a60ca, release run s20). The base has the function,
ports, pins, pin order, outline and port budgets of the 1.3 grade, so your
top takes its views in place of the 1.3 views with no other change. Releases
1.0 and 1.1 are unchanged.

On the same base, release 1.4 also brings a change in metal alone, the level
``mitosis_cre_100_meco``, in which a CLEAR also clears DISCARD_COUNT and
BURST_COUNT. You use either the base or the change.

The base
--------

``make g100-handoff`` writes the base's views to ``build/g100/handoff``, with
the same files as for the 1.3 grade (section Views of the grade). Its
netlist, placement, clock tree and scan chains are its own. The base holds
960 spare cells in 64 clusters, each with a tie cell of its own. The spares
lie inside the block under its obstructions, and none of them reaches a pin.
Each spare flop is clocked from a unit's gated clock and sits on a scan
chain, where it shifts like any other flop. In functional mode it loads 0
and drives only the next flop of its chain. The 8 chains hold 825 or 826
flops each, the 64 spare flops included, so a full shift takes 826 ``clk``
cycles. Take the order from the base's chain report.

The base was signed off in run s24 with setup +0.049 ns at ss and hold
+0.043 ns at ff, both on capture inputs, and ``cap_ready`` at +0.539 ns. Its
mean clock latency at ss is 3.764 ns, with a clock skew of 0.383 ns and a
port skew of 0.197 ns, against 3.621, 0.245 and 0.150 ns in release 1.3.
The capture-port step now delays six capture inputs for hold, so the port's
smaller margin lies on the setup side. ``make g100-checks`` passed on the
base, with the scan flush of 8 chains of 6,603 flops and the result streams
against the grade's own IHP reference (+1.284 ns at IHP slow) and the 1.1
IHP netlist.

The *Mitosis-CRE spare cells* lists every spare with its cluster, kind,
cell, instance and place, and marks the spares that the change connected.
You need it only for a later change of the block in metal alone. The
*Mitosis-CRE specification* (section Spare cells) gives the count, the mix
and the rules behind them.

Register behaviour of the change
--------------------------------

In the change a CLEAR write marks all chains fresh and all peak entries
invalid, as before, and also sets DISCARD_COUNT and BURST_COUNT to 0 in the
same clk cycle. A burst that completes or a sample that is discarded in that
cycle is not counted. Every other register, the ring side and the crossing
of CLEAR are as in the base. If your software uses BURST_COUNT as a count
since core reset, read it before each CLEAR. The *Mitosis-CRE interface*
(section Counters) gives the rules.

Changes at your top for the change
----------------------------------

The change keeps every cell of the base where it is and connects spares in
metal alone, so your floorplan does not change. Swap the views that the new
wiring changes.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - Base
     - Change
   * - Ports, pins, pin order, outline
     - Those of the 1.3 grade
     - The base's, held by the sign-off's frozen group
   * - Abstract (LEF)
     - ``build/g100/handoff``
     - The base's pins and outline. Use either file.
   * - Netlist, DEF, GDS
     - ``build/g100/handoff``
     - New, in ``build/meco/handoff`` (``make meco-handoff``)
   * - SPEF, SDC, Liberty models
     - ``build/g100/handoff``
     - New, in ``build/meco/handoff``
   * - Clock tree, scan chains
     - The base's
     - The base's, unchanged
   * - IHP reference
     - The grade's, ``build/g100/synth_ihp``
     - Its own, from the 1.4 RTL, in ``build/meco/synth_ihp`` (``make
       meco-ihp``), with its function and logic sign-off (``make
       meco-ihp-checks``)
   * - Clocks and port budgets
     - 10 ns, 8.1 ns capture, 5.6 ns result
     - The same

Time the change with its own hand-off SDC, SPEF and models, because the
changed nets alter paths through the ingress and the register bridge. Its
clock nets are held as they were, so its clock latency is the base's.

The change was signed off in run s25 with setup +0.050 ns at ss and hold
+0.043 ns at ff, both on capture inputs as on the base, and shift setup
+1.572 ns on the path from ``rst_n`` through the new OR2 to the ingress
gate. Its mean clock latency at ss is 3.765 ns, with the base's clock and
port skew (0.383 and 0.197 ns), and its power in the workload is 112.5 mW
(estimate). Its final netlist is proved equal to the synthesized netlist of
the 1.4 RTL at every output, register and macro input.

``make meco-checks`` then ran the project's checks on the change's views.
The final-netlist proof, the clock-gating, abstract, hand-off constraint and
block model checks, the scan flush of 8 chains of 6,603 flops, and the
four-state check of the control outputs passed, each with its bad case. The
result streams of the final netlist are identical, cycle for cycle, to those
of the change's own IHP netlist (+0.921 ns at IHP slow, no sky130 cell) in
the ``workload`` run and in ``random`` with seed 1. The capture-port path
report after the change reads the capture inputs' hold at ff at +0.064 ns on
``cap_data[16]`` on the flow's timing, as on the base. The SRAM address slew
check first found no report, because the change's final stage at commit
51bd451 wrote none. The stage writes one since commit fd0f675, with the
final DEF and netlist unchanged, and the check then passed (140 pins, worst
0.0378 ns at ss). The IHP reference passed the sign-off's function and logic
groups and its early check (``make meco-ihp-checks``).

No check compares the change's LEF with the base's LEF file. The sign-off
holds the ports, pins and outline of the change to the base's final DEF
instead.


Release 1.5: revision B
=======================

Revision B, the level ``mitosis_cre_100_lp``, is an all-layer revision of
the 100 MHz grade. It has the function of the 1.4 change at every port and
register, and clocks each SRAM port only in the cycles that use it. Release
1.6 rebuilds it with two rules mended, for the samples transferred as the
engine stops and for the ring node's held response (*Mitosis-CRE
interface*, sections Framing and Frames), which the 1.4 levels keep. You use it in place of the 1.4 base or change. Its pins, pin order,
outline, port budgets, clocks and modes are those of the base, so your
floorplan and constraints stay as they are.

Changes at your top for revision B
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Item
     - 1.4 base or change
     - Revision B
   * - Ports, pins, pin order, outline
     - Those of the 1.3 grade
     - The same; ``make lp-abstract-compare`` holds its abstract to the
       base's
   * - Netlist, DEF, GDS, LEF
     - ``build/g100/handoff``, ``build/meco/handoff``
     - New, in ``build/lp/handoff`` (``make lp-handoff``)
   * - SPEF, SDC, Liberty models
     - ``build/g100/handoff``, ``build/meco/handoff``
     - New, in ``build/lp/handoff``
   * - Clock tree, scan chains
     - The base's
     - Its own. Take the chain order from its chain report
       (``build/lp/place/scan_chains.txt``)
   * - IHP reference
     - The grade's or the change's
     - Its own, from the revision B RTL, in ``build/lp/synth_ihp`` (``make
       lp-ihp``), with its function and logic sign-off (``make
       lp-ihp-checks``)
   * - Registers
     - 1.4 change: CLEAR also clears DISCARD_COUNT and BURST_COUNT
     - As the 1.4 change
   * - Samples at a stop, two core-side frames at once
     - Samples transferred after the stop or waiting in the skid buffer are
       lost; two core-side frames can keep each other from being served, so
       keep one in flight at a time
     - Every transferred sample is processed; both frames are served
   * - Clocks and port budgets
     - 10 ns, 8.1 ns capture, 5.6 ns result
     - The same

Time revision B with its own hand-off SDC, SPEF and models, because its
netlist, placement and clock tree are new.

Memories inside the block
-------------------------

Each memory port's clock passes only the edge that samples a request, and
each port's read data flops load only at the edge after it, so read data now
holds until the port's next request instead of for one cycle. Nothing at the
ports changes, because the units read the data only in the cycle after the
request. In scan shift no memory clock passes an edge, so a shift never
writes or reads a memory, while every flop, the read data flops included,
shifts as before. If your test program relies on memory contents across a
shift, note that revision B leaves them as they were, where the released
levels could write whatever request the shifting flops held.

Power of revision B
-------------------

.. list-table:: Power at 100 MHz, tt_025C_1v80 (estimates, typical-only SRAM views)
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - 1.4 base
     - Revision B
     - Source
   * - Workload, sign-off figure with 3 mW for each macro
     - 112.5 mW (run s24)
     - 75.06 mW (run s33)
     - the sign-off's ``power_mw``
   * - Workload, Liberty power
     - 88.52 mW
     - 51.06 mW
     - the sign-off, less its 24 mW allowance
   * - Idle (engine stopped, no samples, ring quiet), Liberty power
     - 47.99 mW
     - 3.74 mW
     - the project's power report on a simulation of the final netlist
       (``make power-idle``, ``make lp-power-idle``)

The sign-off adds 3 mW for each macro in its power figure and in its drop
analysis, so an idle figure read through it never falls below 24 mW. Budget
your supply for revision B from the Liberty figures and add the allowance
only where your own analysis asks for it. Its static drop is 0.24 % (4.3 mV)
with the allowance included (run s33).

Revision B of release 1.6 was signed off under ``--release`` in run s33 with
setup +0.076 ns at ss and hold +0.061 ns at ff, both on capture inputs, and
in shift setup +2.372 ns and recovery from ``rst_n`` +2.431 ns. Its mean
clock latency at ss is 3.761 ns, with a clock skew of 0.426 ns and a port
skew of 0.224 ns, against 3.764, 0.383 and 0.197 ns on the base. Its 8 scan
chains hold 827 or 828 flops each, the 64 spare flops and the 16 request
flops of the memory wrappers included, so a full shift takes 828 ``clk``
cycles. The same layout signed off at 80 MHz against the 1.0 limits is the
level ``mitosis_cre_lp`` (run s32, and under ``--release`` in run s34), for a top that runs it at
80 MHz.

Output hold against the reference register
------------------------------------------

The hand-off constraints, like the layout flow's timer, count an output's
hold against the budgets' reference register at its late clock arrival less
the clock path that the output's register shares with it; the sign-off's
timer counts the reference register's early arrival. On revision B of
release 1.5 the reference register was a read data flop behind a memory
output gate, and the two read an output's hold up to 0.12 ns apart (run
record h01). On the layout of release 1.6 the sign-off takes DFT flops as
its reference registers (``u_dft.twiddle_even[6]`` at ss,
``u_dft.twiddle_even[29]`` at ff), and the hand-off constraints read the
sign-off's worst hold at ff within 0.1 ps. Time the outputs with the hand-off
constraints. Revision B's layout carries one buffer of the output hold step
ahead of ``cap_ready``'s port buffer, which reads +0.232 ns of hold at ff and
+0.472 ns of setup at ss at sign-off (run s33).

