Run 018: clock trunks in lanes on M6 (fourth attempt at the clock-trunk rule)
=============================================================================

This record holds the probes that decided the fourth attempt at the own
clock-trunk rule (zero trunk wire below M6) and the full run that tested
it. The RTL is unchanged (705dac8).

What the release layout shows
-----------------------------

The release GDS (run 017) around one VDD column of rail stacks at x
124.05 um and the trunk of ``clknet_0_stripe_clk`` (a KLayout listing of
M5 to M7 shapes in a 0.9 x 0.6 um window):

- the stack on the VDD rail at y 10.53 um has on M6 a shape of 54 x 54 nm
  (the M5-M6 pad of 46 x 54 nm, the M6-M7 pad of 54 x 32 nm and pdngen's
  patch), wider than 0.033 um and so owed 0.072 um of M6 spacing;
- the trunk runs on the M6 track at y 10.32 um from x 121.87 to 124.44
  um, then on the track at 10.448 um to 127.04 um, joined by an M5 piece
  of 0.128 um just east of the VDD column; 24 such pieces alternate along
  the net, one after each column;
- the track at 10.384 um, midway between the rails at 10.26 (VSS) and
  10.53 (VDD), passes the pads of both nets and is empty.

The track at 10.32 um is 0.06 um from the VSS rail and so is barred at
every VSS column; the track at 10.448 um is 0.082 um from the VDD rail and
barred at every VDD column (the net has the clock tree's double spacing).
Track assignment put the trunk on tracks that are barred at alternate
columns, and the detailed router repaired each column with a local track
change instead of moving the trunk to the free track. The run 017 record
reported the patches as 54 x 108 nm and left the two-track changes to an
untested "parity" hypothesis; both are superseded by this reading.

Probes
------

Each probe routed the 115 trunk nets alone on the release run's
global-routed database, with the guides of every other net set aside and
the flow's guide widening (M6 one gcell, M7 two gcells each side), 64
iterations at most; each ended with 0 markers among the trunk nets. The
own check measured each written DEF (the last column with the port reach
added to the check, see below). Scratch scripts, not in the repository.

=====================================================  =========  ==========  ================================
change (cumulative from the second row)                below M6   M5 <= 0.2   by layer (M2, M3, M4, M5)
=====================================================  =========  ==========  ================================
as built (run 017 record)                              79.53 um   198         --
stack pads on M6 32 nm tall, patches removed           62.45 um   147         1.44, 33.33, 3.98, 23.69
 + lanes: tracks within 0.064 um of a rail obstructed  90.27 um   97          1.44, 20.15, 36.45, 32.24
 + lanes from the pads' rows within 0.080 um, macros   24.23 um   8           1.44, 19.55, 0.29, 2.96
   too; M6 spacing of the non-default rules single
 + trunk guides below M6 clipped to the nets' cells    13.81 um   8           0, 10.41, 0.29, 3.11
   (check with the port reach: 13.55 um)
=====================================================  =========  ==========  ================================

What each step showed:

- Pads 32 nm tall: the kit's default vias enclose the cut on M6 along M6
  only (46 x 32 nm for the M5-M6 cut); the M6-M7 pad is drawn 70 x 32 nm
  so that the pair meets M6's minimum area (0.00224 against
  0.0021875 um2), and pdngen's M6 patches go. A track now needs to keep
  0.064 um from a pad's centre for spacing; the end-of-line window of the
  pad's short ends (0.04 um) makes it 0.072 um.
