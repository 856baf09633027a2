Run 031: the layout of the mended update (effde24); setup missed at SS
=======================================================================

Issue 26 asks for one layout with two mends: ``update`` keeps the
carry-save pair of a target's products as wide as the residual (effde24),
and the abstract opens the band of the east neighbour's first reserved M7
track (1e49221, which changes only the views). This run made the layout of
effde24: ``make gds`` in a fresh clone (``/work/run031``) with an empty
build folder (``/var/cache/run031_build``), then ``make signoff`` in a
fresh clone of 6a0febe (``/work/rel13``) on the same build folder, where
make's keys found the flow stages' inputs unchanged.

Result: the layout misses setup at SS by 44.1 ps in the flow's final
report, so it is not released; release 1.2 stays the last release, and it
lays out 705dac8's ``update`` with the fault.

The sign-off command (``make signoff`` at 6a0febe, before run 031's views
were committed) gave::

    SIGNOFF FAIL pds_slice (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

``slack``: setup func SS -44.1 ps, 32 of 24,950 endpoints, -613.1 ps in
all (TT +162.6 ps). ``rebuilt``: ``views/`` still held run 027's views (c40b0ab
commits run 031's). ``record``: the setup figure moved from the recorded
+16.9 ps. Everything else passed: drc (0 judged, 54,632 stock markers in
19 rules), lvs, routing, IR drop 1.19% on VDD (8.33 mV) and 1.14% on VSS,
hold +9.6 ps at FF and +30.7 ps at SS, power 69.56 mW, bench, mutants (27 of
30 caught), coverage, gatesim and rtl. The own checks: floorplan, SLVT
(0.3%), padding and reserved tracks passed (0 of 166,719 M7 shapes on a
reserved track), the four-state simulation and the scan shift of all ten
chains (12,069 scan flops) passed, and the clock-trunk rule failed with
11.43 um on 115 trunk nets (M3 6.68, M4 2.29, M5 2.45), the least of any
final layout so far (release 1.2: 22.99 um). The abstract's last M7
obstruction ends at 310.752 um.

The stages
----------

==========================  =======  =============================================
stage                       time, s  note
==========================  =======  =============================================
synthesis                   210      93,387 cells
floorplan, grid             47, 156
placement                   1,054    WNS -19.5 ps, TNS -347.8 ps, hold +26.4 ps
clock tree                  309      WNS +5.9 ps, hold +18.0 ps (run 027: +2.1,
                                     +15.7)
global route                667      WNS +4.6 ps, hold +18.0 ps, overflow 0,
                                     802,345 um (run 027: +4.3, +18.0)
detailed route              2,923    0 markers, peak 39.3 GB
repair (incremental)        52, 213  extraction: worst setup -46.6 ps at SS
repair route (incremental)  2,445    failed (below)
repair (full)               218      37 setup endpoints; 88 buffers, 5 cells
                                     resized, 13 pin swaps
repair route (full)         2,854    0 markers
second repair (full)        228      59 setup endpoints, extracted WNS -50.1
                                     ps; 1 buffer, 4 resized, 16 pin swaps
second repair route         2,896    0 markers
final                       173      WNS -44.1 ps, TNS -613.1 ps, hold +9.6 ps
==========================  =======  =============================================

Synthesis, placement and the clock tree met their usual figures: the
global route's estimate of setup (+4.6 ps) was run 027's (+4.3 ps, whose
sign-off read +6.1 ps). After the detailed route, extraction read -46.6
ps.

The incremental repair route
----------------------------

The incremental route of the repair stage (the default until 6a0febe)
routed 954 nets: the changed ones, the 23 with a non-default rule and 729
whose guides cross a new or resized cell. Its first iteration already had
1,701 markers at 30% and stopped on DRT-1231 at the SE pin of
``u_gather.g_column[0].head[42]``; the route session removed the wire of
``scan_en_leaf_net_71`` and routed again. That retry started from the first
attempt's 3,596 markers, ended its first iteration with 8,200, kept 3,596
(1,703 shorts, 1,273 end-of-line keep-outs, 241 metal spacing; 1,464 on
M2, 1,091 on M3) and routed nothing in its later iterations (0 s each).
The check session of the written database then stopped on DRT-1231 at the
SI pin of ``u_bin_dir.hold_shot_q[49]``. The detailed router reads the
design once in a session (run 029), so the retry in the same session is no
new start. Why the first iteration had so many markers was not found.
6a0febe makes ``REPAIR_ROUTE=full`` the default; the repair stages were
run again with it from the routing stage's database, and both full routes
ended with 0 markers.

The missed setup
----------------

Every failing path of the final report ends at a write-data pin of a bin
store (``u_bin_store0`` and ``u_bin_store1``, ``wd_in``). The worst starts
at ``u_bin_dir.read_position_q[1]``, which selects among the bin
directory's shot registers: through a chain of placement and wire buffers
to a BUFx16f with 86 loads (58.8 fF); the next arc, 183.7 ps for an
OA211x2 with 1.4 fF of load, includes that buffer's wire. From there the
path runs through the sort's write-data logic into the macro. The macro is clocked 22.9 ps before the launching flop::

    clock network delay (launch)      316.4 ps
    data arrival                     1223.5 ps
    clock network delay (capture)     293.5 ps, uncertainty -28.0, CRPR +25.8
    fakeram setup                      55.0 ps
    slack                             -44.1 ps

Both repair stages believed they had closed it. The repair stage's
``repair_timing`` went from -42.5 to +8.1 ps with 5 threshold-voltage swaps
and 13 pin swaps, and the second repair stage's from -50.1 to +8.7 ps with
4 resizes and 16 pin swaps, each with ``EST-0027`` (no estimated
parasitics, wire load models); the new routes then read -50.1 and -44.1
ps. An edited net loses its extracted parasitics and is timed with the
wire load models from there on, which is the likely reason for the
optimism; it was not probed. No buffer was inserted on the high-fanout
select.

What was not run
----------------

No ECO of the final database, and no new placement: a full route takes 48
minutes, and a second run did not fit before the landing.

Next
----

- Split the select's fanout (``read_position_q[1]`` of the bin directory)
  before the route, or give its path a margin at placement.
- Keep the repair from judging edited nets with wire load models: estimate
  the edited nets' parasitics from their placement (or from the global
  route) in the repair session, or leave pin swaps out of its moves.
- Then make the layout with both mends again and sign it off.
