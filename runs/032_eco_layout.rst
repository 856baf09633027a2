Run 032: the ECO stage on run 031's routed database; setup met at SS
=====================================================================

Run 031 laid out effde24's RTL (the mended ``update``) and missed setup at
SS by 44.1 ps. This run adds the ECO stage (``make eco``,
``flow/pds_slice/eco.tcl``, 5683030) between the second repair stage and
the final stage, runs it on run 031's routed database, and signs the
result off.

How it was run
--------------

Run 031's build folder was copied whole to ``/var/cache/s16_build``, the
build folder of the main checkout. Make's keys found every stage up to
the second repair stage unchanged except the two repair stages, whose keys
hash ``flow/pds_slice/repair.tcl``: c40b0ab had changed that file's header
comment (which route is the default) and nothing else. Both keys were
written again by hand with the new hash over run 031's databases, so that
the two full repair routes (about 48 minutes each) were not run again for
a comment. Three earlier starts, before both keys were written (a make of the
stage keys, then ``make eco`` twice), began the repair stages again and
were stopped; the two stages' folders were copied back from run 031's
build.

The ECO session ran once by hand first; its log printed each net's slack
in seconds (as -0.0 ps), and after that line was mended it ran again
through make with the same edits. Then, at 5683030: ``make eco`` (the ECO session and its route), ``make
final gds views``, ``make views-update`` and commit 08ba35f, and ``make
signoff SIGNOFF_FLAGS=--record`` at 08ba35f on the same build folder, where
make found every stage current (views-check passed 4 of 4 without
rebuilding).

The stages
----------

==============  =======  ===================================================
stage           time, s  note
==============  =======  ===================================================
ECO session     206      extraction (153 s) reads WNS -44.1 ps and hold
                         +9.6 ps, the final figures of run 031; 85 endpoints
                         below +20 ps at SS, 405 nets on their paths, 8 nets
                         split, 29 buffers (BUFx6f), largest move in
                         legalization 1.5 um
ECO route       3,604    every signal net (100,268) routed again, 0 markers,
                         peak 38.3 GB
final           204      WNS +14.7 ps, TNS 0, hold +8.5 ps, no slew,
                         capacitance or fanout violator
==============  =======  ===================================================

The split nets, each with its driver, its worst slack before the ECO, its
loads and the half perimeter of their box::

    net13174 (BUFx16f)  -44.1 ps  86 loads  48.0 um: 21 on the driver, groups 16,11,9,12,17
    net6603  (BUFx24)   -44.1 ps  38 loads  50.7 um: groups 6,18,14
    net13655 (BUFx16f)   -2.4 ps  77 loads  22.3 um: 13 on the driver, groups 19,15,12,18
    net2398  (BUFx6f)    -2.4 ps  31 loads  30.1 um: groups 8,23
    net1665  (BUFx6f)    +6.6 ps  41 loads  39.4 um: groups 12,16,13
    net2006  (BUFx5)    +10.1 ps  52 loads  38.9 um: groups 15,12,9,16
    net4646  (BUFx5)    +12.4 ps  80 loads  21.0 um: 18 on the driver, groups 10,22,18,12
    net4647  (BUFx10)   +12.4 ps  73 loads  24.3 um: 16 on the driver, groups 14,10,15,18

Why these nets
--------------

In run 031's final database, read with sign-off's SS parasitics, the worst
path ran from ``u_bin_dir.read_position_q[1]`` through a chain of
placement and wire buffers. Its two last nets made the miss: net6603 (a
BUFx24 with 38 loads spread 62 um east to west) reached the next buffer with 127 ps of
slew after 41 ps of wire, and net13174 (a BUFx16f with 86 loads over 13 x
35 um) reached the OA211x2 of ``shot_q[7]``'s read with 243.5 ps of slew
after 81.0 ps of wire, so that gate took 102.8 ps. Every other net on a
path below +20 ps whose wire delay passed 40 ps was of the same kind: 31 to
86 loads, one driver, 145 to 234 ps of slew at a pin. The macro clock was
22.9 ps earlier than the launching flop; moving it later was set aside,
because hold into the bin stores had only +17.6 ps at FF.

Result
------

The path of run 031's miss now ends at ``u_bin_store0.u_macro/wd_in[71]``
with +41.8 ps (the flow's final extraction), 85.9 ps better; the worst path
into a bin store is +35.9 ps (``bin_end_q[0]`` to ``wd_in[87]`` of the
second store). The worst path of the slice is now ``lookup_index[28]`` to
an entry of gather's third queue, +14.7 ps.

The sign-off command (``make signoff SIGNOFF_FLAGS=--record`` at 08ba35f)
gave::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup func SS +14.7 ps (TT +180.0, FF +237.9; shift SS +414.9), hold
+31.7 ps at SS, +22.8 at TT and +8.5 at FF, port-register skew 36.2 ps on
core_clk at SS (at most 47.2) and 8.5 ps on stripe_clk, clock-pin slew
28.7 ps at TT, IR drop 1.19% (8.33 mV) on VDD and 1.14% (7.98 mV) on VSS,
power 69.56 mW, drc (0 judged, 54,670 stock markers in 19 rules), lvs,
routing (0 violations), electrical (worst slew 285.4 ps at SS against 320),
rebuilt (the committed views equal the built ones) and the rest passed;
``--record`` renewed ``runs/signoff.csv``. An excerpt is in
``runs/032_signoff.txt``.

The own checks: floorplan, SLVT (0.3%), padding (0 of 22,307) and
reserved tracks (0 of 166,710 M7 shapes) passed; the four-state
simulation and the scan shift of all ten chains (12,069 scan flops, the
lengths of run 031) passed; the clock-trunk rule failed with 13.57 um on
115 trunk nets (M3 7.91, M4 2.54, M5 3.13 um; run 031: 11.43 um), since
the ECO route routed the trunks again.

CI passed 9 of 9 steps with an empty HOME on a fresh clone of 08ba35f
(1,439 s of steps), beside this sign-off.

What was not run
----------------

No run from an empty build folder: the flow from synthesis through the ECO
route takes about four hours. The stages up to the second repair stage
are run 031's, made from an empty build folder at effde24, whose flow
inputs are the head's but for the comment in ``repair.tcl``. Whether the
ECO route repeats byte for byte was not compared.
