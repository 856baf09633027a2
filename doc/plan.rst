Eriskay-PDS slice: specification
================================

The slice solves proximity dose for one window of up to 1,024 VSB shots. A
window is loaded from the shot stream, sorted into an 8x8 bin grid, corrected
by a fixed number of Gauss-Seidel sweeps and streamed out with a 16-bit dose
on every shot. Eight slices share the ASIC and take turns, so the figure that
matters is the correction rate in shot pairs per cycle. Independently of all
this, the 256-bit stripe bus of the fracture engine passes through the slice
on its own clock in exactly two register stages.

This document is the specification. The ports and every field that software
or a testbench sees are in "Eriskay-PDS slice: interface", and the review
table is in "Design review". The arithmetic background is "CmpSci 535
Discussion 7: Number Representations" (Weems),
sections "Multiplication" (carry-save reduction), "Division" (table-seeded
Newton-Raphson reciprocal) and "Rounding" (guard, round and sticky bits).

Names
-----

============================  ===============================================
item                          name
============================  ===============================================
level                         ``pds_slice``, one flat level
clocks                        ``core_clk`` (943 ps), ``stripe_clk`` (1,250 ps,
                              asynchronous to ``core_clk``)
reset                         ``core_rst_n``, active low; the stripe has none
modes                         ``func`` and ``shift`` (both clocks at 10 ns)
sizing parameter              ``LANES``, 3 (legal 3 to 5, set by run 001)
throughput figure             ``FIGURE lane_use_pct N``, goal at least 90 at
                              the delivered ``LANES`` = 3 (see below)
============================  ===============================================

``lane_use_pct`` is measured by the testbench's ``test=workload``: the
partner pairs of all sweeps of the workload window, divided by ``LANES``/4
pairs a cycle times the cycles from the window's last shot to its first dosed
shot. Five lanes reach about 88% (run 001), because gather reads four
candidates a cycle.

Number formats
--------------

Coordinates are unsigned integers in grid units. The host chooses the unit.

Shot record (64 bits)
~~~~~~~~~~~~~~~~~~~~~

========  ======  ===========================================================
bits      field   meaning
========  ======  ===========================================================
15:0      x0      left edge
31:16     y0      bottom edge
41:32     w       width, 0 to 1,023
51:42     h       height, 0 to 1,023
59:52     t       target dose level
63:60     tag     host's own bits, carried through unchanged
========  ======  ===========================================================

The shot covers x0 to x1 = x0 + w and y0 to y1 = y0 + h. Edges are computed in
17 bits, so a shot may reach past 65,535. The centre used for binning is
cx = x0 + (w >> 1) and cy = y0 + (h >> 1).

