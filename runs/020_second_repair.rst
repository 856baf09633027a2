Run 020: a wire cap in the repair and a second repair stage
============================================================

Run 019 missed one slew limit at SS after its repair stage routed the
whole design again. This run resumed run 019's build (a clean clone of
b8c5b6d, ``/var/cache/run019_build``) at the repair stage with the flow
of commit d389493 and the views of commit 39c4a1d, and reused its
synthesis, floorplan, grid, placement, clock tree, global route and
routing stage, whose inputs did not change.
It is not one ``make signoff`` from a clean checkout: that run is still
to come (README, Status).

The miss and its class
----------------------

Run 019's only electrical miss was ``place5246/A`` at 342.6 ps against
320 ps. Its net ``net5242`` is one of the 256 stripe nets between the two
stripe stages (``u_stripe.stage1_q[117]`` at the west end of the stripe
band to its inverter at the east end): the placement's repair buffered it
with a BUFx3 at each end, ``place5247`` at x 96.17 um and ``place5246`` at
x 267.89 um, and 172 um of wire between them. The slews of every pin above
160 ps, read by setting a limit of 160 ps on the routing stage's
extraction and on the repair route's extraction of run 019 (scratch
sessions):

========================================  =============  ============  =====
pin                                       routing stage  repair route  ratio
========================================  =============  ============  =====
``place5246/A`` (``net5242``)             244.2 ps       342.6 ps      1.40
``place4833/A`` (``net4829``, stripe)     247.3 ps       319.3 ps      1.29
third highest ratio (an AO32x1 input)     172.4 ps       204.8 ps      1.19
median of 27,029 pins                     --             --            1.00
========================================  =============  ============  =====

``net5242``'s wire capacitance rose from 33.5 to 38.6 fF between the two
routes. The repair stage repairs with 10% of slew margin on the routing
stage's extraction and then routes every net again, so a pin at 244 ps is
left alone, and only the long stripe wires swing by more than a fifth.
Swapping ``place5247`` to the same footprint's SLVT flavour gave 328.3 ps
(RVT 369.3 ps) on the same extraction, so no swap in place closes it.

Incremental route on the routed database
----------------------------------------

An ECO stage after the repair route (commits 9aef205 and e342e52, later
removed) extracted the repair route, found the miss (342.62 ps, as sign-off
read it), inserted 3 buffers in 5 nets, legalized them and removed the
wires of the 6 changed nets; a second session without timing libraries
routed them. With the other nets' guides set aside, the detailed router
counted 1.9 million markers by 60% of its first iteration (42 GB), and
was stopped; with every guide kept, 1.2 million by half of that
iteration, and was stopped. A scratch run of the second form to the end
of one iteration counted 3.2 million and then found nets that no edit
touched broken (``dose_out_data[24]``, "2 pin not visited").

The cause came out later in this run: a database written after
``extract_parasitics`` reads back with broken signal wires. This run's
repair-stage database (first try), extracted, written and read again in a
new session,
is 288 MB against 316 MB, and the detailed router's rule check
(``drt::check_drc``) finds 34,921 markers in the box (70, 0) to (90, 20) um
where the database as routed has 29; the same check in the extracting
session before the write found 29 (scratch sessions). The ECO session
wrote its database after extraction, so its router started from broken
wires: 34,921 markers in 400 um2 is about 3.8 million over the die, the
order of what the router counted. Run 016's incremental reroute, which
stopped with a segmentation fault, ran in the extracting session without a
write, and the check in such a session found the wires whole, so this does
not explain that failure.

A scratch probe after the sign-off run then tried the other order on this
run's repair-stage database, which no extraction had passed through. A
first session read the database as routed and the second repair stage's
SPEF of it (``read_spef``, no extraction), set a slew limit of 240 ps to
have something to repair (631 pins over it), ran ``repair_design``,
legalized the 54 new or resized cells with padding (all others locked),
placed the fill again, routed the changed nets globally
(``global_route -start_incremental`` / ``-end_incremental``), removed the
wires of the 98 changed nets and wrote the database. A second session,
without timing libraries, ran ``detailed_route`` on it with every net's
guides kept, 12 threads:

================================  ==========================================
iteration                         markers after it
================================  ==========================================
0 (incremental, whole die)        1,146 (10 min 22 s)
1 (incremental, whole die)        66 (9 min 54 s)
2                                 46
3, 4 (guides tiles)               4, 1
5 (stubborn tiles)                0
================================  ==========================================

