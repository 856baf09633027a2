Run 015: synthesis with don't-care bits kept, reroute of marker nets
===================================================================

This run took the flow from an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone, 8 threads a stage and 12 in
detailed routing. The first try, at commit 19b792b, stopped in the
global-route stage (below); the clone was brought to commit ed25f68 and
``make signoff`` went on from the clock-tree stage, with synthesis,
floorplan, grid and placement of the first try, whose inputs did not
change. Against run 014 the run carries five changes:
M8 strap pieces that would join nothing are left out of the grid (commit
13b9586), the reset synchronizer stays off the scan chains by its
unit-level names (343957e), synthesis keeps don't-care bits in every
optimization (00092fc), and the routing stage's incremental reroute takes
up the nets of the markers that it leaves (80d84d9), and hold repair leaves
alone the ports whose loads are all kept port buffers (ed25f68).

Synthesis and the RTL compare
-----------------------------

Run 014's rtl check failed on 4,274 of 12,065 registers: 106 registers of
``u_ingest``'s target pipeline (``area_q``, ``area_level_q``,
``target_low_q``, ``target_high_q``, ``target_q``, ``target_step_q``,
``target_valid_q``) differed from the RTL, 4,168 more were left unmatched
behind them, and 16 RTL registers had been merged into equal ones. The
synthesis script now writes out the steps of ``synth`` up to its fine part
and gives ``opt``, ``opt_expr`` and ``wreduce`` the ``-keepdc`` option, so
that no optimization picks a value where the RTL leaves one open. The
scratch check of this netlist (a database linked from the synthesized
netlist alone, ``signoff run --only rtl``, 300 s) found nothing failing::

    FAIL  rtl          7 of 8 items passed, 300 s
            fail pending/*: nothing fails under the pending row pds_slice:rtl: remove the row
            note: not a full proof: 28 of 37449 compare points rest on 20000 random cycles

The pending row was removed before this run.

Clock trunk probes
------------------

Two probes on run 014's global-routed database looked for the cause of
the trunk wire below M6 before this run. Neither is in the flow.

Probe 1 routed the 112 trunk nets alone (the guides of every other net set
aside), to see whether the signal nets take the trunks' M7 tracks. The
trunks alone still had 160.24 um below M6 (run 014: 173.38 um), with the
same longest piece (18.55 um on ``clknet_5_28_0_core_clk_regs``). Of the
82.1 um in pieces of 2 um or more, 79.7 um lie on M5 outside the net's
own guides and under one of its M7 guides, and every such piece is within
0.14 um of a column of rail stacks. Each column puts a 32 x 54 nm M7 pad
on a k = 2 track in every other row; the end-of-line rule of M7
(0.03 um within 0.04 um) keeps the router off that track and off the two
beside it, while the global router counts all three as free. In run 014's
routed layout the tracks beside the columns carry 35 um of M7 wire against
3,197 um on the other free tracks.

Probe 2 put an M7 obstruction over the three tracks along each column
(266 obstructions on 243 columns), routed globally again (M7 resources
829,844 before, 711,178 after, no overflow) and routed the trunks alone.
It gave 319.65 um below M6 (M5 289.38 um). Now 235.5 um of long M5 pieces
lie inside the nets' own M5 guides: the global router itself moved trunk
verticals to M5 where it found M7 short, although the clock layers are M6
and M7. The same probe with the functional SDC read gave the same figure.

Routing stage reroute
---------------------

Run 014's reroute after the repair on extracted parasitics left two
shorts, each between a rerouted net and a net that kept its wire, after 64
iterations of one pass. Each pass now stops after 16 iterations, and up to
three more passes route every net of the markers left (and any net that
the router names as broken) with its wire removed. The guides of the nets
that a pass does not route are set aside during the pass and given back
after it, so every net keeps its guides for the next pass and for the ECO
stage. A scratch test of the second pass on run 014's four shorted nets
was stopped before it finished, so the first run of the code is this one.

Hold repair at a kept port buffer
---------------------------------

The first try stopped in the global-route stage's hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'shot_in_data[124]'.

The repair walks the worst hold path from its start, and the first driver
on a path from an input port is the port. Its only load is the port buffer,
which the stage marks do-not-touch, so the repair had no load to move and
stopped. The ports whose loads are all kept buffers now carry the
do-not-touch mark on their nets for the hold repair alone, so the repair
looks for a place behind the port buffer. Run 014 did not meet the case.

Result
------

::

    SIGNOFF FAIL pds_slice (not signed off): 24 passed; failed: routing, drc, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

The routing stage did not finish. Its first detailed route ended with 0
markers and was saved; extraction showed 35 slew and capacitance misses,
the repair inserted 4 buffers and resized 1 cell, and the reroute of 11
nets left 2 markers between ``stripe_in_data[28]`` and a VDD stack pad on
M4 at (6.585, 5.649) um. Passes 2 to 4 routed that one net alone and gave
the same wire each time (``reroute: 12 nets rerouted, 2 markers left``),
and the stage then stopped on ``design_is_routed``, which named nets that
the passes had not touched (ODB-0232). The make run went on with the
routing stage's first save, so sign-off judged the layout before the
repair on extracted parasitics. That explains the slack miss (-1.9 ps at
SS on ``u_bin_store0.u_macro/wd_in[97]``, which the repair had fixed to
+1.0 ps) and the electrical misses (13 pins over 320 ps at SS, worst
402.7 ps). The two M4 markers of routing and drc are the same place; the
run does not show whether the first save already had them or why the
router's own count was 0 there. Commit 5a914c3 makes the later passes take
up the signal nets around a marker; it has not been run, and the cause of
the ODB-0232 list is not known.

Closed in this run: rtl (nothing fails; the pending row was removed
beforehand), grid, ir (1.06%, 7.44 mV, at 69.6 mW), lvs, and every other
check that passed in run 014. rebuilt fails because ``views/`` still holds
run 013's views.

================================  ============================  ============================
figure                            run 014                       run 015
================================  ============================  ============================
cells after synthesis             93,871                        93,327
placed cells                      100,003                       99,457
placement WNS, ideal clocks       -3.8 ps                       -55.1 ps
clock tree stage WNS / hold       +11.8 / +14.8                 +4.6 / +15.8
global route WNS / hold           +4.8 / +18.0                  +3.1 / +17.8
setup func SS / TT / FF           +5.1 / +171.5 / +233.9 ps     -1.9 / +159.4 / +231.7 ps
setup shift SS                    +415.6 ps                     +412.7 ps
hold SS / TT / FF                 +31.5 / +21.4 / +9.4 ps       +28.8 / +19.0 / +9.2 ps
static IR drop                    not run                       1.06%
power                             69.5 mW                       69.6 mW
clock trunk wire below M6         173.38 um                     161.61 um
================================  ============================  ============================

The signed-off figures above are of the layout before the repair, not of
a finished routing stage. No ECO was run.