- Lanes: a thin obstruction (4 dbu, design-rule width 0.032 um) on the
  centre line of each M6 track that can't pass a row of pads, inside the
  trunks' M6 guides, so that track assignment sees the barred tracks.
  The first form (0.064 um from the rows' edges, nothing over the macros)
  straightened the stripe root but pushed the nets with double spacing
  off M6: none of their 73 M6 segments lay next to an obstruction, while
  517 of 550 plain trunk segments did, and ``net6736`` ran 12.38 um on M4
  beside ``clknet_0_core_clk``. The router applies a net's non-default
  spacing to every other shape, obstructions included (the spacing check
  of the detailed router's design rule engine), and every free lane has a
  barred track one pitch away, so a wire with double spacing fits in no
  lane.
- The second form takes the rows from the supply vias with an M6 layer
  (rails and the macros' supply pins), the reach 0.080 um (0.072 and a
  margin), and gives the tree's non-default rules the layer's own spacing
  on M6 while M7 keeps double spacing. Short M5 pieces fell from 147 to 8.
- What was left was mostly M3 between clock buffers 1.2 to 2.25 um apart
  (the stripe clock's leaf buffers at the two ends of the stripe band, and
  two core nets), inside the global router's low guides. Keeping the
  trunks' guides below M6 only over their own cells halved it.

The clock-trunk check counted the root nets' wire at their ports (M5 at
``stripe_clk``, M4 at ``core_clk``, 0.26 um) as trunk wire, although the
pins lie on those layers. The check now takes wire within 1 um of a root's
port pin as pin access, as it does at cells; it was seen to fail on a bad
input (the same DEF with ``stripe_clk``'s M5 piece at the port drawn
3.13 um long: 16.67 against 13.55 um).

Full run
--------

The full run cloned a048507 afresh into an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It was stopped as the routing
stage began, to take the guide clipping (f263ec9) and the check's port
reach (1b2890c), and once more a minute into routing; each new ``make``
took synthesis to global route from the build by their keys, which those
commits don't change, and ran the rest at 1b2890c. Stage times: synthesis
146 s, floorplan 29 s, grid 94 s, placement 965 s, clock tree 253 s,
global route 478 s, routing 2,564 s (0 markers), repair 188 s, repair
route 2,416 s (0 markers), final 151 s.

::

    SIGNOFF FAIL pds_slice (not signed off): 27 passed; failed: drc, rebuilt; not applicable: frozen, antenna, levels, faults, record

=================================  =======================  =========================
figure                             run 017 (release)        run 018
=================================  =======================  =========================
clock trunk wire below M6          61.66 um                 19.86 um (M3 10.09, M5 9.77)
  of it short M5 track changes     183 pieces               6 pieces, 0.74 um
  at the routing stage             --                       21.98 um
setup func SS / TT / FF            +9.2 / +148.5 / +221.6   +11.4 / +158.3 / +232.1 ps
setup shift SS                     +412.7 ps                +412.7 ps
hold SS / TT / FF                  +25.5 / +17.2 / +9.6     +24.5 / +15.9 / +7.2 ps
clock skew, port-register skew     77.7, 9.0 ps             81.4, 9.1 ps
clock-pin slew                     33.1 ps                  32.7 ps
static IR drop                     1.06% (7.45 mV)          1.07% (7.46 mV)
drc, judged rules                  0                        24,334 (M7.AUX.3)
markers in stock-class rules       58,883                   55,450
padding, reserved tracks           0, 0                     0, 0 (166,795 M7 shapes)
=================================  =======================  =========================

The two failures:

- drc: 24,334 markers of M7.AUX.3 ("M7 may not bend") at the rail
  stacks, for example at (83.10, 127.20) and (83.36, 127.20), a VDD pair
  of columns. The GDS there shows the M6-M7 cut and its pads 8 nm east of
  the stack's other shapes: a placed via keeps its outline, not its
  origin, and widening the M6 pad from 54 to 70 nm moved its origin by
  half the growth. The probes, which judged only routing, could not show
  it. Fixed in b8c5b6d: the grid stage places the widened vias again at
  their recorded origins, and the 551,530 supply via origins of the new
  grid equal the release grid's.
- rebuilt: the committed Liberty models differ from the ones built, as
  expected after a new layout (the clock's cell rise at SS 231.76 against
  234.56 ps). The abstract LEF is unchanged. The views are updated only
  from a run that passes.

What is left of the trunk wire (run 018's final DEF, 19.86 um): seven M3
pieces of 1.17 to 2.25 um (10.09 um) between clock buffers placed close
together (four of them on the stripe clock's leaf nets at the two ends of
the stripe band), which the detailed router laid outside the clipped
guides; ten M5 pieces of 0.26 to 3.84 um (9.20 um), the longest on
``clknet_2_0_0_core_clk_regs`` over the west store at x 82.33 um, where
the router went down from M7 rather than along it; six short M5 track
changes (0.74 um). Routing the trunks first, with M1 to M5 obstructed
outside their cells, then every other net with the trunks held, would bar
all of them by construction; a scratch trial of that on run 018's final
database (the 18 nets with wire below M6 rerouted alone) was stopped by
the kernel's out-of-memory killer at 38 GB in its first iteration, since
the sign-off command ran beside it, and has no result.

Run 019 repeats the full run from a clean clone of b8c5b6d.
