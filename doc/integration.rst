Integration notes
=================

The chip carries eight ``pds_slice`` blocks that abut west to east in one
row. Each slice is a flat hard block of 310.784 x 141.265 um with ten SRAM
macros inside, two clocks and a 256-bit stripe bus that runs straight
through it, so a slice's east edge meets the next slice's west edge without
any routing between them. What each port does is in "Eriskay-PDS slice:
interface".

These notes describe release 1.3 (tag ``release-1.3``), the last release.
Its layout is run 032: the ECO stage on run 031's routed database of the
mended RTL (effde24), signed off at commit 08ba35f. The timing figures
below are read from its timing models (``views/``), and the sign-off
figures are run 032's. A layout figure that names run 017 (release 1.0)
was read on that run's database and holds for release 1.3 where the text
says so; a figure that names an older run was not read again. Release 1.3
has the outline, pins and reserved tracks of release 1.0, and the
abstract LEF opens the band around the east neighbour's first reserved M7
track (Routing over the slice). Release 1.2 (ee3f7c1, run 026) lays out an
``update`` with a fault that can clamp a dose high where it should clamp
low, and its abstract blocks that track; its models and those of release
1.1 are at their tags.

Outline and pins
----------------

The die origin is the lower-left corner. The core spans x 1.080 to
309.690 um and y 1.620 to 139.590 um. Every signal pin sits on the die edge
and reaches 0.084 um (north and south, M5) or 0.240 um (west and east, M4
and M6) into the block.

==============  ========================================  =====  ==========================================
edge            pins                                      layer  position (um from the origin)
==============  ========================================  =====  ==========================================
north           ``shot_in_valid``, ``shot_in_ready``,     M5     x 87.3 to 144.4
                ``shot_in_data[64:0]``, ``[127:124]``
north           ``shot_in_data[123:65]`` (unread)         M5     x 304.4 to 310.0
north           ``core_rst_n``                            M5     x 131.820
north           ``core_clk``                              M5     x 290.796
north           ``scan_en``                               M5     x 135.660
north           ``scan_in[3:0]``, ``scan_out[3:0]``       M5     x 57.5 to 263.9 (table in Scan)
south           ``dose_out_valid``, ``dose_out_ready``,   M5     x 79.1 to 150.1
                ``dose_out_data[127:0]``
south           ``stripe_clk``                            M5     x 2.508
south           ``scan_in[7:4]``, ``scan_out[7:4]``,      M5     x 3.6 to 308.0 (table in Scan)
                ``stripe_scan_in``, ``stripe_scan_out``
west            ``stripe_in_data[127:0]``                 M4     y = 2.124 + 0.096 k for bit k
west            ``stripe_in_data[255:128]``               M6     y = 2.128 + 0.128 (k - 128) for bit k
east            ``stripe_out_data[127:0]``                M4     same heights as ``stripe_in_data``
east            ``stripe_out_data[255:128]``              M6     same heights as ``stripe_in_data``
==============  ========================================  =====  ==========================================

Because bit k of ``stripe_out_data`` stands at the same height as bit k of
``stripe_in_data``, abutment connects the stripe of one slice to the next.
The first slice's ``stripe_in_data`` and the last one's ``stripe_out_data``
are routed by the chip.

Clocks and port budgets
-----------------------

``core_clk`` and ``stripe_clk`` are unrelated. No path in the slice crosses
between them, so the chip can skew or stop either one.

===============  ============  ============  ==================  =================
clock            func period   shift period  setup uncertainty   hold uncertainty
===============  ============  ============  ==================  =================
``core_clk``     943 ps        10 ns         28 ps               8 ps
``stripe_clk``   1,250 ps      10 ns         38 ps               8 ps
===============  ============  ============  ==================  =================

The budgets count from the mean arrival of the clock at the slice's port
registers, not from the clock pin. An input budget is the latest time after
that edge at which the chip may present new data at the pin, and an output
budget is the time the chip may take from the pin to its own register. The
earliest change is 0 ps for every port, so the chip must hold each input
until the slice's port registers have seen the edge. Sign-off assumes a
BUFx4_ASAP7_75t_L driver and a 10 fF load at every port.

