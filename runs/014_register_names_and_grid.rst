Run 014: register names after the RTL, grid rules at the stack pads
====================================================================

This run took the flow from an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit bf644f3, 8 threads a
stage. It carries two changes against run 013: the power grid's M8 straps
are cut around the own net's stack pads that stand beyond them, and the V8
cuts stay inside the wide M9 straps (commit f8a6623); synthesis keeps the
RTL's registers where the RTL has them and names them as the RTL read flat
does (commit bf644f3).

Power grid
----------

Run 013's drc failed on three rules, all on the grid (in the 96 windows
that the deck drew): M8.L.1 and M8.S.1, 96 each, where pdngen's 0.188 x
0.04 um minimum-area pads of the macros' supply stacks stood 2 to 26 nm
beyond an M8 strap of their own net (the merged shape had a step shorter
than 40 nm), and M9.L.1, 198, where the V8 cuts of the lowest M8 strap
stood 20 nm below the wide M9 straps, which end at the core's edge.

``pdn.tcl`` now treats a row of the own net's pads that does not lie within
the strap as it treats the other net's pads: the strap is cut 0.05 um
around it. A first version cut around each pad alone; the platform deck's
M8 rules then read 1,000 M8.S.3 markers (pads of one row 4 nm apart, which
the strap had merged before). Pads of a row nearer than 46 nm are now
joined into one shape, and only those: joining rows up to 0.1 um gave
0.04 um shapes longer than 0.4 um and 2,750 M8.W.3 markers. Crossings
whose V8 enclosure would leave the wide strap get no cuts (120 crossings,
the lowest or highest strap of each net).

The check of each version was a scratch probe, not a project check: the
platform deck's M8, V8 and M9 rules (copied from the deck that sign-off
ran in run 013) on a GDS streamed from the pdn-stage DEF with the
platform's layer map, over the whole die. Markers by rule:

===========  ============  =========  ============  ==============
rule         run 013 pdn   pads cut   rows joined   rows joined
                                      at 0.1 um     at 46 nm (014)
===========  ============  =========  ============  ==============
M8.L.1       2,408         0          15,272        0
M8.S.1       2,000         0          0             0
M8.S.3       0             1,000      1,000         0
M8.S.5       0             0          1,106         0
M8.W.3       0             0          2,750         0
M9.L.1       1,440         0          0             0
M9.W.2       1,440         0          0             0
===========  ============  =========  ============  ==============

The counts are the report's item lines, so each marker may be counted on
both of its edges. The rules that stock blocks break too (M8.S.6, M8.S.8,
M8.W.2, M9.S.8), which sign-off does not judge, remain. ``pdn.log``: 4,610
strap pieces, 253 straps cut around stack pads, 2,782 rows of own pads
joined (run 013: 3,024 pieces, 162 straps cut).

Synthesis and the RTL compare
-----------------------------

Run 013's rtl check left 5,353 of 11,994 registers and 155 of 814 macro
inputs unproved. A database linked from the synthesized netlist alone
(``read_verilog``, ``link_design``, ``write_db``, no placement) and
``signoff run --only rtl`` on it, about four minutes a run, separated the
causes:

=========================================  ===========  ===========  =====================
synthesis                                  registers    macro        registers without a
                                           unproved     inputs       partner (RTL / netlist)
