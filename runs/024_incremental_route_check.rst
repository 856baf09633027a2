Run 024: what run 021's 101 markers were, and the incremental route again
==========================================================================

Run 021's second try of the incremental repair route ended with 101
markers in the detailed router's report, and the cause was not found. This
run first read that result again (scratch sessions on run 019's build,
``/var/cache/run019_build``, whose repair stage holds run 021's route),
then changed the incremental form at the causes found, and ran the repair
stage once more on a copy of the same build (``/var/cache/run024_build``,
hard links of run 019's stages up to routing, which are byte for byte
release 1.1's). It is not a sign-off run, and the default repair route
stays ``full``.

The 101 markers
---------------

The DEFs of run 019's routing stage, of run 021's repaired placement
(``placed.odb``, the 307 changed nets without wires) and of run 021's
routed repair were written in scratch sessions and compared net by net
for the 96 nets that the markers name:

- The 20 clock nets among them kept their wires into the route
  (``placed.odb`` equal to the routing stage), and the route changed 19
  of them: the router had torn them up and routed them again.
- For 78 of the 101 markers, a source net has no shape on the marker's
  layer within 60 nm of it in the written database, while the same net's
  shapes in the routing stage's database lie within 0 to 14 nm of it. For
  example the M2 spacing marker of ``clknet_0_stripe_clk`` against VSS at
  (155.578, 10.764) um lies on the M2 pad of that net's VIA12 at
  (155.601, 10.755) um in the routing stage's database; the written
  database has that via at (155.601, 10.575) instead.

The report therefore lists markers on shapes that the route had removed
again. A second check reads the written database afresh, and finds none
of the 101 (no marker box of one report is in the other): ``detailed_route
-droute_end_iter 0`` in a new session (12 threads, the flow's layers), which
with every net routed routes nothing and only finds markers (9 min 30 s,
37.9 GB):

==========================================  ========  =============================
database                                    markers   kind
==========================================  ========  =============================
run 021's repair (incremental route)        20        all M1 or M2 metal spacing
run 019's routing stage                     30        all M1 or M2 metal spacing
release 1.1's final (run 023)               31        all M1 or M2 metal spacing
==========================================  ========  =============================

The routing stage's own route had ended with no marker on that same
database, and the repair route of release 1.1 too. Every one of the 81
markers of the three checks has a source net with a non-default rule (the
tree's upper nets), and lies within 23 nm of a shape of that net that the
DEF marks TAPER: a pin via and its pad, which the route draws with the
default rule (scripts/checks/route_markers.py, below). A session that reads
the database judges those shapes with the net's double spacing. The kit's
deck does not know the tree's rule; sign-off's drc ran on 96 of the 480
windows of run 021's GDS (``signoff run --only drc``, after ``make final
gds`` of that build) and passed.

So the incremental route started with about 30 markers on kept clock nets
that its first two iterations, which route only nets without a wire (about
9 minutes each over the whole die), could not touch; from the third on
(under a minute each, around the markers), the router tore up kept nets
around them and routed them again, and its report kept markers of the
removed shapes. The published OpenROAD source of the router turns its
rip-up-all iterations into ones that route only unrouted nets when the
design has routed nets; which of the installed binary's iterations those
are was read from their times only. What it wrote was, by the router's own fresh check, as clean as
the routing stage.

Changes
-------

- The 27 nets with a non-default rule lose their wires in the incremental
  repair too, and are routed afresh as the routing stage routed them, with
  the trunk lanes.
- Every signal net with a global-route guide on M1 to M3 over a new or
  resized cell loses its wire (1,179 nets here): most other markers of run
  021 lay at the pins of new cells, against kept wires that had passed
  over the place where the cell now stands (``net14025`` at ``wire14033``
  against the M2 wire of ``lookup_q[15]``).
- The incremental route's own report no longer stops the stage. A check
  session (``flow/pds_slice/repair_check.tcl``) reads the written database
  afresh, writes its DEF and runs the router's check, and
  ``scripts/checks/route_markers.py`` stops the stage on any marker other
  than a metal spacing marker on M1 or M2 that lies within 40 nm of a TAPER
  shape of a net with a non-default rule. The full route keeps its stop on
  any marker of its own report.

The sorting script was run by hand on the three fresh checks above (PASS:
30, 31 and 20 markers, all of the TAPER kind), on run 021's own report
against the written DEF (FAIL: 89 other markers), on a missing report
(FAIL) and on a report cut off inside an entry (FAIL: 2 listed, 1 parsed).
It does not measure the gap of a TAPER marker against the default spacing.

The route
---------

``make signoff REPAIR_ROUTE=incremental`` in a scratch clone of the head
with these changes (not committed then; the commit that adds this record
differs from them in a comment of ``repair_check.tcl`` only), on the copy
of run 019's build,
from the repair stage on. The extraction (34 s) and the repair (149 s)
repeated run 021's: 44 slew and capacitance misses after extraction, 152
buffers (12 slew violations, 148 long wires), 2 VT swaps for the one
setup endpoint, no hold miss, 154 new or resized cells placed with
padding. The repair then removed the wires of 1,206 nets: the 307 changed
nets had none left, 27 more have a non-default rule, and 1,179 more have
guides over the new or resized cells, so the route session found 1,513
nets to route.

==============================  ================================  ========================
attempt, iterations             violations after each             elapsed, peak
==============================  ================================  ========================
1, iterations 0 and 1           8,100, 302                        8 min 48 s, 8 min 37 s
1, iteration 2                  stopped: DRT-1231 on the SI pin   --
                                of ``clamp_count[14]``, as in
                                run 021
2 (``net10320`` without wire)   8,238, 437, 256, 143, 143, then   19 min 18 s, 38.4 GB
                                139 to iteration 64
==============================  ================================  ========================

The route session took 2,420 s and ended with 139 markers in its report
(33 shorts, 56 end-of-line keep-outs, 20 metal spacing, 13 rechecks, 10
cut spacing, 7 end-of-line spacing). For 83 of them a source net has no
shape on the marker's layer within 60 nm in the written database. The
check session (562 s) found 31 markers, none of them in the route's
report, and the sorting script passed them all::

    PASS route_markers: 31 markers, 31 on default-rule (TAPER) shapes of nets with a non-default rule, 0 other (27 nets with a rule in build/flow/repair/check.def)

In the written database 99,133 of the routing stage's 100,433 nets have the
same wires in the DEF as in the routing stage's, 1,300 have new ones, and
152 nets are new (run 021: 246 changed). The repair stage took 3,165 s in
all, against 2,468 s for release 1.1's repair and full repair route (run
023); the first attempt's 20 minutes are the difference.

The second repair stage found no slew or capacitance miss on the new
route's extraction, setup +13.5 ps and hold +8.1 ps as OpenROAD extracts
(release 1.1: nothing to repair either), and passed the database on
unchanged, so its check had nothing to check. The final stage reported
setup +13.5 ps and hold +8.1 ps.

The own rules on the final layout: clock-trunk wire below M6 22.99 um on
115 trunk nets (M3 10.63, M4 1.58, M5 10.78; release 1.1: 22.59 um),
padding 0 of 22,293, reserved tracks 0 of 166,800 M7 shapes. The LEF
abstract matched the committed one; the three Liberty models differ, as a
new layout's do, so ``make views-check`` failed.

Sign-off
--------

The sign-off command ran once on this build (``make signoff
REPAIR_ROUTE=incremental``, without ``--record``)::

    SIGNOFF FAIL pds_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Two more draws of drc windows on the same GDS (``signoff run --only drc
--seed 2`` and ``--seed 3``, each 96 of the 480 windows, each with its own
``--out``) passed too, with 55,268 and 53,578 markers in stock-class rules;
how far the three draws overlap was not counted.

``rebuilt`` failed because the committed Liberty models were release 1.1's
(1,457 to 1,610 entries differ a corner, for example the setup constraint
of ``dose_out_ready`` at SS, 137.35 against 127.97 ps); every other check
passed, drc with 0 markers in the judged rules (deck on 96 of the 480
windows).

=================================  ========================  ========================
figure                             run 023 (release 1.1)     run 024 (incremental)
=================================  ========================  ========================
setup func SS / TT / FF (ps)       +7.2 / +147.3 / +219.5    +16.9 / +156.9 / +230.8
setup shift SS                     +412.6 ps                 +412.6 ps
hold SS / TT / FF (ps)             +26.2 / +16.7 / +7.8      +26.0 / +17.0 / +8.1
clock skew, port-register skew     77.0, 9.4 ps              80.3, 9.3 ps
clock-pin slew at TT               33.2 ps                   32.6 ps
static IR drop                     1.06% (7.43 mV)           1.06% (7.44 mV)
power in the workload              69.65 mW                  69.64 mW
drc, judged rules                  0                         0
markers in stock-class rules       55,545                    55,594
cells placed (sign-off)            99,611                    99,611
cell area                          13,470.5 um2              13,470.5 um2
clock trunk wire below M6          22.59 um                  22.99 um
=================================  ========================  ========================

Decision: the commit after this record makes the incremental route the
default and commits this run's Liberty models as ``views/``, so that a
clean run of that commit can rebuild this layout, as run 023 rebuilt run
020's. Until such a run, release 1.1 (full repair route) stays the
release.