=======================================  ============  ====================
ports                                    clock         budget in func
=======================================  ============  ====================
``shot_in_valid``, ``shot_in_data``      core_clk      input 425 ps
``shot_in_ready``                        core_clk      output 425 ps
``dose_out_ready``                       core_clk      input 380 ps
``dose_out_valid``, ``dose_out_data``    core_clk      output 380 ps
``stripe_in_data``                       stripe_clk    input 690 ps
``stripe_out_data``                      stripe_clk    output 625 ps
``scan_in``, ``scan_out``                core_clk      377.2 ps (40%)
``stripe_scan_in``, ``stripe_scan_out``  stripe_clk    500 ps (40%)
=======================================  ============  ====================

In shift every port gets 40% of the 10 ns period. ``core_rst_n`` has no
budget against a clock. Its wire to the first synchronizer stage is bounded
to 470 ps and it has no hold check, so the chip can drive it from anywhere.

The Liberty models count from the clock pins instead. Inside the slice the
clock trees add the insertion delay below, so the chip's tree must bring
each clock to the slice's pin that much earlier than to its own registers
for both to see the same edge. The last column is the latest
clock-to-output time of any output at a 10 fF load, counted from the pin.

======  ======================  ======================  ===================================
corner  ``core_clk`` insertion  ``stripe_clk`` insert.  latest output
======  ======================  ======================  ===================================
SS      214.5 to 313.4 ps       159.6 to 191.7 ps       561.8 ps (``dose_out_data[30]``)
TT      167.4 to 244.1 ps       126.2 to 154.2 ps       408.5 ps (``dose_out_data[30]``)
FF      140.7 to 204.6 ps       107.4 to 132.8 ps       321.7 ps (``dose_out_valid``)
======  ======================  ======================  ===================================

The figures are read from the release 1.3 models (the clock tree path arcs
and the clock-to-output tables at 10 fF). The input hold times in the
models are large (up to 201.2 ps for ``shot_in_data[127]`` at SS), because the
clock reaches the port registers that much after the pin. Once the chip's
tree is balanced to the insertion delay, they are ordinary
register-to-register hold checks.

Reset
-----

``core_rst_n`` is active low and asynchronous. A two-stage synchronizer on
``core_clk`` asserts and releases it on clock edges, so it can be asserted
and released at any time. It must stay low for at least four ``core_clk``
cycles (two for the synchronizer, one for the handshake stage and one for
the logic and clock gates).

==========================  ===========================================================
time                        what the ports show
==========================  ===========================================================
first two edges after fall  a beat can still move; a table entry taken then is written,
                            and any other beat belongs to the discarded window
from the third edge on      ``shot_in_ready`` and ``dose_out_valid`` low
while low                   both stay low, and no beat moves
after the rise              ``shot_in_ready`` rises as the interface's reset table gives,
                            parameters at their reset values, kernel tables unchanged
at all times                ``stripe_out_data`` follows ``stripe_in_data``
==========================  ===========================================================

A reset discards the open window and its counts. The stripe has no reset
and keeps passing data through a core reset.

Scan
----

The slice has eight core chains on ``core_clk`` and two stripe chains on
``stripe_clk``, one for each stripe register stage, with a shared
``scan_en``. The reset synchronizer's two flops are off the chains, which
hold all 12,069 scan flops (SDFH) of the slice. The chains below are
those of release 1.3: each port's place is the centre of its pin in run
032's final DEF, and each chain's length and inversion come from ``make
scan-sim`` on run 032's final netlist, which shifted all ten chains. The
ports' places follow from the pin placer on each netlist, so they differ
from release to release within their edge.

==========  ============================  ============================  ============  =======  ============
chain       in (edge, x um)               out (edge, x um)              clock         flops    output
==========  ============================  ============================  ============  =======  ============
core 0      ``scan_in[0]`` N 58.764       ``scan_out[0]`` N 79.596      core_clk      1,444    not inverted
core 1      ``scan_in[1]`` N 81.804       ``scan_out[1]`` N 98.796      core_clk      1,445    inverted
core 2      ``scan_in[2]`` N 143.820      ``scan_out[2]`` N 175.020     core_clk      1,445    inverted
core 3      ``scan_in[3]`` N 212.076      ``scan_out[3]`` N 233.964     core_clk      1,445    inverted
core 4      ``scan_in[4]`` S 28.812       ``scan_out[4]`` S 58.380      core_clk      1,444    not inverted
core 5      ``scan_in[5]`` S 63.180       ``scan_out[5]`` S 105.900     core_clk      1,445    inverted
core 6      ``scan_in[6]`` S 108.684      ``scan_out[6]`` S 153.708     core_clk      1,444    not inverted
core 7      ``scan_in[7]`` S 188.556      ``scan_out[7]`` S 240.012     core_clk      1,445    inverted
stripe 0    ``stripe_scan_in[0]``         ``stripe_scan_out[0]``        stripe_clk    256      not inverted
            S 3.756                       S 8.364