=========================================  ===========  ===========  =====================
run 013's netlist                          5,347        155 fail     111 / 137
names from the flat copy (opt_clean's)     5,361        153 fail     75 / 101
names by the smallest name                 5,356        155 fail     120 / 147
and ``-nordff`` (this run)                 4,274        pass         16 / 22
=========================================  ===========  ===========  =====================

Yosys's memory pass had merged the output registers of the small register
arrays (the FIFOs, the hazard slots) into their read ports and made
address registers of them: 21 registers without a named net and no
partner in the RTL, and through them the macro inputs. ``synth -nordff``
keeps them. Registers are named after the net that their output drives,
as the RTL read flat names them; where a unit's port joins a net of the
level above, or a struct field joins the register behind it, the netlist
now takes the lexically smallest name (``shot_count`` for
``u_ingest.stored_q``, ``u_gather.beat_in`` for ``u_gather.tag_q``),
taken from a flat copy of the unit-level netlist before any named net is
purged (``scripts/register_names.py``). With the names alone the number
of unproved registers did not fall, because the memory pass's registers
cut every cone that passed through a FIFO.

What is left: 16 RTL registers are merged by synthesis into an equal one
(``u_ingest.flags_valid_q`` into ``count_valid``, both loaded from
``record_valid_q``; ``stage_valid_q[13]`` of each lane into
``product_ahead_q``; the sign bit of the values that are extended by
two bits, ``start_difference_q[17]``, ``u_gather.low_x_q[17]``,
``low_y_q[17]``, ``u_ingest.pitch_limit_q[17]`` and each lane's
``operand_b_q[23]``, into the bit below), and 22 netlist registers are a fourth entry
(``u_gather.run_start_q[3]``, ``run_end_q[3]``) that synthesis gives the
three-entry arrays, without a reset, because the write index is two bits
wide. One register differs (``u_ingest.area_level_q[0]``). A scratch
synthesis with every ``opt`` pass given ``-keepdc`` (so that registers
without an initial value are not merged) kept 36 more registers (12,105)
and gave 93,337 cells; it has not been through the rtl check.

93,881 cells after synthesis (run 013: 94,114), 12,075 of them registers
and clock gates. Cells by the first part of their instance name (cells on
nets between units count at the top level, as in run 013):

===============================  ======
unit                             cells
===============================  ======
``g_lane[0..2].u_lane``          28,453
``u_gather``                     20,284
top level                        13,687
``u_bin_dir``                    10,251
``u_update``                      8,611
``u_ingest``                      5,803
``u_hazard``                      2,888
``u_recip``                       2,014
``u_egress``                      1,283
``u_stripe``                        512
``g_store[0..1]``                    89
===============================  ======

Placement, clock tree and global route
--------------------------------------

================================  ==============  =============
figure                            run 013         run 014
================================  ==============  =============
placement WNS, ideal clocks, SS   -9.1 ps         -3.8 ps
placement TNS                     -13.8 ps        -5.8 ps
placement hold                    +25.6 ps        +26.9 ps
tie cells added at placement      1,091           1,091
clock tree stage WNS / hold       +5.4 / +16.8    +11.8 / +14.8
global route WNS / hold           see run 013     +4.8 / +18.0
global route overflow             0               0 (19.74%)
================================  ==============  =============

Detailed routing
----------------

The first detailed route ended with 0 markers. Extraction then showed 35
slew and capacitance misses; the routing stage's repair inserted 14
buffers and rerouted 28 nets incrementally, and two shorts stayed through
the router's 64 iterations (route/drc.rpt)::

    Short  net8369 / net5062  (300.565, 7.296) - (301.097, 7.320)  M4
    Short  net8742 / net5070  (300.517, 6.656) - (300.995, 6.688)  M6

The reroute retries only nets that the router names as failed, not nets
with markers, so the stage saved the database with the two shorts.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the fresh clone; the verdict::

    SIGNOFF FAIL pds_slice (not signed off): 23 passed; failed: grid, routing, ir, lvs, rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record

==============================  ===========================  ============================
figure                          run 013                      run 014
==============================  ===========================  ============================
drc                             390 markers (fail)           0 markers (pass)
rtl                             5,353 of 11,994 unproved     4,274 of 12,065 unproved;
                                                             macro inputs pass (open)
grid                            fail (28 supply pins of      fail: 34 VSS M8 pieces
                                port buffers on no net)      cut off
ir                              not counted                  not run: VSS not in one piece
routing                         0 markers                    2 shorts (fail)
lvs                             pass                         2 shorts (fail)
rebuilt                         pass                         fail: views/ hold run 013's
setup func SS / TT / FF         +5.5 / +143.9 / +206.5 ps    +5.1 / +171.5 / +233.9 ps
setup shift SS                  +414.1 ps                    +415.6 ps
hold SS / TT / FF               +29.2 / +20.3 / +12.2 ps     +31.5 / +21.4 / +9.4 ps
clock pin slew                  30.5 ps                      36.0 ps
port-register skew              17.6 ps                      12.4 ps
power (macros)                  69.5 mW (39.2)               69.5 mW (39.2)
cells synthesized / placed      94,114 / 100,354             93,871 / 100,003
cell area                       13,555.5 um2                 13,531.7 um2
wire length                     647,200 um                   639,671 um
==============================  ===========================  ============================

drc, electrical, clocks, slack, corners, parasitics, crossings, equiv,
gatesim, power, mutants, coverage and the rest passed. The grid and ir
failures come from the new cuts: the 34 strap pieces between the west core
edge and the cuts around the pad rows of the west macro met no via of
their net (M8 at x 1.580 to 3.584 um). Commit 13b9586 leaves such pieces
out; on this run's floorplan it leaves out exactly 34, and no sign-off run
has followed. The two shorts are those of the routing stage above
(net5062 to net8369 on M4 at (300.832, 7.308), net5070 to net8742 on M6 at
(300.756, 6.672)). rebuilt failed because ``views/`` holds run 013's
abstract and models, and this run's layout differs; the views of this
run were not committed, since its layout has the two shorts.

A scratch ECO on this run's routed database, routing the four nets of the
shorts again (their wires destroyed, ``global_route -start_incremental``,
one pin of each net reconnected, ``-end_incremental``,
``detailed_route``), stopped twice with DRT-0626 (guide loading failed, 0
guides), so the shorts were not mended. The saved routed database holds
no guides for the four nets (``getGuides`` is empty for each). The
routing stage's last reroute clears the guides of every net that it does
not route; whether that explains all four was not traced (net8369 and
net8742 may be nets of the repair's new buffers, which it routed). The
incremental global route of the scratch ECO made no guides for nets whose
pins did not change. A retry of nets with markers needs new
guides from a real change of those nets or a global route of them. ``make eco`` stopped earlier, in
its port-buffer step (RSZ-3017 on ``hold6836/A``); the port buffers that
it adds are made by the global-route stage since run 013.

Own checks
----------

``make checks-final``: padding 0 of 22,438 pin-dense cells, reserved
tracks 0 of 166,445 M7 shapes, SLVT 0.2% (240 of 98,912); ``make
scan-sim`` shifted all ten chains (8 x 1,444 or 1,445 and 2 x 256) and
``make fourstate`` passed. The floorplan check failed on one item:
``scan_flops`` found one non-scan flop where two are expected, because
the reset synchronizer's second stage, now named ``port_rst_n`` after the
net it drives, no longer matched ``scan_keep_off`` and was stitched into
a chain (fixed by commit 343957e, which matches the registers' unit-level
names; its floorplan stage kept both stages off). The crossings check
passed with the stage on the chain.

The clock trunk rule read 173.38 um below M6 on 112 trunk nets (M3 17.04,
M4 26.94, M5 129.40; longest 18.55 um on ``clknet_5_28_0_core_clk_regs``).
A scratch listing of run 013's trunk pieces (the check's own parser with a
print of each piece) gave 350 pieces: 283 under 0.5 um (38.3 um), 42
from 0.5 to 2 um (41.5 um), and 25 of 2 to 13.4 um (95.3 um), those
over 3 um all vertical runs on M5, the layer below M7, which had 1.15% use
in this run's global route. Nothing
in this run aimed at the trunks; the rule stays open.

``014_route.png`` is the routed layout of this run (also ``layout.png``).
