Run 010: detailed routing and final views
=========================================

The routing stage (``make route``) filled every row with filler and decap
cells of each flavor (168,474 instances), then ran the detailed router on M2
to M7 with 12 threads and at most 64 iterations. The final stage removed the
leftover scan-out drivers, wrote the database, DEF, netlist and SDC, and
extracted the parasitics with the kit's rules. The flow is that of commit 9021d41.

The router took 7,040 s and 39.1 GB at its peak. Most of that was the first
two iterations::

    iteration    0      1     2    3   4   5   6   7  8 ... 63
    violations   30960  4319  2586 224 57  42  41  41 4 ... 3
    minutes      26     30    14   5   2   8   7   4  (then seconds each)

From iteration 11 on, three markers stayed, one in each lane, every one the
same case::

    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane/u_table_y/u_macro net:g_lane\[0\].u_lane/table_rdata\[0\]
        bbox = (9.4160, 80.1600) - (9.4400, 80.2080) on Layer M4

Correction (written with run 012): the record first blamed a wire leaving
``u_table_y`` and called ``u_table_x`` flipped. In fact ``u_table_x`` sits
directly on top of ``u_table_y`` in the same orientation, so its
``rd_out[0]`` pin, 0.048 um above its lower edge, meets ``u_table_y``'s M4
obstruction at the seam (y = 80.14 um). The three markers stand as the
routing miss of this run.

==================================  ===============  ===============
figure                              global route     final, extracted
==================================  ===============  ===============
setup WNS, slow corner              +5.3 ps          +11.0 ps
setup TNS                           0.0 ps           0.0 ps
hold WNS, fast corner               +10.0 ps         +1.8 ps
router markers                      (not routed)     3
wire length                         802,871 um       643,990 um
antenna violations                  (not checked)    0
==================================  ===============  ===============

The final figures are the stage's own report (``summary.rpt``), on the
func constraints with the scan enable held low, both corners read from one
SPEF because the kit has one rule set. Hold lost 8 ps from global route to
extraction, which leaves a thin margin.

Wire by layer: M2 162,145 um, M3 228,386 um, M4 164,400 um, M5 19,274 um,
M6 66,490 um, M7 3,295 um.

``010_route.png`` shows the routed layout.

Not run in this stage: the typical corner, the shift mode, IR drop, DRC and
LVS on the GDS. Those are sign-off's, in the run that follows.
