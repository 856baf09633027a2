Run 016: route repair fixed, trunk guides widened, repair as its own stage
=========================================================================

This run took the flow from an empty build folder through ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone, 8 threads a stage and 12 in
detailed routing. It started at commit cb520b1; the clone was brought to
e9a20d3 (which changes only ``flow/pds_slice/route.tcl``) before the
routing stage began, so that stage and all before it are e9a20d3's. The
first try's repair left a marker that its reroute passes did not clear
(below) and was stopped in its third pass. Commit db39959 then split the
repair on extracted parasitics off the routing stage into a stage of its
own and gave the repair's new cells padding; the clone was brought to
db39959 and ``make signoff`` went on from the new repair stage. That
stage was tried three times (below), at db39959, b57c6cb and 914d5a7; the
last gave the layout that was signed off. The clone was brought to
d653a45, which adds this run's views, before the sign-off command ran.

The routing stage's database of this run is the first try's save after
its detailed route (``before_repair.odb``), copied to the new stage's
place with the new stage's key: db39959's ``route.tcl`` is the first
try's up to that save, followed by a ``design_is_routed`` check, which
does not change the database. A run from a clean checkout of db39959
routes it again.

Against run 015 the run carries these changes: nets that the repair
leaves without a wire are routed again, and the routing stage no longer
leaves a database behind when its repair fails (cb520b1); the clock trunk
guides are widened before detailed routing (e9a20d3); the repair is a
stage of its own and places its new cells with padding (db39959,
b57c6cb); the repaired design is routed again whole, in a session of its
own (914d5a7).

Clock trunk, third attempt
--------------------------

Run 015's first probe showed where the trunk wire below M6 comes from: the
detailed router leaves an M7 guide that lies on a column of rail stacks,
where the end-of-line rule of M7 bars the stack pad's track and the tracks
beside it, and runs the vertical on M5 under the guide. Its second probe
barred those tracks to the global router as well, which then laid the
verticals on M5 itself. This attempt leaves the global route as it is and
widens the trunk nets' guides before detailed routing, so that the router
finds a free track of the same layer next to the column.

Two probes on run 014's global-routed database, with the trunk nets routed
alone as in run 015's first probe (the guides of every other net set
aside, 12 threads), measured it with the own clock-trunk check on the
written DEF:

==========================================  ==============  ========
trunk guides (gcell 0.57 um)                below M6        longest
==========================================  ==============  ========
global router's (run 015, probe 1)          160.24 um       18.55 um
M7 widened by 2 gcells a side               59.00 um        1.89 um
M7 by 2 and M6 by 1 gcell a side            55.71 um        1.89 um
==========================================  ==============  ========

With both widened, the rest lies on M3 (12.50 um), M4 (8.08 um) and M5
(35.13 um) in pieces of 1.89 um at most, next to the 1 um of pin access
around each cell that the check sets apart (271.91 um). Commit e9a20d3
puts the second setting into the routing stage (``trunk_guide_widening``
in ``flow/pds_slice/route.tcl``); the routing stage of this run widened
2,814 trunk guides.

Routing and repair
------------------

The routing stage's detailed route ended with 0 markers after 2,517 s
(8 iterations, 30,131 violations after the first), and widened 2,814
trunk guides before it. Extraction then read -4.5 ps of setup at SS
(``u_bin_store0.u_macro/wd_in[97]``, run 015: -1.9 ps), +10.0 ps of
hold, and 4 slew and capacitance misses (run 015: 35).

First try (commit e9a20d3, repair inside the routing stage). The repair
inserted 9 buffers and swapped one cell's Vt (+5.0 ps), and the reroute of
21 nets left 4 markers on M2 at (194.927, 3.276) um between
``g_lane[1].u_lane.operand_a_q[29]$_DFFE_PP__QN`` and ``net13913``. Pass 2
routed those nets and the 74 signal nets within 1 um of the markers again
and left the same 4 markers; pass 3 (285 nets) was stopped. A scratch
session that repeated the repair on the saved routed database showed the
cause: the new BUFx2 ``wire13921`` (194.724 to 194.994 um) was legalized
against a kept NOR2x1 at 194.994 um, and the marker lies between the
buffer's output pin wire and the NOR2x1's input. No reroute can clear a
marker that the placement forces, so the new and resized cells are now
legalized with one site of padding on each side (db39959, b57c6cb).

