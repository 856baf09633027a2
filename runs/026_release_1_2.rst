Run 026: one make signoff from a clean checkout of ee3f7c1
==========================================================

This run cloned ee3f7c1 afresh into an empty build folder
(``/var/cache/run026_build``) and ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from synthesis to the sign-off command,
with nothing resumed. ee3f7c1 holds the incremental repair route with its
check session (run 024), the Liberty models of run 024's layout in
``views/``, and the clock tree's mirroring in a session of its own (run
025). Scratch sessions ran beside it (below); none wrote into its build.

The run took 166 minutes (00:04 to 02:50) and gave::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed but the clock-trunk rule, so ``make signoff``
exited with an error, as in release 1.1. ``rebuilt`` and ``views-check``
passed, ``runs/signoff.csv`` holds this run's figures, and ee3f7c1 is tagged
``release-1.2``.

=================================  ==============  ==============
figure                             release 1.1     run 026
=================================  ==============  ==============
setup, func, SS / TT / FF (ps)     +7.2 / +147.3   +16.9 / +156.9
                                   / +219.5        / +230.8
setup, shift, SS (ps)              +412.6          +412.6
hold, SS / TT / FF (ps)            +26.2 / +16.7   +26.0 / +17.0
                                   / +7.8          / +8.1
clock skew, port skew (ps)         77.0, 9.4       80.3, 9.3
clock-pin slew at TT (ps)          33.2            32.6
power in the workload (mW)         69.65           69.64
static IR drop                     1.06%           1.06% (7.44 mV)
wire length (um)                   639,255         639,402
drc markers judged, stock          0, 55,545       0, 55,594
clock trunk wire below M6 (um)     22.59           22.99
=================================  ==============  ==============

The clock-tree stage
--------------------

Synthesis, floorplan, grid and placement came out byte for byte as in runs
019, 023 and 024. The clock-tree stage did not: its mirroring session
mirrored one instance more than run 019's and wrote run 022's database::

    run 026:  [INFO DPL-0020] Mirrored 33857 instances   HPWL after 537810.8 u
    run 019:  [INFO DPL-0020] Mirrored 33856 instances   HPWL after 537810.7 u

Its ``unmirrored.odb`` (sha256 627a366b) was the same as that of a scratch
``make cts`` from the same placement (``/work/ctsA``, 4 min 20 s beside
this run's routing), whose mirroring session then mirrored 33,856 and wrote
run 019's database (99e295de). So a session of its own does not settle the
mirroring either: 10 of 10 runs in run 025 and 1 of 2 here. In the published
source, ``optimize_mirroring`` visits the nets through a hash map keyed by
their addresses, so the order follows the session's memory layout.

The two clock-tree databases differ in one cell. Their DEFs differ only in
``hold7652`` (HB4xp67), a hold buffer on ``outside_count[6]``'s scan input,
which is ``FN`` here and ``N`` in run 019's. The global-route stage moves
that cell in its legalization, which sets the orientation again, and from
there on nothing differs: the global-route databases differ in bytes but
their DEFs are the same, and the routing, repair and final databases are
byte for byte run 024's (route 7c95c308, repair 300cfaad, final 040ec79b;
final DEF 404408f5, netlist c0b7e60a). Runs 022 and 025 had been stopped
after the clock tree on the belief that run 022's database builds another
layout; it builds the same one.

The repair stages
-----------------

The repair stage repeated run 024's to the line: 44 slew and capacitance
misses after extraction, 154 new or resized cells, 307 changed nets, 27
more with a non-default rule and 1,179 more with guides over new cells,
1,513 nets routed. The first attempt stopped on DRT-1231 at the SI pin of
``clamp_count[14]`` as in runs 021 and 024, and the second ended with 139
markers in the router's report. The check session found the same 31
markers of the TAPER kind::

    PASS route_markers: 31 markers, 31 on default-rule (TAPER) shapes of nets with a non-default rule, 0 other (27 nets with a rule in build/flow/repair/check.def)

The second repair stage found nothing to repair. ``views-check`` passed:
the built abstract and Liberty models equal the committed ones.

==========================  =======  =========================================
stage                       time, s  note
==========================  =======  =========================================
synthesis                   129
floorplan, grid             24, 113
placement                   822
clock tree, mirroring       205, 69  run 022's database (DPL-0020 33,857)
global route                427
detailed route              2,342    beside scratch sessions (below)
repair                      37, 164  extraction, repair
repair route                2,603    attempt 1 stopped on DRT-1231
repair check                623      31 TAPER markers
second repair               34, 80,  nothing to repair
                            92
final                       117
==========================  =======  =========================================

Beside this run
---------------

During its detailed route and repair route, scratch runs of the clock-tree
and global-route stages (``/work/ctsA``, ``/work/ctsB``, ``/work/ctsC``, 8
threads each, with the highest out-of-memory score so that the kernel would
pick them first) shared the cores, which made the routes slower than in
run 023 (2,342 s against 2,414 s; 2,603 s for the repair route against
2,420 s in run 024). The detailed route of ``/work/ctsB``, started during
this run's sign-off, was ended by the kernel's out-of-memory killer, as
intended; this run went on.

Open
----

- The own clock-trunk rule: 22.99 um below M6 on 115 trunk nets (M3
  10.63, M4 1.58, M5 10.78), as in run 024.
- The mirroring's dependence on memory layout (above); 39fc6a2 removes
  ``optimize_mirroring`` from the placement and clock-tree stages (run
  027).