Dose-store entry (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ======  ===========================================================
bits      field   meaning
========  ======  ===========================================================
27:0      E       area-weighted target, E = w * h * t
47:28     R       reciprocal of the self term, {p[4:0], Y[14:0]}
63:48     d       dose, unsigned, 8 fraction bits (256 is a dose of t = 1)
========  ======  ===========================================================

The dose criterion is the mean exposure over the shot. The exposure integrated
over shot i is the sum over j of K_ij * d_j, so the target is t times the
area. Without the area, a 0.1 um square isolated shot would get about 100
times the dose of a 1 um square one.

Kernel table entry (32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each axis has a table of 256 entries, Q(k * 2^S) for k = 0 to 255, where S
is the table step shift.

========  ======  ===========================================================
bits      field   meaning
========  ======  ===========================================================
19:0      v       Q at the entry, unsigned, 8 fraction bits
31:20     s       slope to the next entry, v[k+1] - v[k], unsigned
========  ======  ===========================================================

Q is the twice-integrated kernel of one axis, Q(u) = integral from 0 to u of
(u - s) g(s) ds, which is even in u. For a normalized Gaussian g it is the
integrated error function. The host fills the tables. They must reach the
largest edge distance in use, range plus two shot widths, because the lookup
holds the last entry beyond the table.

Overlap of two shots
--------------------

For target i and partner j, the x factor of the exact Gaussian overlap of the
two rectangles is a signed sum of four lookups, with a1, a2 the edges of i and
b1, b2 the edges of j:

  Fx = Q(a2 - b1) - Q(a1 - b1) - Q(a2 - b2) + Q(a1 - b2)

The lane looks the four distances up in this order, one a cycle. Fy is the
same in y with y0 and h. The integer operations are exact as written.

1. u is the distance as an 18-bit signed number and U = abs(u), 17 bits.
2. k = U >> S and f = U & (2^S - 1). If k > 255 then k = 255 and f = 0.
3. q = v[k] + ((s[k] * f) >> S), 21 bits.
4. F = q0 - q1 - q2 + q3, 23-bit signed.
5. K = (Fx * Fy) >>> 8, an arithmetic shift of the 46-bit product,
   saturated to 30-bit signed (-2^29 to 2^29 - 1).
6. The lane product is P = K * d_j, 46-bit signed, with d_j unsigned.

K is symmetric, K_ij = K_ji, because Q is even. For the self pair (i, i) the
lane is given d = 1, so its product is K_ii.

Reciprocal
~~~~~~~~~~

R_i is computed at load from K = K_ii by a table-seeded Newton-Raphson
iteration. If K <= 0, R = 0. Otherwise:

1. p is the position of the leading one of K (0 to 28).
2. a = K << (14 - p) when p <= 14, else K >> (p - 14); 2^14 <= a < 2^15.
3. The seed y = SEED[a[13:8]] << 6, with
   SEED[n] = floor((2^23 / (2^14 + 256 n + 128) + 1) / 2), an 8-bit table
   of 64 entries (254 down to 129).
4. Two iterations of e = (a * y) >> 14, t = 2^15 - e, y = (y * t) >> 14,
   each with unsigned arithmetic and t taken as 16 bits.
5. Y = min(y, 2^14), and R = {p, Y}. Then 1/K is about Y * 2^-(p + 14).

Scaling and rounding
~~~~~~~~~~~~~~~~~~~~

A dose is computed from a residual r, a 57-bit signed number, and R = {p, Y}:

1. v = r * Y, exact.
2. With n = p + 14, the quotient is the arithmetic shift v >>> n, plus one if
   the guard bit (bit n - 1 of v) is set and either the sticky bits (bits
   n - 2 to 0) or the quotient's lowest bit are set. That is rounding to the
   nearest value, ties to even.
3. A quotient below 0 gives d = 0 and one above 65,535 gives d = 65,535. Each
   such case adds one to the clamp count of the status beat.

Window flow
-----------

Load
~~~~

A window opens with its first shot beat and closes with the shot beat whose
last flag is set. Shot n of the window (n = 0, 1, ...) is kept at index n
until the sort.

* The shot is binned by its centre. bx = (cx - OX) >> P, taken as 0 when
  cx < OX and as 7 when above 7. by is formed the same way. A shot clamped in
  either axis adds one to the out-of-grid count. Its bin is b = 8 * by + bx.
* A shot breaks the bin-pitch rule when max(w, h) + range > 2^P. Such shots
  are counted, and their partners may be incomplete. The rule holds the
  centre distance of two shots in range within one bin pitch, because shots
  are binned by centre.
* The shot record is written to the binned store and E = w * h * t to the
  dose store at index n.
* The self pair (n, n) goes through a lane with d = 1, giving K_nn. The
  reciprocal unit forms R_n, and the initial dose is the scaling above with
  r = E << 16. ``shot_in_ready`` can fall while the reciprocal unit is busy.
* Shots past the 1,024th are dropped and counted in their own field only
  (they are not binned, so they add nothing to the out-of-grid or bin-pitch
  counts). The window still closes on the beat flagged last, even when that
  beat is dropped.

Parameter beats inside an open window go to shadow registers, and table
writes there are dropped and counted. From the last shot until the window's
status beat has been accepted, ``shot_in_ready`` stays low, so later
configuration waits in the stream. A window therefore always uses the tables
and parameters that were in force when it opened, and its successor gets the
ones sent after its last shot. Between windows both take effect at once, and
if the window held a parameter beat, the shadow registers are copied in when
the status beat is accepted.

Sort
~~~~

The directory counts the shots of each bin during the load. At the close it
forms base[b] as the sum of the counts of the bins before b (b in row-major
order, by major) and moves every shot to its bin position with this in-place
cycle-following sort, where A is the window in index order:

.. code-block:: text

   next[b] = base[b] for every b
   for b in 0 .. 63:
     while next[b] < base[b] + count[b]:
       x = A[next[b]]
       c = bin(x)
       while c != b:
         y = A[next[c]]
         A[next[c]] = x
         next[c] = next[c] + 1
         x = y
         c = bin(x)
       A[next[b]] = x
       next[b] = next[b] + 1

Each move is one read and one whole-word write. The binned store and the dose
store are permuted together, so a shot's geometry and its dose entry share
one index. The sort is not stable: the order inside a bin is defined as the
exact result of this algorithm, and the reference model runs the same one.
For example, the arrival order B1, A1, B2, A2 (A in bin 0, B in bin 1) sorts
to A2, A1, B1, B2.

Sweeps
~~~~~~

For each sweep and each target i in index order (which is now bin order),
gather reads the candidates of the nine bins around the target's bin. The
three bins of one row are one run of consecutive indices, so three runs are
read. A candidate j (j != i) is a partner when the rectangles are within the
range in both axes:

  gap_x = max(a1, b1) - min(a2, b2) <= range, and the same in y.

The new dose is

  d_i = scale(R_i, (E_i << 16) - sum over partners j of K_ij * d_j)

where d_j is the newest dose of j: this sweep's for j < i and the previous
sweep's (or the initial dose) for j > i. The sum is exact in 56 bits, so its
order is free. The result is identical, bit for bit, to the sequential loop
of the reference model (``model/pds_model.py``).

Drain
~~~~~

Egress streams every shot in index order with its dose, then the status beat.
When the status beat is accepted the slice returns to idle, copies the shadow
parameters in if the window held a parameter beat, and raises
``shot_in_ready``.

Pipeline
--------

Lanes
~~~~~

Each lane takes a pair every 4 cycles, does one x and one y lookup a cycle
from its own two table macros, and keeps no state between pairs. Its depth is
fixed (``DOSE_STAGE`` and ``LANE_LATENCY`` in ``pds_pkg``), so nothing inside
a lane stalls. Gather issues up to ``LANES``/4 pairs a cycle, round robin over
the free lanes. With five lanes a second pair can issue in the same cycle
when its dose read falls on the other dose macro.

Every target takes at least one lane slot. The slot that carries a target's
last pair is flagged, and a target without partners gets one empty slot whose
product is zero.

Dose reads and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

A pair's partner dose is read from the dose store two cycles before the lane
needs it. The registered read data goes through the forwarding check into the
lane's operand register in one cycle.

Targets are numbered by a tag that runs on across sweeps. The in-flight table
has 16 slots, one for each tag modulo 16, holding the shot index, the new
dose and whether it has been written. A dose becomes ready at the edge at
which it is written, so one flag serves for both. A target is issued, and
gets its slot, only after the target eight tags before it has written its
dose.

* When gather reads a candidate, it records as the pair's source the newest
  slot that holds the partner's index and has not yet been written. The pair
  then takes its dose from that slot at the forwarding check, and otherwise
  from the store, which it reads only in that case.
* A pair whose partner is in flight when gather reads the candidate is
  deferred until the target's other pairs have issued, and it issues only
  once its source's dose is ready. Deferral depends on in-flight state,
  never on the sweep number.
* The source slot cannot be reused before the pair has passed the forwarding
  check: reuse needs the target eight tags after the source to have written,
  and that target is not older than the pair's own target, which writes only
  after the pair's product.

This handles a dose that is read while its write is still on the way, and a
shot that is in flight for two sweeps at once. In a window of two shots A and
B in range, sweep 2's pair (A, B) takes B's sweep 1 dose from B's slot, and
sweep 1's pair (B, A) takes A's sweep 1 dose from A's first slot, never from
its sweep 2 slot.

Dose store ports and whole-word writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro is single ported. In a sweep, gather schedules every access to the
dose macros: each pair's partner read, and update's read and write of the
target's word, which happen a fixed number of cycles after the target's last
pair issues. Gather leaves the read slot of those cycles empty on the
target's macro, so no read is lost or displaced. Reading the target's word at
the end rather than at the start saves holding E, R and the partner entry for
up to eight targets in flight.

Every 128-bit word holds two shots and the macros have no write mask. The
write of target i carries i's new entry and the partner entry (i xor 1) from
the word that update read. When i gets its slot, the table is searched for
the newest unwritten slot of the partner, as for a candidate. If there is
one, the partner's dose in the write is taken from that slot, because its
write may land after update's read. Because consecutive targets share a
word, a plain read-modify-write would lose the first one's dose.

Update
~~~~~~

Update registers the lane products on arrival, reduces each target's
products in carry-save form, subtracts the sum and carry from E << 16, scales
and rounds, and writes the word. The halves of a carry-save pair have no sign
of their own, so the pair is kept as wide as the residual (57 bits) and the
residual is formed modulo 2^57, with no half widened. A lane flags each product a cycle ahead, so
update still reads the target word in the cycle of the last product. From
the cycle the last product of a target reaches update to the cycle its dose
is written is at most 8 cycles. The RTL asserts this bound. The initial doses
of the load go through the same scaling, because load and sweeps never
overlap, so the slice has one ``scale_round`` and one clamp count.

Control timing
~~~~~~~~~~~~~~

The sweep pipeline has fixed offsets, counted from the cycle c in which
gather picks a pair. Gather plans the dose store from them.

=================================================  =============================
event                                              cycle
=================================================  =============================
pair in the issue registers                        c + 1
lane samples the pair (its edge 0)                 edge c + 2
partner dose read, unless forwarded                c + ``DOSE_STAGE`` - 1
forwarding check                                   c + ``DOSE_STAGE`` + 1
product valid at update                            c + 2 + ``LANE_LATENCY``
target word read (last pair only)                  the product cycle
dose write (last pair only)                        the product cycle + 3 +
                                                   ``SCALE_LATENCY``
=================================================  =============================

With the package values (``SCALE_LATENCY`` of 4) the write follows the last
product by 7 cycles. The three cycles before scaling are the input register
of the products, the carry-save step and the subtraction from E << 16.

Within a target, normal pairs issue first, round robin over the four
candidate columns (index modulo 4, which is also the partner's dose macro and
half). Each column has a pair queue of eight. Gather reads a beat of four
candidates only when every column has room for one more pair besides those
of the two beats still in flight, because the range test gives its result two
cycles after the read. A target's range bounds are formed a cycle after its
record is read, so its first candidate beat follows its record by two
cycles. Deferred pairs wait in a queue of two for each column and issue once
no normal pair of the target is ready. A deferred pair that finds its queue
full waits in the normal queue instead and blocks that column until its
source is ready. The last pair is held back until the target's candidates are
all read, so that it can be flagged. With five lanes the second pair of a
cycle must read on the other dose macro.

In the load, each store word is written once, when its second shot or
entry is complete, or when the window's last shot leaves it half full. The
empty half is then zero. A dropped shot is neither binned nor counted as out
of grid or against the bin-pitch rule.

Clocks, reset and test
----------------------

``core_clk`` clocks everything but the stripe stages, and ``stripe_clk``
clocks only the stripe stages, so no signal crosses between the clocks in
``func``.

``core_rst_n`` is sampled by a two-stage synchronizer, which asserts and
releases on ``core_clk`` edges. The synchronizer's output masks the port
handshake outputs (``shot_in_ready``, ``dose_out_valid``) from the edge at
which it asserts, and a third stage resets the rest of the logic, the
handshake registers included, one cycle later. The ports
therefore never change between edges, and no transfer completes while the
logic behind a port is in reset. Up to two transfers can complete on the two
edges after ``core_rst_n`` falls. A table entry taken then is written, since
the tables are not window state, and the reset discards any other beat with
the rest of the window. The minimum reset length is four ``core_clk`` cycles: two for
the synchronizer, one for the handshake stage and one for the logic and the
clock-gate latches, which the gate wrapper holds open during reset.
``shot_in_ready`` rises after ``core_rst_n`` rises as the interface's reset
table gives. The stripe stages have no reset and run on through a core reset.

Scan has eight core chains on ``core_clk`` and two stripe chains on
``stripe_clk``, one for each stripe stage, with a shared ``scan_en``. The
synchronizer's flops stay off the chains. Clock gates are ICG cells behind a
wrapper, with their test enable on ``scan_en``.

Memories
--------

====================================  ====================  ==================================
instance                              macro                 content
====================================  ====================  ==================================
``u_bin_store0``, ``u_bin_store1``    ``fakeram_256x128``   shot records, two a word
``u_dose_store0``, ``u_dose_store1``  ``fakeram_256x128``   dose-store entries, two a word
``u_lane*/u_table_x``, ``_y``         ``fakeram7_256x32``   kernel tables, one copy per lane
====================================  ====================  ==================================

Index i lives in word w = i >> 1, which is in macro w & 1 at address
w >> 1, in bits 63:0 for an even i and bits 127:64 for an odd one. Read data is valid only in the cycle after a read with the chip enable
set, and no logic uses it in any other cycle. A read and a write never go to
one macro in the same cycle.

Floorplan
---------

The slice is one flat level. Its data flows from the shot input on the north
edge through the stores and lanes to the dose output on the south edge,
while the stripe crosses from west to east along the south edge.

.. code-block:: text

    north: shot input, core_clk, core_rst_n, scan
   +---------------------------------------------------------------------------+
   |        ingest band (input register, binning, store writes)                |
   | B0 | gather | B1 || T1 | lane1 | T0 | lane0 | D0 | hazard | D1 | lane2 | T2 |   |
   |    |  dir   |    ||    |       |    |       |    | update |    |       |    |   |
   |        egress, stripe repeaters                                           |
   | stripe stage 1                                            stripe stage 2  |
   +---------------------------------------------------------------------------+
    south: dose output, stripe_clk near the west end, scan

* The dose stores stand in the middle with their pins toward the hazard and
  update channel between them. The lanes stand against the dose stores'
  backs, lane 0 to the west and lane 2 to the east, and lane 1 one column
  further west. The one-cycle forwarding path from the registered dose data
  to the lane operand registers then crosses one store width (16.7 um), where
  the first row order (lanes at the die ends, gather between them and the
  dose stores) made it cross about 66 um of macros and channels.
* The binned stores stand at the west end in a facing pair, pins toward the
  gather channel, and B0 sits flush with the west core edge. Gather's issue
  path to the lanes is registered, so it can take the longer way.
* Each lane's two tables stand in a column with their pins toward the lane
  logic, the y table at the bottom of the macro row and the x table above it
  with a gap of one halo, so the upper table's pins stay clear of the lower
  table's obstruction. Tables draw about 11 uW/um2 against under 1 for the
  logic, so none sits at a die edge. A strip of 20 um east of the last table
  column holds logic and is long enough for its rows to get taps.
* Macros are placed in R0 or MY only, so that their M4 pins stay on a
  vertical edge. Their origins sit on the site grid in x and, in y, on a
  multiple of 2.16 um, which is a row boundary and puts the M4 pins on M4
  tracks.
* The channel widths follow the cell area of the units in each channel. Back
  to back macros stand two halos (4 um) apart.
* The stripe band is about 20 um tall along the south edge. Stage 1 sits in
  a fenced region at the band's west end and stage 2 in one at its east end,
  each holding its 256 registers with the inverters on their pins. This
  keeps the stripe out of the paths from the stores to the lanes.
* The west and east edges carry only the 256 stripe pins each, at equal
  heights, because slices abut west to east. Every other pin is on the north
  or south edge.

Sizes
~~~~~

The macros take 7,725 um2 (four 16.72 x 84 um stores and six 8.36 x 42 um
tables at three lanes). The cells were first estimated at 50,000 and
6,300 um2 with padding. The first synthesis gave about 95,000 cells at three
lanes, because gather's pair queues, the bin directory and the shared
scaling stage are larger than estimated, and because synthesis kept the
hierarchy, which left a tie cell for every constant passed between units and
a buffer on every pass-through net. The planned size is therefore corrected
to about 100,000 cells. Synthesis maps each unit on its own and flattens
the mapped netlist, so registers keep their RTL names and pass-through nets
need no buffers. Mapping the flattened design whole was tried (run 012): it
propagated the constants between units but timed about 70 ps slower, because
ABC, which maps without a delay target, relaxes every path to the slowest
path of the network that it is given. A constant passed between units
therefore stays a tie net into mapped gates. The cell count of each run is
in ``runs/``.

The floorplan derives the outline from the synthesized cell area: the
narrowest die, 2.2 times as wide as tall and a whole multiple of 0.256 um
wide (four M7 pitches, so the reserved tracks of abutted slices stay on one
chip grid), whose core holds the cells with padding, the macros and the
taps at 50% utilization. It never exceeds the outline of RTL freeze,
312.576 x 142.080 um (44,410.8 um2), which is a goal of the limits.

Routing
~~~~~~~

Signals route on M1 to M7. M7 tracks sit at x = 0.016 + 0.064 k um from the
die's left edge. Every track with k divisible by 4 is blocked over the whole
die for every shape, supply included, and keeps free for the chip's routes
over the slices. Via stacks land on M7 only between reserved tracks.

Cells with five or more signal pins (clock pins counted, supply pins not)
get one site of padding on each side at every placement step, and the
starting utilization counts that padding as cell area.

Clock trunks above the leaf clusters route on M6 and M7 only. The macros'
clock pins are leaves of the register tree, not a separate macro tree.
The tree builder would put them on a tree of their own, which arrived up to
120 ps away from the flops in run 008, so they are taken off before the
tree is built. Each then gets its own BUFx8 beside its clock pin, driven by
the branch that feeds the nearest register leaf buffer of the same clock
gate. Leaf clusters hold at most 16 sinks within 20 um, which keeps each
stripe stage, fenced in its corner of the stripe band, within a few
picoseconds of its own registers.

The M6 tracks near a rail pass the rail's stacks only where the stacks'
M6 pads leave them room, and the stacks of the two nets stand in
alternate columns on alternate rails. Since the fourth attempt at the
trunk rule (run 018, after release 1.0; in release 1.1) the stacks'
M6 pads are 32 nm tall, as the kit's default vias, so that a track keeps
clear of a pad at 0.072 um from its centre (spacing and the end-of-line
window), and the detailed routes mark each track nearer than 0.08 um to a
row of pads, inside the trunks' M6 guides, with a thin obstruction (trunk
lanes). The trunks' guides below M6 cover only their own cells and ports.
A lane is one M6 pitch from a marked track, so the tree's non-default
rules keep double spacing on M7 only and take M6's own spacing on M6.

The fifth attempt (runs 028 to 030, reverted) routed the clock trunk nets
alone, in a session of their own, before any other net, with M2 to M5
obstructed outside windows of 0.35 um around the cells and ports of every
trunk net, and every other net in a second session around the fixed
trunk wires. The trunks' route left 0.51 um below M6, but the second
session kept 39 markers and ran out of memory, so the routing stage
routes every net in one session again. The router reads the design once
in a session and keeps it, so an obstruction made or removed after a
session's first route is not seen there (run 028 record). Release 1.0 has
61.66 um of trunk wire below M6; run 018 had 19.86 um, release 1.1 has
22.59 um, release 1.2 22.99 um and release 1.3 13.57 um.

Power grid
~~~~~~~~~~

The grid is sized from a budget of the static drop, 3% of 0.7 V (21 mV) on
each rail.

* Supply current. The sustained workload of run 011 drew 70.0 mW, 39.2 of it
  in the ten macros (each assumed at 4 mW, an estimate), so the slice draws
  about 100 mA. The chip feeds each supply from bumps on a 50 um grid, VDD
  and VSS offset by half a pitch in x, each bump over a 16 um pad. Every M9
  strap of the net under a pad is a feed point at the bump's height. A bump
  then serves about 2,500 um2 and 5.6 mA.
* Sheet resistance. M8 and M9 are taken at 0.40 ohm a square, the value of
  M7 in the platform's wire RC (the platform gives M8 and M9 none). A cut of
  V8 is 6.3 ohm and a full stack from the rails to M9 about 100 ohm.
* Budget. The drop splits into the spread across M9 towards the bump rows
  (about 8 mV), the spread across M8 towards the M9 straps (about 3 mV), the
  macro pins and their stacks (about 4 mV) and the rails and their stacks
  (about 2 mV), with the rest kept as margin.
* M8. Every rail height has an M8 strap of the rail's net, 0.192 um wide,
  across the whole core, so each net has 36% of M8 (1.1 ohm a square across
  the core). A rail's stacks pass through its own strap and join it, while
  the other net's stacks pass beside it. The straps run on over the macros,
  so that each channel between macros is fed through them from the M9
  straps over its neighbours: with M8 only over the macros' own supply
  pins, the channel between D1 and T2 was fed through M9 alone from beyond
  the macro row (17.48% on VSS in run 012). Over a macro the stacks stand on
  its M4 supply pins, whose heights don't follow the rails, so a strap is cut
  where it would come within 0.05 um of a stack pad of the other net. The
  macro's stacks join the straps of their own net that they meet where
  their 0.04 um pads lie within the strap. A pad that stands partly beyond
  its own strap, or beside it nearer than 0.05 um, would leave a step of 2
  to 26 nm in the merged shape or a gap under the spacing rule (M8.L.1 and
  M8.S.1 over the lane tables in run 013), so the strap is cut around it
  too. Pads in a row nearer than 46 nm (M8.S.3) are joined into one shape
  first, and rows are not joined further, since a 0.04 um shape of 0.4 um
  or more breaks M8.W.3. A strap piece left between a core edge and such a
  cut that meets no via of its net and spans no wide M9 strap would float
  (34 on VSS in run 014), so it is left out.
* M9. In every 5.12 um each net has a pair of 0.096 um fingers a reserved
  track pitch apart and one 0.8 um wide strap, so each net has 19% of M9
  (2.1 ohm a square along the core). The fingers carry the stacks from the
  rails and from the macros' M4 supply pins, one cut a crossing, centred
  between two reserved tracks. The wide straps stand in the gaps between
  finger pairs, 0.7 um from the fingers (M9 wants 0.5 um beside a strap that
  wide), and meet only the M8 straps, through a row of six V8 cuts 0.114 um
  apart at each crossing, so no stack of theirs comes near M7. The wide
  straps end at the core's edges, so the strap over the lowest and the
  highest rail gets no cuts: their M9 enclosure would stand 20 nm beyond
  the strap's end (M9.L.1 at the south edge in run 013). Over an
  8.36 um table each net has at least one finger pair, so every macro supply
  pin gets at least two stacks.

The placed design can be analysed with these feed points and macro powers
before the clock tree is built (``make place-ir``). That estimate takes the
timer's default activity, which draws about twice the workload's power
(146 mW on the placement of run 017), and it read 4.65% on each rail there,
so the flow does not stop on it. The sign-off analysis at the workload's
power on the routed design decides (1.06% in run 017). The figures of each
run are in ``runs/``.

Timing budget
-------------

At SS, 0.63 V and 100 C a cycle of 943 ps leaves about 870 ps for logic after
28 ps of uncertainty and 5% derate. A macro read costs 240 ps after the clock
edge, with the macro's typical-only Liberty derated by 10%, so its data is
registered before any wide logic. Two paths can't be pipelined: the
forwarding check (registered dose data to the lane operand, one cycle) and
the dose update (at most 8 cycles from the last product to the write).
The hazard unit, the dose macros and the lane operand registers are
therefore placed together. Every other path is pipelined until placed slack
at the slow corner is within 5% of the period.

As built
--------

Releases 1.0 (run 017) and 1.1 (run 023, which rebuilt run 020's layout
byte for byte) come out as follows against the sizes and margins above.
The figures are read from each run's sign-off report, its timing models
and its layout; a dash marks a figure that was not read for that release.

=====================================  ====================================  ====================================
item                                   release 1.0                           release 1.1
=====================================  ====================================  ====================================
die                                    310.784 x 141.265 um (1,214 x         the same
                                       0.256 um wide, aspect 2.2),
                                       43,902.9 um2 against 44,410.8 um2
core                                   308.61 x 137.97 um, 42,578.9 um2      the same
macros                                 7,724.6 um2 in ten macros             the same
cells                                  93,327 after synthesis, 99,466        93,327 after synthesis, 99,611
                                       placed, 13,459.4 um2 (sign-off's      placed, 13,470.5 um2
                                       cell area)
starting utilization                   49.88% with padding (target 50%)      49.88%
M8 straps                              256 VDD and 256 VSS, 0.192 um,        the same shapes
                                       4,462 pieces
static drop at the workload's power    1.05% on VDD, 1.06% (7.45 mV) on      1.05% (7.32 mV) on VDD, 1.06%
                                       VSS at 69.64 mW, of the 3% budget     (7.43 mV) on VSS at 69.65 mW
clock insertion at SS                  ``core_clk`` 231.8 to 360.0 ps,       ``core_clk`` 234.5 to 361.3 ps,
                                       ``stripe_clk`` 166.7 to 196.5 ps      ``stripe_clk`` 161.9 to 190.7 ps
                                       (timing models)                       (timing models)
clock skew                             77.7 ps (the sign-off report's        77.0 ps
                                       skew figure)
port-register skew at SS               9.0 ps on ``core_clk`` (limit         9.4 ps on ``core_clk``, 7.0 ps on
                                       47.2 ps), 7.1 ps on ``stripe_clk``    ``stripe_clk``
                                       (limit 62.5 ps)
clock slew at TT                       33.1 ps at worst (limit 60 ps)        33.2 ps
setup slack at SS                      +9.2 ps, from ``dose_out_ready``      +7.2 ps, on the same path
                                       (380 ps budget) into the egress
                                       skid registers
worst output at SS                     +286.2 ps on ``dose_out_valid``,      +287.0 ps on ``dose_out_valid``;
                                       +289.7 ps on ``shot_in_ready``,       the others --
                                       +410.3 ps on ``stripe_out_data``
hold slack at FF                       +9.6 ps                               +7.8 ps
=====================================  ====================================  ====================================

The slice's tightest margin is therefore the ``dose_out_ready`` input. Its
380 ps budget leaves the slice 535 ps of the 943 ps cycle after the 28 ps
of uncertainty, and the ready's path through the egress skid buffer's
load enable and its buffer tree to the skid data registers takes nearly
all of it.
