Run 021: an incremental route in the repair stage
=================================================

Runs 016 to 020 route the whole design again in the repair stage (about
40 minutes), so the repair route can change nets that no repair touched
(run 019's stripe wire). This run tried the form that the scratch probe
after run 020 had shown: the repair reads the routed database as the
routing stage wrote it, with the parasitics from a SPEF that a session of
its own extracted, and only the nets that the repair changed are routed
again. It resumed run 019's build (a clean clone of b8c5b6d,
``/var/cache/run019_build``) at the repair stage, whose stages up to the
routing stage are byte for byte release 1.1's (run 023), and is not a
sign-off run.

First try: the route stopped on an untouched pin
------------------------------------------------

The scripts of the first try (not committed) ran three sessions in the
repair stage: extraction with only the SPEF written (35 s), the repair
(148 s) and the route.

- The repair found what run 020's had found on the same extraction: 12
  slew violations and 148 long wires (RSZ-0034, RSZ-0037), 152 buffers in
  152 nets, one setup endpoint repaired with 2 VT swaps, no hold miss;
  154 new or resized cells were legalized with padding, every other cell
  locked.
- ``reroute_changed_nets`` counted 307 nets to route: 303 with new members,
  4 more without a wire, none more on changed cells. None of the 307 had a
  wire left when the session came to remove them: the edits and the
  incremental global route had dropped them. The route session counted the
  same 307 signal nets without a wire; every other net kept its wire.
- The detailed route (12 threads) read the database with every guide
  kept. Pin access found an access point for every pin
  (``#stdCellPinNoAp = 0``). Iterations:

  ==========================  ======================  =================
  iteration                   violations after it     elapsed, peak
  ==========================  ======================  =================
  0 (incremental, whole die)  4,392                   10 min 6 s, 37.6 GB
  1 (incremental, whole die)  136                     9 min 17 s, 38.4 GB
  2                           stopped at about 90%    --
  ==========================  ======================  =================

  The router stopped with::

      [ERROR DRT-1231] Pin clamp_count\[14\]$_SDFFE_PP0P_/SI does not have access point

  ``clamp_count[14]`` is an SDFHx1 at (128.25, 11.07) um. Its SI net
  ``net10320`` joins it to one hold buffer (``hold10327``) and is none of
  the 307: it kept its wire. New buffers of the repair stand within 3 um
  (``wire14062``, ``wire14063``, ``load_slew13639``). The sign-off
  command's closing notes describe the same stop on nets that an ECO did
  not touch, cured by removing those nets' wires too and routing again.

The routing stage's database itself is whole: the detailed router's rule
check of the box (70, 0) to (90, 20) um finds 16 markers on it, and 29 on
run 020's repair database (scratch sessions), against 34,921 on a
database written after extraction (run 020 record).

Second try: the route ended with 101 markers
--------------------------------------------

After run 023 the same build ran ``make repair2 REPAIR_ROUTE=incremental``
with the scripts of the commit that adds this section, less its marker check (next
paragraph): the first try's sessions behind a switch, and a route session
that catches the stop, takes the nets that the router named from its log
(``reroute_detailed`` of the flow library, given every net so that no
guide is set aside), removes their wires and routes again, up to three
times. The extraction and the repair repeated the first try's figures
(307 changed nets, 31 s and 142 s).

================================  ======================================  ==============================
attempt, iterations               violations after each                   elapsed, peak
================================  ======================================  ==============================
1, iterations 0 and 1             4,392, 136                              8 min 40 s, 8 min 10 s; 37.8 GB
1, iteration 2                    stopped (DRT-1231 on the same SI pin)   --
2 (net10320 without its wire), 0  4,493                                   8 min 20 s; 37.9 GB
2, iterations 1 to 3              237, 182, 101                           8 min 22 s, 40 s, 29 s; 38.1 GB
2, iterations 4 to 64             101 each                                --
================================  ======================================  ==============================

The second attempt finished all 64 iterations without an error and left
101 markers (39 metal spacing, 33 shorts, 14 end-of-line keep-outs, 12 cut
spacing on V3 and V5, 3 end-of-line spacing) on 96 nets: 41 of them with
a supply net, others on clock nets (``g_lane[1].u_lane.gclk``,
``clknet_0_g_lane[0].u_lane.gclk``, ``clknet_0_clonenet_1_u_hazard.gclk``),
on new buffer nets of the repair (``net13921``, ``net13957``) and on nets
that kept their wires (``net2650``, ``net5235``, ``net4996``). The route
session took 2,273 s for both attempts. The stage went on, because the
route session counted only unrouted nets: the second repair stage found
0 slew and capacitance misses on the new route's extraction, setup
+13.9 ps and hold +8.3 ps as OpenROAD extracts (run 020's second stage:
+4.2 and +7.8 ps), and passed it on. No final stage or sign-off ran on it.

The commit that adds this section therefore reads the router's marker report after each
detailed route of the repair stages and stops the stage on any marker or
on a missing report; on this run's report the count reads 101, on run
023's repair route 0, and a missing file is an error (scratch ``tclsh``
run of the procedure). Why the router can't clear the 101 was not found:
the markers against supply and clock trunk wires suggest kept wires that
the router does not rip up, or trunk lanes and guides that the kept trunk
wires no longer match, but neither was checked.

The incremental form is in the flow behind ``REPAIR_ROUTE=incremental``
(default ``full``), so that the next attempt starts from it. It is not
used by any sign-off run.