It took 1,474 s in all (the full route of the repair stage: 2,503 s),
peaked at 39.1 GB, left every net routed, and the rule check of the same
20 x 20 um box found 29 markers, as on the database as routed. Every
other net kept its wire. This probe is not in the flow and was not judged
by sign-off; its scripts were scratch files.

The flow as run
---------------

- The repair caps the wire of each driver at 120 um
  (``repair_design -max_wire_length``). On the routing stage's
  extraction it found 12 slew violations and 148 long wires and inserted
  152 buffers in 152 nets (run 019: 11 buffers in 12 nets); legalization
  of the 154 new or resized cells moved one 16.3 um at most. RSZ-0065
  warns that a cap under 151 um adds wire delay; the stripe paths have
  over 400 ps of slack at SS.
- A second repair stage (``make repair2``) runs the same two sessions on
  the repair stage's route. With no miss it passes the routed database on
  as its file; the final stage reads it.
- The first try of this run wrote the second stage's database after its
  extraction although nothing was repaired. Sign-off then failed on
  routing (43,594 violations, 30,520 of them M2 minimum area), drc (2,253
  M3.S.6 and 326 M2.S.6 markers, 12 wires missing from the GDS) and lvs.
  Commit d389493 copies the file instead; the stages from the repair
  stage on were run again.

Stage times of the second try: repair 214 s and repair route 2,503 s
(8 iterations, 29,148 violations after the first, 0 after the eighth);
second repair 141 s (0 slew and capacitance misses on its extraction,
setup +4.2 ps and hold +7.8 ps as OpenROAD extracts), pass-through
107 s; final 152 s. The second stage's database is byte for byte the
repair stage's.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` in the resumed build, after
``make views`` and ``make views-update`` had put this layout's Liberty
models in ``views/`` (commit 39c4a1d; the abstract LEF was unchanged)::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` itself exited with an error, because the own clock-trunk
rule failed, as in runs 016 to 019::

    clock trunk wire below M6     clock_trunk      FAIL     22.59 um of trunk wire below M6 on 115 trunk nets (M3 8.39, M4 1.68, M5 12.52); 200.49 um of pin access within 1.0 um of the cells and ports; longest 3.84 um on clknet_2_0_0_core_clk_regs
    unpadded pin-dense cells      padding          PASS     0 of 22293 pin-dense cells without a free site on each side
    shapes on reserved M7 tracks  reserved_tracks  PASS     0 of 166816 M7 shapes on reserved tracks

Every other own check passed (floorplan, SLVT share, padding and reserved
tracks after placement and routing, four-state simulation, scan shift
through the 10 chains of the final netlist).

=================================  =======================  ========================  ========================
figure                             run 017 (release 1.0)    run 019                   run 020
=================================  =======================  ========================  ========================
setup func SS / TT / FF (ps)       +9.2 / +148.5 / +221.6   +6.9 / +147.0 / +218.7    +7.2 / +147.3 / +219.5
setup shift SS                     +412.7 ps                +412.7 ps                 +412.6 ps
hold SS / TT / FF (ps)             +25.5 / +17.2 / +9.6     +27.0 / +17.2 / +8.1      +26.2 / +16.7 / +7.8
clock skew, port-register skew     77.7, 9.0 ps             78.3, 9.6 ps              77.0, 9.4 ps
clock-pin slew at TT               33.1 ps                  33.4 ps                   33.2 ps
slew at SS                         passed                   1 pin at 342.6 ps         passed
static IR drop                     1.06% (7.45 mV)          1.07% (7.46 mV)           1.06% (7.43 mV)
power in the workload              69.64 mW                 --                        69.65 mW
drc, judged rules                  0                        0                         0
markers in stock-class rules       58,883                   55,490                    55,545
cells placed (sign-off)            99,466                   99,470                    99,611
cell area                          13,459.4 um2             13,460.2 um2              13,470.5 um2
clock trunk wire below M6          61.66 um                 22.11 um                  22.59 um
=================================  =======================  ========================  ========================

The 141 more cells than run 019 are the buffers of the wire cap. The
second repair stage found nothing to repair on the repair route's
extraction, so this run does not show the second stage repairing; it
shows the cap keeping the stripe wires under the limit through a new
route, and the second stage passing the route on unchanged.

Layout picture of the final database: ``runs/020_route.png``
(``make final-picture``).

Not done in this run
--------------------

- One ``make signoff`` from a clean checkout of this flow (about 2 h 45
  min with the second repair stage passing through, plus the sign-off
  command).
- The incremental route in the flow: the scratch probe above shows that
  the repair stages could route only their changed nets, from the
  database as routed with the parasitics read from a SPEF, so that every
  other wire stays and the second stage no longer draws a new route.
