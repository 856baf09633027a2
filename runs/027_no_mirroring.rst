Run 027: placement and clock tree without optimize_mirroring
============================================================

Release 1.2's clock-tree stage gave one of two databases from the same
legalized input (run 026), because ``optimize_mirroring`` visits the nets
through a hash map keyed by their addresses. 39fc6a2 removes the command
from the placement and clock-tree stages. This run built that flow from run
026's synthesis, floorplan and grid (copied into
``/var/cache/ctsB_build``; the clone is ``/work/ctsB``) to the views, to
show that the stages repeat and what the change costs, and to give the
head Liberty models of its own. It is not a clean-checkout run.

Repeats
-------

Two runs of the placement and clock-tree stages (``/work/ctsB`` and
``/work/ctsC``, side by side with run 026's routes) gave the same
databases, and a third clock-tree run after cb5664a, which shortens the
flow library that every layout stage sources, gave the same clock-tree
database again. A shorter library had moved the mirroring before (run 022).

======================  ==================  ==================  ==================
stage                   ctsB                ctsC                ctsB, cb5664a
======================  ==================  ==================  ==================
placement               6afca6ea            6afca6ea            (not rerun)
clock tree              91ddfc97            91ddfc97            91ddfc97
global route            ff62406e            67443020            1eb19279
======================  ==================  ==================  ==================

The three global-route databases differ in their bytes (by 36 bytes in
size between the first two), but their DEFs and route guides written in
scratch sessions are the same, and so are the preferred access points of
every pin, every instance's pin-access index, the database properties and
the stage's reports. Where the bytes differ was not found. The global-route
databases of runs 019 and 023 were the same byte for byte, and run 026's
differs from run 024's while its DEF is the same.

Cost at placement and global route
----------------------------------

==========================  =====================  =====================
figure                      run 026 (mirroring)    run 027
==========================  =====================  =====================
HPWL after placement        509,554 um             516,076 um
HPWL after the clock tree   537,811 um             545,192 um
clock tree WNS, hold        +4.6 ps, +15.8 ps      +2.1 ps, +15.7 ps
global route WNS, hold      +3.1 ps, +17.8 ps      +4.3 ps, +18.0 ps
global route wire length    799,421 um             798,970 um
overflow                    0                      0
==========================  =====================  =====================

The mirroring saved 1.3% of HPWL after placement and 1.4% after the clock
tree, but nothing in routed wire: the global route's wire length is the
same to 0.06%, and its slack is 1.2 ps better.

The route and the repair
------------------------

``make views`` then ran the rest of the flow on ``/work/ctsB`` at cb5664a.
Its first detailed route was ended by the kernel's out-of-memory killer
while run 026's sign-off shared the machine (this run had the higher
out-of-memory score, so that run 026 went on); the second ran alone.

======================  ==========  ======================================
stage                   time, s     note
======================  ==========  ======================================
detailed route          2,164       0 markers
repair                  37, 169     62 slew and capacitance misses, 153
                                    new or resized cells, 311 changed nets
repair route            1,376       1,444 nets, 0 markers, no DRT-1231
repair check (2 runs)   1,121       46 TAPER markers; 0 with the
                                    default rules
second repair           34, 81, 93  nothing to repair
final                   119
======================  ==========  ======================================

The incremental route did not stop on DRT-1231 this time; the nets that
it routed were others (1,133 wires removed, against 1,206 in run 026). The
check with each net's own rule found 46 markers of the TAPER kind, and the
second check, with the 27 nets' rules taken off, found none (7 min 4 s,
36.6 GB)::

    PASS route_markers: 46 markers, 46 on default-rule (TAPER) shapes of nets with a non-default rule, 0 other (27 nets with a rule in build/flow/repair/check.def); 0 markers with the default rules (build/flow/repair/check_default.rpt)

So each TAPER marker's gap reaches the default spacing, as sign-off's drc
had found for release 1.2 on a fifth of the windows.

Sign-off's timing checks (``signoff run --only
slack,corners,parasitics,electrical,clocks``, its own output folder) passed
on the final database, and the own checks gave:

==================================  ==================  ==================
figure                              run 026             run 027
==================================  ==================  ==================
setup, func, SS / TT / FF (ps)      +16.9 / +156.9      +6.1 / +169.0
                                    / +230.8            / +240.5
setup, shift, SS (ps)               +412.6              +412.7
hold, SS / TT / FF (ps)             +26.0 / +17.0       +28.2 / +18.4
                                    / +8.1              / +8.0
clock skew, port skew (ps)          80.3, 9.3           80.7, 9.4
clock-pin slew at TT (ps)           32.6                32.2
clock trunk wire below M6 (um)      22.99 on 115 nets   25.62 on 120 nets
                                                        (M3 7.84, M4 2.78,
                                                        M5 15.00)
SLVT share                          0.3% (254)          0.3% (254)
==================================  ==================  ==================

The worst setup path at SS runs from ``u_bin_dir.read_position_q[0]`` to
the write data of ``u_bin_store0`` (``wd_in[77]``), a macro input whose
timing rests on the fakeram's typical-only view, so the figure is an
estimate. The repair could not buffer that driver (RSZ-0075,
``makeBufferedNet failed``) and resized six cells. Setup at SS is 10.8 ps
below release 1.2's and the trunk wire 2.6 um longer; whether that comes
from the mirroring or from the placement that followed from it was not
separated.

``make views-update`` gave new Liberty models (the abstract LEF is the
same), and the head commits them. The models read, at SS, an insertion
delay of 230.4 to 361.2 ps for ``core_clk`` and 172.4 to 207.0 ps for
``stripe_clk`` (release 1.2: 234.8 to 363.9 and 161.3 to 190.3 ps).

The whole sign-off
------------------

Last, ``make signoff`` ran on the same build (``/work/ctsB``, with the
committed models copied in, not a clean checkout): ``views-check`` passed
4 of 4, every own check passed but the clock-trunk rule (25.62 um), both
simulations passed, and the sign-off command gave::

    SIGNOFF PASS pds_slice: 30 passed; not applicable: frozen, antenna, levels, faults

with drc at 0 judged markers (55,307 in the stock classes), IR drop 1.05%
(7.36 mV) at 69.62 mW, 99,539 placed cells and 638,736 um of wire. It
compared the record with the ``runs/signoff.csv`` of that checkout, which
held release 1.1's figures. A clean ``make signoff`` of the head is the
next step. Only the placement, clock-tree and global-route stages were run
more than once here, so whether it rebuilds this layout, and with it the
committed models, is for that run to show.
