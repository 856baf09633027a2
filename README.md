# Eriskay-PDS slice (`pds_slice`)

`pds_slice` is the proximity dose solver slice of a VSB mask writer ASIC. It
takes a window of up to 1,024 shots from a 128-bit stream, sorts them into an
8x8 bin grid, corrects their doses by Gauss-Seidel sweeps over the exact
Gaussian overlap of every pair of shots in range, and streams the dosed shots
out on a second 128-bit stream. A 256-bit stripe bus passes through it on its
own clock in exactly two register stages. The target is ASAP7 at 1.06 GHz
(`core_clk`, 943 ps) and 800 MHz (`stripe_clk`).

![routed layout of release 1.3: drawn from run 032's final database](runs/layout.png)

## Status

**Release 1.3 is the last release (tag `release-1.3`; layout of run 032,
signed off at commit 08ba35f; the tagged commit adds to it only
documents, the open items and the run records).** It lays out
the RTL of effde24, which mends `update` (the carry-save pair is kept as
wide as the residual, 57 bits, and the residual formed modulo 2^57;
specification, Update), and its abstract LEF opens the band around the
east neighbour's first reserved M7 track (1e49221; integration notes,
Routing over the slice). `make signoff SIGNOFF_FLAGS=--record` at 08ba35f
gave `SIGNOFF PASS pds_slice: 29 passed; not applicable: frozen, antenna,
levels, faults, record` (`runs/032_signoff.txt`): setup +14.7 ps at SS,
hold +8.5 ps at FF, IR drop 1.19%, 0 routing violations.

Release 1.3 is **not signed off as closure asks**, because the project's
own clock-trunk rule is unmet: 13.57 um of trunk wire below M6 on 115
trunk nets (`signoff/pending`).

Run 032 (`runs/032_eco_layout.rst`) made the layout: the flow's stages
through the second repair stage from an empty build folder at effde24
(run 031), then the ECO stage (`make eco`), which split 8 near-critical
nets with 31 to 86 loads behind 29 buffers and routed every signal net
again (0 markers). The keys of the two repair stages were written again
by hand, because c40b0ab changed only a comment in
`flow/pds_slice/repair.tcl` after those stages had run. `make signoff`
rebuilds every stage from the committed files, about four hours to the
final database; no run from an empty build folder was made at 08ba35f.

Release 1.2 (ee3f7c1, run 026) lays out 705dac8's `update`, which
sign-extends the two halves of a carry-save pair apart, so a dose can
clamp to 65,535 where it should clamp to 0 (the testbench's `signed_sum`
and `signed_windows` cases fail with that `update`); its abstract blocks
the east neighbour's first reserved M7 track.

Closed at the head: the RTL fault and its tests (bench, model, cases), the
abstract's reserved-track band and its test, setup on the layout of the
mended RTL, and the documentation items of the interface, specification,
integration notes and design review. Open:

- the own clock-trunk rule: 13.57 um below M6 on 115 trunk nets in run 032
  (M3 7.91, M4 2.54, M5 3.13 um; run 031: 11.43 um, release 1.2: 22.99 um);
- the incremental repair route, which failed on run 031's layout.