Second try (b57c6cb, the repair as a stage of its own). The session,
opened from the routed database, repaired as before (10 cells, placed with
padding, total displacement 4.0 um), and its incremental reroute of 21
nets stopped with a segmentation fault after ``checkConnectivity break,
net dose_out_data[13]``, a port net that the repair had not touched; the
session held 48 GB, nearly all of the machine's memory, with the
parasitics loaded. ``make signoff`` tried the stage again in its later
steps and the third attempt was stopped.

Third try (914d5a7). The repair session removes every signal wire after
legalizing and writes the repaired placement with its guides; a second
session (``repair_route.tcl``), with no timing libraries loaded, routes
the whole design again with the routing stage's settings. The setup margin
of the repair is 8 ps, since the new route moves setup by a few ps. The
repair inserted 9 buffers against slew and swapped the Vt of 13 cells
(WNS -4.5 to +17.0 ps on wire-load estimates of the new nets); 22 new or
resized cells were legalized with padding.

The new route ended with 0 markers after 2,504 s (30,144 violations after
the first iteration, 0 after the eighth), with 0 antenna violations and
every net routed. Placement, the clock tree and global route are as in
run 015 (global route +3.1 / +17.8 ps, 0 overflow), since nothing before
the routing stage changed.

Result
------

::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` itself exited with an error, for two own results:

- the clock-trunk rule failed with 61.66 um below M6 (``signoff/pending``,
  third attempt above), and so did ``make rule-report``, which quotes it::

      clock trunk wire below M6     clock_trunk      FAIL     61.66 um of trunk wire below M6 on 115 trunk nets (M2 2.52, M3 17.01, M4 6.14, M5 35.99); 297.20 um of pin access within 1.0 um of the cells; longest 3.90 um on clknet_2_0_0_core_clk_regs
      unpadded pin-dense cells      padding          PASS     0 of 22293 pin-dense cells without a free site on each side
      shapes on reserved M7 tracks  reserved_tracks  PASS     0 of 167382 M7 shapes on reserved tracks

- ``make views-check`` ran before commit d653a45, which holds this run's
  abstract and models, had reached the clone, and failed on the three
  Liberty files. The clone was brought to d653a45 before the sign-off
  command ran, whose rebuilt check passed (4 of 4), and ``make
  views-check`` run again then passed 4 of 4.

Every other own check passed: the floorplan check, SLVT share (0.3% of
98,375 cells, routed), padding (0 of 22,293), reserved tracks (0 of
167,382 M7 shapes), the four-state reset simulation and the scan shift
simulation of the final netlist (10 of 10 chains).

================================  ==========================  ==========================
figure                            run 015                     run 016
================================  ==========================  ==========================
cells after synthesis             93,327                      93,327
placed cells                      99,457                      99,466
global route WNS / hold           +3.1 / +17.8 ps             +3.1 / +17.8 ps
setup func SS / TT / FF           -1.9 / +159.4 / +231.7 ps   +9.2 / +148.5 / +221.6 ps
setup shift SS                    +412.7 ps                   +412.7 ps
hold SS / TT / FF                 +28.8 / +19.0 / +9.2 ps     +25.5 / +17.2 / +9.6 ps
port-register skew                                            9.0 ps
clock slew                        33.2 ps                     33.1 ps
static IR drop                    1.06%                       1.06% (7.45 mV)
power                             69.6 mW                     69.64 mW (macros 39.19)
routing and drc markers           2                           0
clock trunk wire below M6         161.61 um                   61.66 um
================================  ==========================  ==========================

This run is not the single run from a clean checkout that closure asks
for: it was resumed twice from kept stages, and its routing-stage database
came from the first try (above). The figures above come from this run's
``build/signoff/summary.md`` and sign-off log. A run of ``make signoff``
from a clean checkout of the commit that holds this record has not been
made.
