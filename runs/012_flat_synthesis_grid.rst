Run 012: flat synthesis, new macro row and power grid, placement
================================================================

This run took the closure changes as far as placement and judged them
there. Synthesis now flattens the design, the macro row is ordered by the
data flow, the power grid was redesigned from the budget in the
specification, every bare port gets a buffer, and the pin-dense padding is
set in every stage that legalizes. No clock tree, routing or sign-off run
followed, because placement missed setup by 128.9 ps and the IR estimate
stays above 3% on VSS.

Synthesis
---------

Flattening before coarse synthesis, without FSM recoding, and naming ABC's
cells after their nets (``autoname``) gave these counts (Yosys ``stat`` and
the netlist of each run):

==============================  ==================  =================
figure                          run 011 (kept       run 012 (flat)
                                hierarchy)
==============================  ==================  =================
cells after synthesis           95,523              87,051
tie cells                       9                   1
tie cells added before routing  1,159               12
flops without a net name        21 of 12,329        17 of 12,012
==============================  ==================  =================

Cells of the flat netlist by instance path (``autoname`` names each cell
after a net, so a cell on a net between units can be counted in either):

===============================  ======
unit                             cells
===============================  ======
``u_gather``                     19,539
``u_bin_dir``                    10,210
``u_update``                     9,040
``g_lane[0..2].u_lane``          26,298
``u_ingest``                     5,362
``u_hazard``                     3,505
``u_recip``                      2,281
``g_store[0..1]`` ports          5,077
``u_egress``                     1,203
``u_stripe``                     512
top level and ``u_reset``        4,020
===============================  ======

The cost showed at placement. Timing of the synthesized netlists without
wires (OpenSTA, slow corner, func constraints) explains it::

    hierarchy kept (run 011 script)     WNS  +45.8 ps  (u_gather queue counts)
    flat, no FSM recoding (this run)    WNS  -35.8 ps  TNS -187.9 ps (lane slope registers)
    flat, FSM recoding                  WNS  -26.2 ps  TNS  -82.4 ps
    flat, ABC run once per source file  WNS -359.2 ps  TNS -25,062.9 ps

ABC maps the flat design about 80 ps slower than the same logic mapped one
unit at a time. Cutting the flat network by the cells' source file for ABC
was far worse, because it splits each unit's logic from that of the
modules it instantiates and leaves 55,466 gates without a source to one
last call. The next step is to map each unit on its own, as before,
and flatten the mapped netlist afterwards, so that the names and constants
of the flat netlist come with the speed of the per-unit mapping.

Macro row and grid
------------------

The row is now B0, gather, B1, T1, lane 1, T0, lane 0, D0, hazard and
update, D1, lane 2, T2 and a 20 um strip (see the specification,
Floorplan). The lane operand registers sit one store width from the
hazard channel. The stacked tables stand a halo apart, and every origin sits
on the site and M4 track grid. ``make place-picture`` drew
``012_placement.png`` (placement density; the macros are the outlined
columns).

The grid's first form, with M8 straps from pdngen over the rails, stopped
pdngen with PDN-0179 (it repairs horizontal straps over horizontal rails as
unconnected channels), and its wide M9 straps were dropped because their
rail stacks were blocked by the reserved tracks (10,000 obstructed vias in
the failed-via report). The straps of M8 over rails and macro pins and the
wide M9 straps with their V8 cuts are therefore drawn after pdngen
(``flow/pds_slice/pdn.tcl``).

IR estimate at placement
------------------------

``make place-ir`` solves each supply with the chip's feed points (168 for
VDD, 159 for VSS) and 4 mW per macro. Cells take the timer's default
activity, which gave 141 mW in all, twice the 70.0 mW of the workload in
run 011, so the figures are pessimistic. A source box must hold a via of its
strap: with 0.096 um boxes many feed points missed every via and VDD read
13.45%; with boxes one rail pitch tall it read 5.70%.

================  =========  ======================================
net               worst      where
================  =========  ======================================
VDD               5.70%      (273.4, 93.2) um, lane 2 channel
VSS               17.48%     (273.6, 81.0) um, between D1 and T2
================  =========  ======================================

Half the drop map of VDD is under 9 mV (1.3%). The VSS peak is in the
lane 2 channel, whose nearest VSS bumps sit over D1 and over the east
strip. Over a macro the M8 straps lie on the macro's pins, not on the rail
positions, so they do not join the M8 straps of the channels beside it, and
the channel is fed through M9 from beyond the macro row. The next fix is M8
across the macro row at the rail positions, cut around the other net's
stacks, and a run at the workload's activity.

Placement
---------

================================  ==============  =============
figure                            run 007         run 012
================================  ==============  =============
setup WNS, ideal clocks, SS       +7.7 ps         -128.9 ps
setup TNS                         0.0 ps          -15,908.5 ps
hold WNS                          (not kept)      +26.2 ps
cell area                         12,885 um2      13,320 um2
port buffers                      none            332 + 23
starting utilization              49.83%          49.98%
die                               312.576 x       305.408 x
                                  142.080 um      138.822 um
================================  ==============  =============

The worst path runs from ``u_gather.run_q[0]`` to ``u_gather.target_q[1]``
through 14 levels of AO21 and OA211 that the flat mapping chained. The
scan-enable port drove 32 branch buffers and the clock gates' SE pins with
2.6 ns of slew, because repair leaves nets under case analysis alone. The
scan stitch now adds a root buffer and puts the clock gates on the leaves;
that change has not been placed yet.

Own checks on this placement (``make checks-place``): padding 0 of 20,602,
reserved tracks 0 of 155,928 M7 shapes, SLVT 0.0%, chains 8 + 2 with lengths
1,437/1,438 and 256, utilization 49.98%. The floorplan check failed on
``macro_edges``: B0 stood 0.216 um from the core edge, because the macro
grid was counted from the die edge. The grid now counts from the core edge,
and a floorplan of the same netlist put B0 at x = 1.080 um, on the edge.

Not run: clock tree, global and detailed route, and sign-off on this
placement; the VSS figure at the workload's activity.