The table below holds release 1.3's figures (run 032) unless a row names
another run. `views/` holds run 032's abstract and Liberty models (those of
releases 1.0 to 1.2 are at their tags). CI passed 9 of 9 steps with an
empty HOME on fresh clones of 08ba35f (1,439 s of steps, beside run 032's
sign-off) and of 6a6f662 (release 1.3's documents).

### RTL

The RTL is frozen at commit 705dac8 (`rtl/`, `LANES` = 3) with one change
since, effde24, which mends `update` (above); a later RTL change needs a
reason from a report, a review or a failing test. The outline of RTL
freeze, 312.576 x 142.080 um (44,410.8 um2, aspect 2.2), is a goal of the
limits (`die_area_um2` at most 44,411). The floorplan derives the die from
the cell area at 50% starting utilization and never exceeds that outline;
runs 026, 031 and 032 gave 310.784 x 141.265 um.

The planned size is about 100,000 cells, with 1.5 times allowed
(specification, Sizes).

| target | requirement | measured | run | state |
|---|---|---|---|---|
| outline | die area at most 44,411 um2, aspect 2.2 | 43,902.9 um2, 310.784 x 141.265 um | 032 | met |
| cell count | about 100,000 (ceiling 1.5 times) | 93,377 after synthesis, 99,360 placed | 032 | met |
| SRAM macros | 3 to 5 lanes accepted | 10 (4 stores, 3 lanes x 2 tables) | 001 | met |
| lane use, workload | at least 90% | 96.8% (bench run test=workload) | 032 | met |
| bit exactness against the model | every case | bench, gatesim (RTL, synthesized and final netlists) pass | 032 | met |
| dose update latency | at most 8 cycles | 7 cycles (`UPDATE_WRITE_DELAY`), asserted at every write by `dose_latency` in `update`; the bench runs on the RTL pass with it | 014 | met |
| stripe pass-through latency | exactly two stripe_clk cycles | every word on `stripe_out_data` two edges after it was sampled (bench run test=stripe) | 014 | met |
| mutants | as locked | 90% overall, 95% in control logic | 032 | met |
| line and branch coverage | 90% | 100% and 100% | 032 | met |
| setup, func, SS / TT / FF | slack >= 0 | +14.7 / +180.0 / +237.9 ps | 032 | met |
| setup, shift, SS | slack >= 0 | +414.9 ps | 032 | met |
| hold, both modes, SS / TT / FF | slack >= 0 | +31.7 / +22.8 / +8.5 ps | 032 | met |
| port-register skew | 5% of the period or 30 ps | 36.2 ps on core_clk at SS (at most 47.2), 8.5 ps on stripe_clk | 032 | met |
| clock-pin slew | at most 60 ps at TT | 28.7 ps | 032 | met |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passed | 032 | met |
| port buffers | a buffer at each switching port | electrical passed | 032 | met |
| static IR drop | 3% per rail | 1.19% (8.33 mV) on VDD, 1.14% (7.98 mV) on VSS, at 69.56 mW | 032 | met |
| routing | no marker | routing passed, 0 markers | 032 | met |
| DRC | no class beyond a stock block | drc passed on 96 of the die's 480 windows that the deck drew; 54,670 markers in 19 rules that stock blocks break too are not judged | 032 | met |
| LVS | clean | lvs passed (fakeram as black boxes) | 032 | met |
| RTL compare of the final netlist | every register | rtl passed; 28 of 37,455 compare points rest on random cycles | 032 | met |
| supply pins on their nets | every pin | grid passed | 032 | met |
| SLVT share | at most 28% of instances | 0.3% (297 of 98,269, routed) | 032 | met |
| starting utilization | 50% with padding | 49.90% (floorplan check) | 032 | met |
| clock trunk wire below M6 | zero | 13.57 um on 115 trunk nets | 032 | open |
| unpadded pin-dense cells | zero | 0 of 22,307 in the routed layout | 032 | met |
| shapes on reserved M7 tracks | zero | 0 of 166,710 M7 shapes, routed | 032 | met |
| four-state reset simulation | no unknown control output | pass (`make fourstate`) | 032 | met |
| scan shift through every chain | every chain flushes | 10 of 10 chains on the final netlist (`make scan-sim`) | 032 | met |

Power in the workload is 69.56 mW, 39.18 mW of it in the macros (run 032).
Macro timing, power and IR drop rest on the fakeram typical-only views and
the assumed 4 mW per macro, so they are estimates.

## Open items and known weaknesses

- Clock trunks: 13.57 um of trunk wire below M6 on 115 trunk
  nets in run 032 (M3 7.91, M4 2.54, M5 3.13 um; run 031: 11.43 um). The kinds that the records of runs 018
  and 028 read are M3 between clock buffers placed within about 2 um of
  each other, which the detailed router lays outside the trunks' clipped
  guides, M5 where the router leaves M7 over the west store, and short M5
  track changes. Five attempts are in the records of runs 015, 016, 018,
  028 and 030. The fifth (code at ac82137, not in the flow) routed the
  trunks alone first, in a session of their own, with M2 to M5 obstructed
  outside windows of 0.35 um around the cells and ports of every trunk
  net: that route left 0.51 um (two M5 track changes inside other trees'
  buffers' windows), but the second session, every other net around the
  fixed trunks, kept 39 markers and ran out of memory (47 GB) in run 030,
  and its markers were not read.
- The incremental repair route (`REPAIR_ROUTE=incremental`) failed on run
  031's layout: its first iteration already had 1,701 markers at 30% and
  stopped on DRT-1231 at the SE pin of `u_gather.g_column[0].head[42]`; the
  retry in the same session started from those markers, kept 3,596 (1,703
  shorts) and routed nothing in its later iterations, and the check session
  stopped on DRT-1231 at the SI pin of `u_bin_dir.hold_shot_q[49]`. The
  detailed router reads the design once in a session (run 029), so a retry
  there is not a new start. Why the first iteration had so many markers
  was not found. The repair stages therefore route every signal net again
  (`REPAIR_ROUTE=full`, the default), 2,854 and 2,896 s in run 031, against 2,445 s for the incremental route that failed.
- The trunk lanes (10,688 obstructions on M6 in run 031's repair route)
  take the M6 tracks near the rails inside the trunks' guides from every
  net for the detailed route, and the tree's 27 root nets have single
  spacing on M6 (double on M7), because no lane leaves a free track beside
  a wire with double spacing.
- The repair stage judges the routing stage's extraction and routes again,
  so the new route can break a limit that the old one kept (run 019: a
  172 um stripe wire went from 244 to 343 ps of slew at SS, limit 320). The
  repair caps each driver's wire at 120 um, and a second repair stage
  repairs on the new route's extraction; when it repairs, it routes again
  (in run 031 it found 59 setup endpoints and routed every net again), and nothing judges that third route's parasitics before
  the ECO stage. The repair sees the new nets through wire load models only
  (EST-0027), so it keeps margins (10% slew and capacitance, 8 ps setup);
  in run 031 both repair stages estimated +8 ps and their routes read -50.1
  and -44.1 ps, and neither split the high-fanout nets on the failing
  paths.
- The ECO stage (`make eco`) splits nets by their loads' places alone and
  judges nothing after its own route: the final stage's extraction and
  sign-off do. Its route is a full route of every signal net (3,604 s in
  run 032), so it can move other paths and the clock trunks (13.57 um in
  run 032 against 11.43 um before it). When no net qualifies it passes the
  database on unchanged; that branch has not run.
- Synthesis names each register after the lexically smallest name of its
  output net, which may be a net of another unit or of the top level
  (`port_rst_n` for the reset synchronizer's second stage). Settings that
  select registers by unit match their unit-level names
  (`flow/lib/register_names.tcl`, `build/flow/synth/registers.txt`).
- The global-route stage buffers ports again because timing-driven
  placement and repair remove port buffers (14 in run 013). The logic's
  net then keeps the port's name until the final stage renames it (9 nets
  in run 013).
- Synthesis maps each unit on its own, so a constant that one unit passes
  another stays a tie net into mapped gates; placement adds about 1,100
  tie cells for them (1,078 TIELO and 13 TIEHI in run 017).
- Earlier ECO stages were given up: one stopped in its port-buffer step on
  run 014's routed database (RSZ-3017), its successor of run 020 on broken
  wires. The present stage (5683030) extracts, edits and writes the
  database with every signal wire removed, as the full repair route does.
- Hold at FF is +8.5 ps after extraction (run 032).
- Placement and clock tree repeated byte for byte whenever they were
  compared without `optimize_mirroring` (runs 027 to 030); the
  global-route database's bytes differ from run to run while its DEF,
  guides, access points and reports are the same (run 027). Whether the
  full repair route and the ECO route repeat was not compared (runs 031
  and 032).
- The placement IR estimate (`make place-ir`) read 4.65% on each rail on
  run 017's placement, against the 3% limit, because the timer's default
  activity draws 146 mW, about twice the workload. The flow does not stop
  on it; `make place-ir` is not part of `make signoff`.
- CI runs the flow through placement only, so it does not exercise the
  clock-tree stage, the repair stages, the ECO stage or their routes.
- Surviving mutants (27 of 30 caught, 19 of 20 in control logic, on effde24's RTL): the clock-gate force of lane 1, the
  in-flight valid clear of the hazard unit and a constant address bit of
  gather's head read change nothing at the ports for any legal input.
  Mutant 111 (`self_issue` held at 0 for `shot_last_q`) is hidden only by
  the runner's all-ones start; the bench catches it from a zero start. No
  bench test can set the start state, so it stays a survivor.
- The `signed_windows` case reaches the carry-save fault of 705dac8's
  `update` only in its sparse-table windows (3 of 80 windows fail with that
  `update`). Random windows over Gaussian tables of widths 0.5 to 16 units
  did not reach it at three lanes, although such windows did reach it in
  the report of the fault; the tables and shots of that report are not
  known here.
- The four-state simulation runs Icarus without the concurrent assertions,
  which it can't read; the Verilator bench checks them.
- Own checks seen to fail on a bad input: each physical check at its
  first run, the clock-trunk check on a DEF with a 50 um trunk segment on
  M3, the scan shift check on a cut SI pin, swapped outputs, a stuck scan
  enable, a flop on the wrong clock and a wrong chain length, the floorplan
  check on run 012's first placement (B0 off the core edge), the padding
  check on the run-011 clock-tree database, `views-check` on a changed
  Liberty, `rule-report` on a truncated DEF, and the floorplan check's
  scan item on run 014's placement (one synchronizer stage on a chain);
  in CI (`make checks-test`), `scripts/checks/route_markers.py` on made-up
  reports and DEFs (a marker with the default rules, one 60 nm from a
  TAPER shape, on M3, on a net without a rule, of another type, with an
  instance as source, and missing or truncated files all fail; ten hand
  mutants of the script each failed a case), and `scripts/abstract_lef.py`
  on a made-up abstract (the script before 1e49221 fails it on the east
  neighbour's first reserved track; a supply pin off M9 fails).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; top `pds_slice`, parameter `LANES` |
| `model/` | bit-exact Python reference model and the generator of the bench's cases |
| `tb/`, `tests/` | top-level testbench, behavioural macro and cell models for own simulations, cases, unit benches, model tests, four-state simulation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow on Yosys and OpenROAD: `lib/` procedures, `pds_slice/` stage scripts |
| `scripts/checks/` | the project's own physical checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | committed abstract LEF and Liberty at SS, TT and FF (generated by `make views` from run 032's final database, release 1.3; those of releases 1.0 to 1.2 are at their tags) |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Sign-off is the
machine's `signoff` command: only its verdict SIGNOFF PASS signs the design
off. The project writes no checks of its own for what that command judges.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, unit benches, four-state simulation, sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with the own checks, the IR feed points against the grid, and sign-off's early check on the placed database |
| `make bench` | every run of the top-level bench on the RTL |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid, scan and placement in `build/flow/` |
| `make cts`, `make grt`, `make route`, `make repair`, `make repair2`, `make eco`, `make final`, `make gds` | clock trees, global route, detailed route, repair on extracted parasitics with a new detailed route, the same repair on that route (passed on unchanged when it finds nothing), the ECO stage (near-critical nets with many loads over a wide box get one buffer per group of nearby loads, then every signal net is routed again; passed on unchanged when no net qualifies), final database, netlist, SDC and SPEF, GDS; the repair routes every signal net again (`REPAIR_ROUTE=full`, the default, as in releases 1.0 and 1.1 and run 031); `REPAIR_ROUTE=incremental` routes only the changed nets, the nets with a non-default rule and those over new cells, and checks the written database in a session of its own, as in release 1.2 (it failed on run 031's layout) |
| `make place-ir` | static IR estimate of the placed database with the chip's feed points, one session per supply |
| `make views` | hand-off views of the final database: GDS and netlist in `build/flow/final/`; SPEF (slow, fast), SDC (func, shift), abstract LEF and Liberty at SS, TT and FF in `build/flow/views/` |
| `make views-check` | compares the committed abstract and Liberty in `views/` with the ones just built |
| `make views-update` | copies the built abstract and Liberty into `views/` |
| `make rule-report` | the three product rules on the final layout, in `build/flow/final/rule_report.txt` |
| `make scan-sim` | scan shift simulation of the final netlist through every chain |
| `make checks-final` | the own checks on the routed layout |
| `make signoff` | the flow to GDS, the views, the own checks and simulations, `signoff run signoff/pds_slice.toml`, and the summary in `build/signoff/summary.md`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` is the output folder; every result in it is rebuilt from the
checkout.
