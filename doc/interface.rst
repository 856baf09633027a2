Eriskay-PDS slice: interface
============================

This is what the slice shows at its ports. It is complete enough to build a
testbench from. Number formats, the arithmetic and the sort order are in the
specification ("Eriskay-PDS slice: specification").

Ports
-----

======================  =====  =====  ============  ==============================================
port                    dir    width  clock         meaning
======================  =====  =====  ============  ==============================================
``core_clk``            in     1                    core clock, 943 ps
``core_rst_n``          in     1      (async)       core reset, active low
``stripe_clk``          in     1                    stripe clock, 1,250 ps, unrelated to core_clk
``shot_in_valid``       in     1      core_clk      input beat offered
``shot_in_ready``       out    1      core_clk      input beat taken at this edge if valid
``shot_in_data``        in     128    core_clk      input beat
``dose_out_valid``      out    1      core_clk      output beat offered
``dose_out_ready``      in     1      core_clk      output beat taken at this edge if valid
``dose_out_data``       out    128    core_clk      output beat
``stripe_in_data``      in     256    stripe_clk    stripe bus from the west
``stripe_out_data``     out    256    stripe_clk    stripe bus to the east, two cycles later
``scan_en``             in     1                    scan shift enable, 0 in func
``scan_in``             in     8      core_clk      core scan chain inputs
``scan_out``            out    8      core_clk      core scan chain outputs
``stripe_scan_in``      in     2      stripe_clk    stripe scan chain inputs
``stripe_scan_out``     out    2      stripe_clk    stripe scan chain outputs
======================  =====  =====  ============  ==============================================

Both streams are valid/ready: a beat moves on a rising ``core_clk`` edge at
which valid and ready are both high. Valid and data are held until the beat
moves. The slice drives ``shot_in_ready``, ``dose_out_valid`` and
``dose_out_data`` straight from registers, and registers its inputs, so
ready can fall while valid is low and the outputs never change between
edges. The stripe, the scan ports and ``scan_en`` play no part in ``func``
beyond the stripe's pass-through. The scan outputs read 0 in the RTL and
carry the chains once they are stitched.

Input beats
-----------

Bits 127:124 of ``shot_in_data`` give the kind of beat. Bits that a beat's
table does not list are ignored.

Shot (kind 1)
~~~~~~~~~~~~~

=========  ===================================================
bits       field
=========  ===================================================
63:0       shot record
64         last, closes the window
123:65     0
=========  ===================================================

Table entry (kind 2)
~~~~~~~~~~~~~~~~~~~~

=========  ===================================================
bits       field
=========  ===================================================
31:0       table entry
39:32      entry address k
40         axis, 0 for x and 1 for y
=========  ===================================================

The entry is written to the table of that axis in every lane.

Parameters (kind 3)
~~~~~~~~~~~~~~~~~~~

=========  ========  ===========================================  =======
bits       field     meaning                                      reset
=========  ========  ===========================================  =======
3:0        S         table step shift, values above 8 act as 8    4
7:4        N         sweep count, 0 to 15                         1
11:8       P         bin pitch shift, values above 13 act as 13   13
31:16      range     largest gap of a pair, grid units            0
47:32      OX        x origin of the bin grid                     0
63:48      OY        y origin of the bin grid                     0
=========  ========  ===========================================  =======

One beat sets all six. Beats of other kinds (0 and 4 to 15) are taken and
ignored. The tables are not reset and must be written before the first
window.

Output beats
------------

Every shot of the window comes out once, in bin order (the order after the
sort), followed by one status beat.

Dosed shot (kind 1)
~~~~~~~~~~~~~~~~~~~

=========  ===================================================
bits       field
=========  ===================================================
63:0       shot record, as received
79:64      dose d
89:80      index in bin order
123:90     0
127:124    1
=========  ===================================================

Status (kind 15)
~~~~~~~~~~~~~~~~

=========  ===========================================================
bits       field
=========  ===========================================================
3:0        lane count (``LANES``)
7:4        sweep count used by this window
18:8       shots stored, 1 to 1,024
31:19      0
47:32      shots dropped beyond 1,024
63:48      out-of-grid shots
79:64      shots that break the bin-pitch rule
95:80      table writes dropped inside the window
111:96     clamped doses, initial doses and all sweeps
123:112    0
127:124    15
=========  ===========================================================

The counts saturate at 65,535 and start from zero with each window.

Where requests meet
-------------------

===========================================  ============================================================
case                                         outcome
===========================================  ============================================================
parameter beat between windows               takes effect for the next shot
table entry between windows                  written; a later write to the same entry wins
parameter beat inside a window               held, applied when the window's status beat is taken; last one wins
table entry inside a window                  dropped and counted in that window's status beat
any beat after the last shot of a window     waits (``shot_in_ready`` low) until the status beat is taken
shot 1,025 and later                         dropped and counted; its last flag still closes the window
two shots in one store word                  both kept; every write carries the other shot's newest entry
dose read and dose write on one macro        the read moves to another cycle, no read is lost
partner dose still being computed            the newest dose of the partner is used, as in the sequential loop
``dose_out_ready`` low                       output holds; the solver stalls once egress is full
===========================================  ============================================================

The Gauss-Seidel order is fixed: target i sees this sweep's dose of every
target before it in bin order and the previous sweep's dose of every target
after it. The order of the products inside one target's sum is free, because
the sum is exact.

Reset
-----

``core_rst_n`` must stay low for at least four ``core_clk`` cycles. It is
sampled on ``core_clk`` edges, so it can be asserted and released at any
time.

============================  ================================================================
time                          ports
============================  ================================================================
first two edges after fall    a beat can still move; a table entry taken then is written;
                              any other beat belongs to the discarded window
from the third edge           ``shot_in_ready`` and ``dose_out_valid`` low
while low                     both stay low; no beat moves on either stream
after the rise                ``shot_in_ready`` rises just after the fourth ``core_clk`` edge
                              after the rise, so the first beat moves on the fifth edge;
                              parameters at their reset values; tables keep their contents
any time                      ``stripe_out_data`` keeps following ``stripe_in_data``
============================  ================================================================

A reset discards the open window and all counts. The first beat offered in
the cycle after the reset ends is taken once ``shot_in_ready`` rises.

Stripe
------

The stripe passes through two registers. The word that the slice samples on
``stripe_in_data`` at rising edge n of ``stripe_clk`` drives
``stripe_out_data`` from just after edge n + 1 until edge n + 2, so the
receiver samples it at edge n + 2, two cycles later. There is no reset on
this path and no relation to ``core_clk``.
