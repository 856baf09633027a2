Run 008: clock trees and repair on the placement of run 007
==========================================================

The clock-tree stage (``make cts``) read the placed database of run 007 with
the slow and fast corners loaded, built both trees, put the SRAM clock pins
back on the register tree, and repaired setup and then hold with propagated
clocks and the scan enable free, 8 threads.

First tree
----------

The tree builder's defaults for this stage (clusters of 20 sinks within
40 um) and the SRAM clock pins hung straight onto the nearest register leaf
net gave these arrivals before repair (estimated parasitics, from the
latencies that the port budgets use)::

    core_clk   slow  11,817 registers  314.6 to 367.7 ps, mean 330.1
    stripe_clk slow     512 registers  214.1 to 293.3 ps, mean 219.7
    u_dose_store0/u_macro/clk  fast 316.0 ps, its launching flops 189 ps

The SRAMs were clocked up to 127 ps after the flops that drive them, so
hold repair left -30.8 ps at ``u_dose_store0/u_macro/addr_in[6]`` after 941
buffers. Two causes were found. The leaf chosen for each SRAM was the one
nearest the macro's origin, up to 84 um from its clock pin, which sits at
the macro's top corner, and a leaf buffer sized for 16 to 20 flops then
also drove the SRAM's 25 fF clock pin over that wire. The stripe tree had a
few leaves with long wires along the 312 um band, 80 ps later than the rest.

Trials
------

Only the tree was rebuilt, without repair, 4 threads each, on the same
placement. Arrivals at the slow corner, in ps:

=======================================  ==============  ==============  ==============
trial                                    core_clk        stripe_clk      SRAM clock pins
=======================================  ==============  ==============  ==============
20 sinks, 40 um, leaf net                317.3 to 358.2  215.3 to 293.9  348.6 to 402.8
20 sinks, 40 um, balanced levels         317.3 to 358.2  215.3 to 293.9  348.6 to 402.8
16 sinks, 20 um, leaf net                301.4 to 363.7  212.6 to 218.7  345.4 to 416.2
16 sinks, 20 um, own BUFx4               301.4 to 347.3  212.6 to 218.7  355.7 to 381.0
16 sinks, 20 um, own BUFx8               301.4 to 347.3  212.6 to 218.7  338.3 to 363.8
=======================================  ==============  ==============  ==============

``-balance_levels`` changed nothing. Smaller clusters closed the stripe
tree to 6 ps, and an own buffer for each SRAM, beside its clock pin and
driven by the branch that feeds the nearest register leaf buffer, brought the
SRAMs to within 37 ps of the flops' mean. The stage now uses 16 sinks,
20 um and a BUFx8 for each SRAM.

Result
------

==================================  ================  ================
figure                              first tree        final settings
==================================  ================  ================
setup WNS before repair             -120.6 ps         -107.6 ps
hold WNS before repair              -96.9 ps          -61.8 ps
setup WNS after repair              +7.4 ps           +9.2 ps
setup TNS after repair              0.0 ps            0.0 ps
hold WNS after repair (fast)        -30.8 ps          +8.5 ps
hold buffers                        941               2,038
==================================  ================  ================

The worst setup path before repair ended at ``u_gather/u_queue_gate/u_icg``,
the enable of a clock gate, which the tree clocks about 150 ps ahead of the
flops behind it. Repair sized and buffered 171 cells to clear it.

The stage log of the final settings was lost when a later make run
restarted the stage by mistake and was stopped. The figures above come
from its reports (``summary.rpt``, ``skew.rpt``, ``hold.rpt``), which were
kept, and from the trial logs.

Not run: routed parasitics, the typical corner, port-register skew as
sign-off measures it.
