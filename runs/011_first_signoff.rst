Run 011: first full sign-off, both modes, three corners
======================================================

``make signoff`` with the flow of commit 9021d41 (the sign-off configuration
of commit 580834e, before the unread-input entry) on the routed database of
run 010: GDS, the own checks,
the four-state and scan shift simulations, then
``signoff run signoff/pds_slice.toml -j 8``, which took 3,285 s. Verdict
SIGNOFF FAIL. Every check that failed only because its pending row was no
longer needed passed in substance: gatesim, equiv, crossings, placement,
macros, grid, antenna, power, drc, lvs, corners, parasitics and slack.

=====================================  ===========================  ==================
figure                                 measured                     limit or goal
=====================================  ===========================  ==================
setup slack, func, SS / TT / FF        +11.0 / +169.7 / +238.6 ps   >= 0
setup slack, shift, SS                 +439.0 ps                    >= 0
hold slack, func and shift, SS/TT/FF   +24.0 / +13.1 / +1.8 ps      >= 0
clock skew / latency (SS)              46.6 / 293.1 ps
port-register skew                     11.6 ps                      5% or 30 ps
clock-pin slew at TT                   72.8 ps on 1 of 12,329 pins  60 ps
slew, SS                               386 pins over, worst 386 ps  320 ps
ports without a buffer                 11                           0
power, func workload                   70.0 mW (macros 39.2)
static IR drop, VDD / VSS              27.4% / 26.6%                3%
router markers                         3 (M4 spacing)               0
DRC beyond a stock block               0 (84,283 stock markers)     0
LVS                                    pass
placed cells / logic cells             97,083 / 88,120              100,000 ceiling
cell area                              13,163.6 um2
utilization                            48.8%
wire length / vias                     643,986 um / 1,049,479
=====================================  ===========================  ==================

Macro timing and power rest on the fakeram typical-only views, and the IR
drop on 4 mW assumed for each macro, so those figures are estimates.

The misses and their causes:

* IR drop. The worst cells sit at the lane table macros by the west and east
  edges, 192 mV below the supply, while the median cell is 14 mV down. The
  M9 straps are 0.096 um wide, narrow enough that each via stack lands on M7
  between two reserved tracks, but at about 4 ohm per um they carry little
  current sideways from a bump. M8 runs only over the macro rows, and each
  macro supply pin has one via column. The grid needs wider M9 straps with
  stacks placed between the reserved tracks, M8 over the whole core, and
  more macro connections. That means a new placement.
* Slew. 386 pins at SS exceed the Liberty limit after extraction, all on
  data nets that global-route estimates had within it.
* Ports. core_rst_n, dose_out_valid and the scan outputs meet logic or a
  flop directly.
* Routing. One M4 spacing marker in each lane, where the ``rd_out[0]`` pin
  of ``u_table_x``, which sits directly on top of ``u_table_y`` in the same
  orientation, meets ``u_table_y``'s obstruction at the seam (corrected
  with run 012; the first text blamed a wire leaving ``u_table_y``).
* Clock slew. ``g_lane[0].u_lane/product[4]`` hangs on a branch net driven
  by a BUFx12f, so upsizing does not help. The tree needs a leaf there.
* rtl. The compare could not match 5,421 registers by name, left 223
  undecided and reported ``g_lane[1].u_lane.product_valid``, a name that
  exists only in the netlist. Synthesis does not keep flop names. The
  netlist passes equivalence with the synthesized netlist and every bench
  run in gatesim, but the RTL compare is not a pass.
* structure. The 59 unread inputs are bits 123:65 of ``shot_in_data``, which
  no beat uses. They are now listed under ``[[allow]]``, and a rerun of the structure
check alone on the same database passed (7 of 8 items, the eighth being
the pending row, since removed).

The own checks in the same run: scan shift through all ten chains passed
on the final netlist (1,477 or 1,476 flops in the core chains, 256 in each
stripe chain), four-state passed, SLVT 0.2%, the floorplan checks at
placement passed. Padding failed on the routed layout (973 of 22,533
pin-dense cells without a free site, against 0 at placement) because the
clock-tree and global-route stages legalize without padding. Clock trunk
wire below M6 was 66.32 um on 132 trunk nets outside the 1 um pin reach.
The reserved-track check stopped on an odb iterator that this OpenROAD
lacks. After its fix it was run by hand on the same database and found 0
of 155,328 M7 shapes on reserved tracks.

An ECO stage (``make eco``: port buffers, slew
repair on extracted parasitics, new routes for the three nets with markers)
was started beside the sign-off run and was stopped by the kernel when
memory ran out in its detailed routing. Run again alone, it buffered 17
ports (a wider net than the 11 that sign-off names), inserted 13 slew
buffers and cleared the wires of 182 nets, 3 of them with markers, but the
router stopped on ``checkConnectivity break`` for 886 nets, clock leaves
among them, whose wires had not been cleared. The stage found the
changed nets by comparing each cell's location and master only, so a cell
flipped in place or a pin reconnected on an unmoved cell kept its old wire
(corrected with run 012; the first text blamed resized cells, whose masters
the compare does see). The final views therefore still
come from the routing stage, and none of these figures include the ECO.
