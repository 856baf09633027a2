Run 009: global route and repair on the clock trees of run 008
=============================================================

The global-route stage (``make grt``) read the clock-tree database of run
008 with both corners, routed every net on M2 to M7 with the trunks on M6
and M7 and a flat 0.25 layer adjustment, and repaired slew, setup and hold
on the global-route parasitics, 8 threads.

A first pass, without the tie fix below, read -56.8 ps after routing and
+5.6 ps after repair. Its electrical report still held 1,089 slew
violations, the worst 4,352 ps against the 320 ps limit::

    g_store[0].u_bin_port/_0767_/A2       320.00 4352.43 -4032.43 (VIOLATED)
    _624_/A                               320.00 4348.79 -4028.79 (VIOLATED)

Every one of them was on a net driven by a tie cell. Synthesis keeps the
module hierarchy, so a constant passed into a module stays a port of that
module, and one ``TIELOx1`` drove 1,043 pins. The same violations were in
the placement report of run 007 (757) and after the tree (854), where they
were not read. ``repair_design`` leaves tie nets alone.

The stage now runs ``repair_tie_fanout`` for both tie cells ahead of global
routing, which added 1,146 low and 13 high tie cells, each beside its load,
followed by a detailed placement.

==================================  ================  ================
figure                              without tie fix   with tie fix
==================================  ================  ================
setup WNS after global route        -56.8 ps          -189.7 ps
setup WNS after repair              +5.6 ps           +5.3 ps
setup TNS after repair              0.0 ps            0.0 ps
hold WNS after repair (fast)        +10.0 ps          +10.0 ps
slew violations                     1,089             0
routing resources used              19.4%             19.7%
overflow                            0                 0
wire length                         789,524 um        802,871 um
stage time                          807 s             574 s
==================================  ================  ================

The worse slack before repair came from the legalization that made room for
the new tie cells, and repair took it back with 27 buffers and 82 resized
cells. The worst endpoint before repair was
``u_dose_store1/u_macro/wd_in[89]``.

The synthesis side of this (constants that cross kept module boundaries,
which also cost the gates that they feed) is not fixed. It would need
constant propagation across the hierarchy in synthesis, and so a new
placement.

Not run: detailed routing, extracted parasitics, the typical corner.
