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

Second try
----------

Not run yet: a route session that catches the stop, reads the nets that
the router named from its log (a pin without an access point, a
connectivity break, a pin not visited), removes their wires and routes
again, up to three times.