stripe 1    ``stripe_scan_in[1]``         ``stripe_scan_out[1]``        stripe_clk    256      not inverted
            S 300.012                     S 308.076
==========  ============================  ============================  ============  =======  ============

No chain has an inverter between its flops, so the inversion follows from
the length alone. Every scan output has a port buffer of its own, so the
chip sees one driver on it and no internal load.

To shift, hold ``core_rst_n`` high, set ``scan_en`` to 1 and run both clocks
at 10 ns. Each rising edge moves every chain by one flop, so the bit
presented at a chain's input comes out after as many edges as the chain has
flops. The scan flops have only an inverted output, so every flop inverts
and a chain of odd length returns its input inverted. Both modes hold
``scan_en`` constant, so its own paths are not timed. Change it only while
the clocks are stopped.

Power grid
----------

This section describes the grid as it stands in the global-routed
database of run 017, whose final layout has the same M8 straps. The
global-routed databases of releases 1.1 and 1.2 have the same M8 and M9
shapes: a count of the supply nets' M8 pieces, strap heights and
full-width pieces and of their M9 boxes by width gave the same figures on
run 017's and on run 019's, whose global-routed database is byte for byte
run 023's and whose DEF is run 026's. Release 1.3's shapes were not
counted again; its feed points (below) are those of the earlier releases.
The cells'
rails run on M1 and M2 along every row. Above them the grid has two
layers.

=================  ==============================================================
layer              shapes
=================  ==============================================================
M8 (horizontal)    a 0.192 um strap at every rail height, of the rail's net,
                   across the whole core and over the macros, ending 0.5 um
                   inside the core edge, and cut wherever it would come within
                   0.05 um of a stack pad of the other net
M9 (vertical)      in every 5.12 um, for each net, a pair of 0.096 um fingers
                   0.256 um apart and one 0.8 um strap in the gap between the
                   pairs, 0.7 um from the fingers
=================  ==============================================================

In run 017 the grid has 512 M8 straps (256 VDD, 256 VSS) in 4,462 pieces,
259 of them uncut across the full width. M9 has 61 VDD and 60 VSS finger
pairs and 60 wide straps of each net.

The fingers sit between two reserved M7 tracks and carry single-cut via
stacks from the rails and from the macros' M4 supply pins, so no stack
lands on a reserved track. A rail's stack passes through the M8 strap of
its own net and joins it there, while the other net's stacks pass beside
it. Over a macro the stacks stand on its M4 supply pins, whose heights
don't follow the rails, which is why the straps are cut there. The pads
that pdngen adds for minimum area count as stack pads for the cut. Because
the straps run on across the macros, each channel between macros is fed
through M8 from the M9 straps over its neighbours. The wide M9 straps meet
only the M8 straps, through a row of six V8 cuts 0.114 um apart at each
crossing, so none of their stacks comes near M7. The block's supply pins
are the M9 fingers (122 of VDD and 120 of VSS) and, from the final stage
on, the wide M9 straps as well.

The static IR analysis feeds each net where the chip's grid would: bumps on
a 50 um grid, VDD and VSS offset by half a pitch in x, each over a 16 um
pad, with every M9 strap of the net under a pad fed at the bump's height
(168 feed points per supply in runs 017, 023, 026 and 032). Each SRAM is assumed to draw
4 mW, which is an estimate. The specification's limit is 3% per rail
(21 mV at 0.7 V).

The sign-off analysis of run 032, at the workload's power on the routed
design (69.56 mW, of which 39.18 mW in the macros), reads 1.19% (8.33 mV)
on VDD and 1.14% (7.98 mV) on VSS (release 1.2, run 026: 1.05% and
1.06%).

That drop is only the slice's share, from the feed points down to the
cells. The chip's own drop from the bumps down to the feed points comes on
top of it and must be budgeted at the chip level. Note that the slice is
not a whole number of bump pitches wide (about 6.22 pitches), so in the
row of eight the bumps fall at another place on each slice, and the chip
must repeat the analysis with its own bump positions.

