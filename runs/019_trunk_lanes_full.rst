Run 019: the fourth clock-trunk attempt with the stack-via fix, from a clean checkout
=====================================================================================

This run cloned b8c5b6d afresh into an empty build folder and ran ``make
signoff SIGNOFF_FLAGS=--record`` once, from synthesis to the sign-off
command, with nothing resumed. Stage times: synthesis 152 s, floorplan
30 s, grid 119 s, placement 896 s, clock tree 263 s, global route 495 s,
routing 2,503 s (0 markers), repair 188 s, repair route 2,228 s (0
markers), final 152 s; about 2 h 40 min to the sign-off command.

::

    SIGNOFF FAIL pds_slice (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

=================================  =======================  ========================  =========================
figure                             run 017 (release)        run 018                   run 019
=================================  =======================  ========================  =========================
clock trunk wire below M6          61.66 um                 19.86 um                  22.11 um (M3 6.68,
                                                                                      M4 1.39, M5 14.04)
  at the routing stage             --                       21.98 um                  22.79 um
setup func SS / TT / FF (ps)       +9.2 / +148.5 / +221.6   +11.4 / +158.3 / +232.1   +6.9 / +147.0 / +218.7
setup shift SS                     +412.7 ps                +412.7 ps                 +412.7 ps
hold SS / TT / FF (ps)             +25.5 / +17.2 / +9.6     +24.5 / +15.9 / +7.2      +27.0 / +17.2 / +8.1
clock skew, port-register skew     77.7, 9.0 ps             81.4, 9.1 ps              78.3, 9.6 ps
clock-pin slew                     33.1 ps                  32.7 ps                   33.4 ps
static IR drop                     1.06% (7.45 mV)          1.07% (7.46 mV)           1.07% (7.46 mV)
drc, judged rules                  0                        24,334 (M7.AUX.3)         0
markers in stock-class rules       58,883                   55,450                    55,490
slew at SS                         passed                   passed                    1 pin at 342.6 ps
padding, reserved tracks           0, 0                     0, 0                      0, 0 (166,759 M7 shapes)
=================================  =======================  ========================  =========================

The stack-via fix holds: drc passed, and the GDS at the VDD pair of
columns where run 018 had its first markers (x 83.09 and 83.34 um, y
127.17 um) shows the M6-M7 cuts and the M7 pads on one centre line.

The two failures:

- electrical: one pin over the 320 ps slew limit at SS in both modes,
  ``place5246/A`` at 342.6 ps. Its net ``net5242`` joins two BUFx3 that the
  placement's repair put 172 um apart (``place5247`` at x 96.17 um,
  ``place5246`` at x 267.89 um, both at y 13.23 um). The repair stage
  judges the routing stage's extracted wiring and then routes the whole
  design again, so a net this long can come out over the limit in the new
  route; in run 018 it did not. No repair runs on the repair route's own
  extraction. This is a miss of the flow, not of the trunk change.
- rebuilt: the committed Liberty models differ from the ones built, as in
  run 018. The abstract LEF matches.

What is left of the trunk wire is of the same kinds as in run 018: M5
where the router leaves M7 over the west store (3.97 um on
``clknet_2_0_0_core_clk_regs``) and elsewhere (twelve pieces, 13.27 um),
M3 between clock buffers about 2 um apart (five pieces, 6.68 um), one M4
piece of 1.39 um and four short track changes (0.77 um). Two full runs of
the same flow gave 19.86 and 22.11 um, so the detailed router's choices
move it by a few micrometres from one route to the next.

Nothing of this run is in the README's table, the views or the layout
picture, which stay release 1.0's.
