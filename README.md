# Eriskay-PDS slice (`pds_slice`)

`pds_slice` is the proximity dose solver slice of a VSB mask writer ASIC. It
takes a window of up to 1,024 shots from a 128-bit stream, sorts them into an
8x8 bin grid, corrects their doses by Gauss-Seidel sweeps over the exact
Gaussian overlap of every pair of shots in range, and streams the dosed shots
out on a second 128-bit stream. A 256-bit stripe bus passes through it on its
own clock in exactly two register stages. The target is ASAP7 at 1.06 GHz
(`core_clk`, 943 ps) and 800 MHz (`stripe_clk`).

![routed layout of run 014](runs/layout.png)

## Status

**Not signed off, and not released.** There is no release 1.0: the last
full sign-off run gave SIGNOFF FAIL, and `signoff/pending` lists the open
own rule with its figure and cause. The last full run is run 015 (`make
signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder,
commit 19b792b to placement and ed25f68 from the clock tree on, see
`runs/015_keepdc_marker_retry.rst`). Its verdict:

```
SIGNOFF FAIL pds_slice (not signed off): 24 passed; failed: routing, drc, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
```

Closed in run 015: rtl (synthesis keeps don't-care bits), grid, ir
(1.06%, 7.44 mV) and lvs. Open:

- the routing stage stopped after its reroute left 2 M4 markers between
  `stripe_in_data[28]` and a VDD stack pad, and sign-off judged the
  routing stage's first save, before the repair on extracted parasitics:
  routing and drc (those 2 markers), slack (-1.9 ps at SS, which the
  repair had fixed) and electrical (13 pins over 320 ps at SS). Commit
  5a914c3 widens the later reroute passes; no run has followed it;
- rebuilt: `views/` holds run 013's abstract and models;
- the own clock-trunk rule (161.61 um below M6). Two probes in run 015's
  record found the cause (M7 guides over columns of rail stacks, where
  the detailed router finds no free track) and did not close it.

The rows of the table below still come from run 014 where they name it;
run 015's figures are in its record.

Figures in this README come from run 014 unless a row names another run.
RTL figures come from commit 705dac8, which is also the frozen RTL. CI
passed 8 of 8 steps on a fresh clone of commit b805a72 with an empty HOME,
in 889 s; later commits change records only.

### RTL freeze

The RTL is frozen at commit 705dac8 (`rtl/`, `LANES` = 3). Later RTL
changes need a reason from a report, a review or a failing test. The
outline of RTL freeze, 312.576 x 142.080 um (44,410.8 um2, aspect 2.2), is a
goal of the limits (`die_area_um2` at most 44,411). The floorplan derives the
die from the cell area at 50% starting utilization and never exceeds that
outline; run 013 gave 311.296 x 141.498 um.

The planned size is about 100,000 cells. The first estimate, 50,000, was
low because gather's pair queues, the bin directory and the shared scaling
stage are larger than estimated, and because synthesis that keeps the
units apart leaves a tie cell for each constant between units
(specification, Sizes).

| target | requirement | measured | run | state |
|---|---|---|---|---|
| outline | die area at most 44,411 um2, aspect 2.2 | 44,047.8 um2, 311.296 x 141.498 um | 014 | met |
| cell count | about 100,000 (ceiling 1.5 times) | 93,871 after synthesis, 100,003 placed | 014 | met |
| SRAM macros | 3 to 5 lanes accepted | 10 (4 stores, 3 lanes x 2 tables) | 001 | met |
| lane use, workload | at least 90% | 96.8% (bench run test=workload) | 014 | met |
| bit exactness against the model | every case | bench, gatesim (RTL, synthesized and final netlists) pass | 014 | met |
| dose update latency | at most 8 cycles | 7 cycles (`UPDATE_WRITE_DELAY`), asserted at every write by `dose_latency` in `update`; the bench runs on the RTL pass with it | 014 | met |
| stripe pass-through latency | exactly two stripe_clk cycles | every word on `stripe_out_data` two edges after it was sampled (bench run test=stripe) | 014 | met |
| mutants | as locked | 90% overall, 95% in control logic | 014 | met |
| line and branch coverage | 90% | 100% and 100% | 014 | met |
| setup, func, SS / TT / FF | slack >= 0 | +5.1 / +171.5 / +233.9 ps | 014 | met |
| setup, shift, SS | slack >= 0 | +415.6 ps | 014 | met |
| hold, both modes, SS / TT / FF | slack >= 0 | +31.5 / +21.4 / +9.4 ps | 014 | met |
| port-register skew | 5% of the period or 30 ps | 12.4 ps | 014 | met |
| clock-pin slew at TT | at most 60 ps | 36.0 ps | 014 | met |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passed | 014 | met |
| port buffers | a buffer at each switching port | electrical passed | 014 | met |
| static IR drop | 3% per rail | not run in run 014 (VSS not in one piece, see grid); run 013's partial run read 1.32% (9.2 mV) | 014 | open |
| routing | no marker | 2 shorts (M4, M6) left by the routing stage's reroute | 014 | open |
| DRC | no class beyond a stock block | 0 markers in the 96 windows drawn (run 013: 390) | 014 | met |
| LVS | clean | 2 shorts, the routing ones (run 013: pass, fakeram as black boxes) | 014 | open |
| RTL compare of the final netlist | every register | 4,274 of 12,065 registers' next states not proved; macro inputs pass | 014 | open |
| supply pins on their nets | every pin | grid failed: 34 VSS M8 pieces cut off (fix in 13b9586, not yet run) | 014 | open |
| SLVT share | at most 28% of instances | 0.2% (240 of 98,912, routed) | 014 | met |
| starting utilization | 50% with padding | 49.89% (floorplan check) | 014 | met |
| clock trunk wire below M6 | zero | 173.38 um on 112 trunk nets | 014 | open |
| unpadded pin-dense cells | zero | 0 of 22,438 in the routed layout | 014 | met |
| shapes on reserved M7 tracks | zero | 0 of 166,445 M7 shapes, routed | 014 | met |
| four-state reset simulation | no unknown control output | pass (`make fourstate`) | 014 | met |
| scan shift through every chain | every chain flushes | 10 of 10 chains on the final netlist (`make scan-sim`) | 014 | met |

Power in the workload is 69.5 mW, 39.2 mW of it in the macros (run 014).
Macro timing, power and IR drop rest on the fakeram typical-only views and
the assumed 4 mW per macro, so they are estimates.

## Open items and known weaknesses

- Clock trunks: 173.38 um of trunk wire below M6 on 112 trunk nets in run
  014 (174.76 um in run 013, 66.32 um in run 011). In run 013, 95.3 um of
  it lay in 25 pieces of 2 to 13.4 um, the longer ones vertical runs on M5,
  and the rest in jogs under 2 um. The global-route guides keep the trunks
  on M6 and M7. No run has yet aimed at it.
- Routing: in run 015 the routing stage's reroute after its repair on
  extracted parasitics left 2 markers against a VDD stack pad, routed the
  one signal net of them alone three more times with the same result, and
  then stopped on `design_is_routed`, which named nets that no pass had
  touched (ODB-0232); that cause is not known. Commit 5a914c3 makes the
  later passes take up the nets around a marker; not yet run.
- The route-stage repair after extraction prints "no estimated
  parasitics. Using wire load models" (EST-0027) and found 4 of the 35
  slew and capacitance misses that extraction showed (run 015), so it may
  not see the extracted parasitics.
- Synthesis names each register after the lexically smallest name of its
  output net, which may be a net of another unit or of the top level
  (`port_rst_n` for the reset synchronizer's second stage). Settings that
  select registers by unit match their unit-level names
  (`flow/lib/register_names.tcl`, `build/flow/synth/registers.txt`).
- IR drop: no full run has read it since run 013's partial run (1.32%).
  The own estimate at placement (at the timer's default activity, 143 mW
  against 69.5 mW in the workload) read 4.11% on VDD and 6.32% on VSS in
  run 013, and is only a comparison between grids
  (`runs/013_per_unit_mapping.rst`).
- The global-route stage buffers ports again because timing-driven
  placement and repair remove port buffers (14 in run 013). The logic's
  net then keeps the port's name until the final stage renames it (9 nets
  in run 013); the first final netlist of run 013 showed two drivers on
  four scan outputs, and its scan shift simulation failed on them.
- Synthesis maps each unit on its own, so a constant that one unit passes
  another stays a tie net into mapped gates; placement adds 1,091 tie cells
  for them.
- The ECO stage (`make eco`) stopped in its port-buffer step on run 014's
  routed database (RSZ-3017), and a scratch reroute of run 014's four
  shorted nets stopped with DRT-0626 (no guides); no ECO result exists.
- Hold at FF is +9.4 ps after extraction (run 014).
- CI passed 8 of 8 steps on a fresh clone of commit b805a72 with an empty
  HOME; the steps took 889 s together (flow through placement 447 s, the
  function checks 311 s).
- Surviving mutants (27 of 30 caught): the clock-gate force of lane 1,
  the in-flight valid clear of the hazard unit and a constant address bit of
  gather's head read change nothing at the ports for any legal input.
  Mutant 111 (`self_issue` held at 0 for `shot_last_q`) is hidden only by
  the runner's all-ones start; the bench catches it from a zero start. No
  bench test can set the start state, so it stays a survivor.
- The four-state simulation runs Icarus without the concurrent assertions,
  which it can't read; the Verilator bench checks them.
- Own checks seen to fail on a bad input: each physical check at its
  first run, the clock-trunk check on a DEF with a 50 um trunk segment on
  M3, the scan shift check on a cut SI pin, swapped outputs, a stuck scan
  enable, a flop on the wrong clock and a wrong chain length, the floorplan
  check on run 012's first placement (B0 off the core edge), the padding
  check on the run-011 clock-tree database, `views-check` on a changed
  Liberty, `rule-report` on a truncated DEF, and the floorplan check's
  scan item on run 014's placement (one synchronizer stage on a chain).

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
| `views/` | committed abstract LEF and Liberty at SS, TT and FF (generated by `make views`, run 013 database) |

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
| `make cts`, `make grt`, `make route`, `make repair`, `make final`, `make gds` | clock trees, global route, detailed route, repair on extracted parasitics with a new detailed route, final database, netlist, SDC and SPEF, GDS |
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