The project's own estimate on the placement of run 017 (``make place-ir``
in the release build, with the timer's default activity) reads 4.65%
(32.5 mV) on both rails, worst in the lane 2 channel at (260.2, 120.7) um
on VDD and (268.7, 90.2) um on VSS. Note that this estimate draws 146 mW,
about twice the 69.64 mW of the workload, so it is not a sign-off figure.
The earlier grids gave 27.4% (VDD) and 26.6% (VSS) at the sign-off of run
011, with M8 over the macros only, and 17.48% on VSS at the placement of
run 012, with M8 over the rails and the macro supply pins but not across
the macros.

Routing over the slice
----------------------

M7 tracks run at x = 0.016 + 0.064 k um from the slice's west edge. Every
fourth track (k divisible by 4, x = 0.016 + 0.256 m um, 1,214 tracks in
runs 017 and 023) is kept free of every shape of the slice, supply included, for
the chip's routes. The die width is 1,214 x 0.256 um, so those tracks
continue on one grid across all eight slices.

The chip may route straight M7 wires of minimum width (0.032 um) on the
reserved tracks, across the slice from north to south. Nothing else may
run over the slice: M1 to M6 and M8 are blocked whole, and the slice's own
M7 wires may stand on the neighbouring tracks, so a wider wire would break
spacing. On M9 the chip connects only to the supply pins. The abstract
LEF says the same: its M7 obstructions leave a 0.096 um gap around each
reserved track of the row's grid that comes within reach, the east
neighbour's first track at 310.800 um included, so the last obstruction
ends at 310.752 um, and they carry a design-rule width of 0.032 um, so a
router keeps minimum spacing to them. The abstract of release 1.2 (at its
tag) leaves no gap for that neighbour's track: its last M7 obstruction
runs to the east edge.

Views
-----

``make views`` writes every view from the final database of one run. The
abstract and the timing models are also committed in ``views/``. At the
release 1.3 tag they were written from the final database of run 032, and
the sign-off run found the same files (``make views-check`` passed 4 of 4
and sign-off's ``rebuilt`` passed); at the release 1.2 tag they are run
024's, at the release 1.1 tag run 020's and at the release 1.0 tag run
016's.
``make views-check`` (and sign-off) compares the committed files with the
ones just built.

======================================================  ======================================================
view                                                    use
======================================================  ======================================================
``build/flow/final/pds_slice.gds``                      layout for the chip GDS, in which the fakeram macros
                                                        are empty cells for the memories' own layout
``build/flow/final/pds_slice.v``                        final netlist, for flat timing and LVS of the chip
``build/flow/views/pds_slice_slow.spef``,               parasitics for flat timing at the slow and fast
``pds_slice_fast.spef``                                 corners (the kit has one extraction rule set, so
                                                        both hold the same extraction)
``build/flow/views/pds_slice.func.sdc``,                the slice's constraints of each mode as the layout
``pds_slice.shift.sdc``                                 resolves them, for checking the slice inside flat
                                                        chip timing
``views/pds_slice.lef``                                 abstract for the chip floorplan and routing
``views/pds_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``    timing models for block-level chip timing
======================================================  ======================================================

The Liberty models are written in func mode, one corner a session, from the
func SDC without its driving cell, so every input has an ideal edge and the
chip adds its own drivers. They give a setup and hold time for each input
and a clock-to-output table for each output, each against its own clock,
and the insertion delay of both clocks. ``scan_en`` and the 59 unread bits
of ``shot_in_data`` have no arcs, and shift mode has no model.
write_timing_model sets the SDC's derates aside, so the models carry none
and the chip must apply its own. Hold inside the slice is +8.5 ps at FF
after extraction (run 032), so where the chip's hold margins are thin, flat
timing with the netlist and SPEF is the reference.

Not signed off
--------------

Release 1.3's layout is run 032. ``make signoff`` at 08ba35f, on the build
folder of run 031 with the ECO stage run on it, gave SIGNOFF PASS with 29
checks passed; no run from an empty build folder was made at that commit.
The slice is still not signed off as the project's closure asks, because
its own rule on clock trunk wire below M6 fails with 13.57 um on 115 trunk
nets (M3 7.91, M4 2.54, M5 3.13 um; release 1.2: 22.99 um, release 1.1:
22.59 um, release 1.0: 61.66 um). The other two rules hold: no pin-dense
cell without padding (0 of 22,307) and no shape on a reserved M7 track (0
of 166,710).

``make rule-report`` writes all three rules of the final layout in one
report.
