Integration notes
=================

The chip carries eight slices that abut west to east in one row. Each slice
is a hard block with the views that ``make views`` writes: the GDS, final
netlist, SPEF and SDC in ``build/flow/final/``, and the LEF abstract and
Liberty at the slow, typical and fast corners in ``build/flow/views/``.
The Liberty views are written from the ``func`` constraints, one corner a
session, with an ideal edge at the clock ports.

Abutment and pins
-----------------

The west edge carries ``stripe_in_data`` and the east edge
``stripe_out_data``, bit for bit at the same heights, so a slice's
``stripe_out_data[k]`` meets the next slice's ``stripe_in_data[k]`` without
a route. No other pin is on those edges. The shot input, ``core_clk`` and
``core_rst_n`` are on the north edge, the dose output on the south edge, and
``stripe_clk`` on the south edge near the west end. The scan pins are split
between north and south.

The die width is a whole multiple of 0.256 um, so every fourth M7 track,
counted from the die's left edge (x = 0.016 + 0.064 k um, k divisible by 4),
lies on the same chip grid in every slice. Those tracks are free over the
whole slice for the chip's own routes.

Clocks and reset
----------------

``core_clk`` (943 ps) and ``stripe_clk`` (1,250 ps) are unrelated. Nothing in
the slice crosses between them, so the chip can skew or stop either one. The
port budgets count from the mean clock arrival at the slice's port
registers; the chip's clock tree must deliver each clock to the pin with the
insertion delay that the Liberty view states.

``core_rst_n`` can be asserted and released at any time. It must stay low for
at least four ``core_clk`` cycles. The stripe has no reset and keeps passing
data through a core reset.

Scan
----

The slice has eight core chains and two stripe chains, with one shared
``scan_en``. In shift both clocks run at 10 ns. The chains use scan flops with
only an inverted output, so every flop of a chain inverts. ``make
scan-sim`` traces each chain's length and inversion from the final netlist
and shifts it.

Power
-----

The slice's grid ends on M8 (horizontal) and M9 (vertical) straps, which the
chip grid feeds from above. The static IR-drop limit of 3% per rail applies to
the drop inside the slice, fed at the points where the chip grid would feed
the M9 straps. The chip's own drop down to those points comes on top and must
be budgeted at the chip level. The SRAM power in the IR analysis is an
estimate of 4 mW per macro.
