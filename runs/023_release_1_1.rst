Run 023: release 1.1, one make signoff from a clean checkout of 39c4a1d
=======================================================================

This run cloned 39c4a1d afresh into an empty build folder
(``/var/cache/run023_build``) and ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from synthesis to the sign-off command,
with nothing resumed. No CI ran beside it; two short scratch sessions
(about a minute each, reading other builds' databases) ran during its
synthesis. 39c4a1d holds the
flow of run 020 (commit d389493) and the views that run 020 built.

Why this commit: run 022
------------------------

Run 022 was the first try, a clean run of 6e665af, which differs from
39c4a1d only in the flow library: it removed the reroute procedures that
no stage calls any more (``reroute_changed``, ``reroute_detailed``,
``reroute_marker_nets`` and ``flow/lib/guides.tcl``). Each layout stage
sources every file of the flow library. Its synthesis, floorplan, grid and
placement came out byte for byte as run 019's, but its clock-tree database
did not: the legalization after the tree mirrored one instance more::

    run 019:  [INFO DPL-0020] Mirrored 33856 instances   HPWL after 537810.7 u
    run 022:  [INFO DPL-0020] Mirrored 33857 instances   HPWL after 537810.8 u

Every line of the clock-tree log before that step was the same. A CI run
(``.ci/run`` on a fresh clone of 6e665af, 8 of 8 steps passed in 903 s)
shared the machine with run 022's placement and clock tree. Run 022 was
stopped in its global route, because a layout that differs from run 020's
would not match the committed Liberty models, and ``rebuilt`` would fail.

In the published OpenROAD source of the mirroring step
(``OptimizeMirroring``), the nets are kept in a container keyed by their
database addresses and sorted by wire length, so nets of equal length come
in address order; the installed binary was not checked against that
source. The addresses follow the session's allocations, which a sourced
script of another length, or threads timed differently under load, may
shift. This run, with the
procedures in, rebuilt run 019's clock-tree database byte for byte, with
the CI not running beside it; which of the two differences moved run 022
(the scripts or the load) is not settled. Commit 72cee9c puts the
procedures back at the head.

Later: run 025, a clean run with the release's flow library and nothing
beside it, built run 022's clock-tree database, and scratch runs of the
stage alone gave either database from the same input; neither the scripts
nor the load decided it (run 025 record).

Stages
------

From the make log of the run (14:20:40 to 16:58:53, 158 minutes):
synthesis 144 s, floorplan 29 s, grid 123 s, placement 866 s, clock tree
266 s, global route 499 s, routing 2,414 s, repair 194 s, repair route
2,274 s (0 markers), second repair 130 s (no miss on its extraction) and
its pass-through 97 s, final 130 s, then the GDS, the views, the own
checks, the simulations and the sign-off command (about 38 minutes
together).

Each stage database up to the routing stage has the same SHA-256 as run
019's, and the final DEF and netlist have the same as run 020's:

==============================  ==================  ===================
file                            SHA-256 (first 16)  the same as
==============================  ==================  ===================
synth/pds_slice.v               706aef3c841707b9    run 019
floorplan/pds_slice.odb         943875fcb9dc8d99    run 019
pdn/pds_slice.odb               eed43b43ee83184f    run 019
place/pds_slice.odb             6a9fb4c5413b6635    run 019
cts/pds_slice.odb               99e295de6841bf93    run 019
grt/pds_slice.odb               3132242ac6f06e9c    run 019
route/pds_slice.odb             7c95c308f92dccdd    run 019
final/pds_slice.def             ab7bd0e256ea0d3e    run 020
final/pds_slice.v               c0b7e60adeb01910    run 020
==============================  ==================  ===================

The sign-off summary differs from run 020's only in two run times (the RTL
simulation and the scan shift), and ``runs/signoff.csv`` is byte for byte
run 020's. ``make views-check`` passed 4 of 4 before the sign-off command,
which passed ``rebuilt`` too.

Result
------

::

    SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` itself exited with an error, because the own clock-trunk
rule failed, as in runs 016 to 020::

    clock trunk wire below M6     clock_trunk      FAIL     22.59 um of trunk wire below M6 on 115 trunk nets (M3 8.39, M4 1.68, M5 12.52); 200.49 um of pin access within 1.0 um of the cells and ports; longest 3.84 um on clknet_2_0_0_core_clk_regs
    unpadded pin-dense cells      padding          PASS     0 of 22293 pin-dense cells without a free site on each side
    shapes on reserved M7 tracks  reserved_tracks  PASS     0 of 166816 M7 shapes on reserved tracks

Every other own check passed (floorplan, SLVT share, padding and reserved
tracks after placement and routing, four-state simulation, scan shift
through the 10 chains of the final netlist). The committed abstract and
Liberty models matched the rebuilt ones (``rebuilt`` passed).

=================================  =======================  ========================
figure                             run 017 (release 1.0)    run 023 (release 1.1)
=================================  =======================  ========================
setup func SS / TT / FF (ps)       +9.2 / +148.5 / +221.6   +7.2 / +147.3 / +219.5
setup shift SS                     +412.7 ps                +412.6 ps
hold SS / TT / FF (ps)             +25.5 / +17.2 / +9.6     +26.2 / +16.7 / +7.8
clock skew, port-register skew     77.7, 9.0 ps             77.0, 9.4 ps
clock-pin slew at TT               33.1 ps                  33.2 ps
static IR drop                     1.06% (7.45 mV)          1.06% (7.43 mV)
power in the workload              69.64 mW                 69.65 mW
drc, judged rules                  0                        0
markers in stock-class rules       58,883                   55,545
cells placed (sign-off)            99,466                   99,611
cell area                          13,459.4 um2             13,470.5 um2
clock trunk wire below M6          61.66 um                 22.59 um
=================================  =======================  ========================

The drc check ran its deck on 96 of the die's 480 windows, as in run 017.
The rtl check proved 386 of 386 outputs and 12,095 of 12,123 registers'
next states equal to the RTL; 28 of 37,449 compare points rest on 20,000
random cycles.

The layout picture of the final database (``make final-picture``) is byte
for byte ``runs/020_route.png``; ``runs/layout.png``, the README's
picture, is that file.
