run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
001,183aff6,synthesis (trial mapping),,,,,,,78283,LANES=3 chosen; 4 lanes 85571 and 5 lanes 96457
002,a071512,placement,-470.4,-366454.6,5.9,,,,111028,first full-size placement; ingest target product and gather dose read
003,f23eedd,placement,-375.6,-122499.8,4.9,,,,95177 synthesized,CI flow run; bin_dir sort and gather run bounds
004,705dac8,placement,-304.4,-43520.4,5.0,,,,97375 placed,CI flow run; ingest target step to gather bin bounds
005,f23eedd,placement,-107.0,-765.7,4.7,0,,12867,93204,one timing weighting in global placement; scan enable buffer tree
006,f23eedd,power grid,,,,,,,,narrow M9 straps between reserved M7 tracks; M8 over the macro rows only
007,705dac8,placement,7.7,0.0,4.8,0,,12885,92646,one timing weighting; CI placement without timing reads -334.7
008,163b2a1,clock tree,9.2,0.0,8.5,,,,,16-sink 20 um clusters; each SRAM clock pin on its own BUFx8; 2038 hold buffers
009,9005274,global route,5.3,0.0,10.0,0,,13309,,one tie cell for each tie load (1159 added); 19.7% of routing resources used
010,9021d41,detailed route,11.0,0.0,1.8,0,3,,,168474 fill cells; 3 M4 spacing markers at the u_table_y macros; own extraction
011,9021d41,sign-off (func and shift; SS TT FF),11.0,0.0,1.8,0,3,13163.6,97083,first full run; IR drop 27.4%; 386 slew pins; 0 DRC beyond stock; LVS pass
012,de0246c,placement (flat synthesis; new macro row and grid),-128.9,-15908.5,26.2,,,13320.4,87051,IR estimate at 2x workload power: VDD 5.70% VSS 17.48%; flat mapping 80 ps slower than per-unit mapping
013,0bdeb17,sign-off (func and shift; SS TT FF),5.5,0.0,12.2,0,390,13555.5,100354 placed,per-unit mapping (94124 synthesized); M8 across the macros; delay cells for hold; SIGNOFF FAIL on rtl grid ir drc; clock trunk 174.76 um
014,bf644f3,sign-off (func and shift; SS TT FF),5.1,0.0,9.4,0,0,13531.7,100003 placed,synthesis with -nordff and RTL register names (93871 synthesized); grid cut around own pads; SIGNOFF FAIL on grid ir routing lvs rebuilt with rtl open; 2 shorts left by the routing-stage reroute; clock trunk 173.38 um
015,ed25f68,sign-off (func and shift; SS TT FF),-1.9,-1.9,9.2,0,2,13458.4,99457 placed,synthesis with -keepdc (93327 synthesized); routing stage stopped after its reroute left 2 markers and sign-off judged the layout before the repair; SIGNOFF FAIL on routing drc slack electrical rebuilt; rtl grid ir lvs pass; clock trunk 161.61 um
016,914d5a7,sign-off (func and shift; SS TT FF),9.2,0.0,9.6,0,0,13459.4,99466 placed,trunk guides widened; repair as its own stage with a new detailed route and padded new cells (93327 synthesized); SIGNOFF PASS (29 passed); own clock-trunk rule 61.66 um still open; resumed run (routing-stage database of the first try)
017,4b6f2e8,sign-off (func and shift; SS TT FF),9.2,0.0,9.6,0,0,13459.4,99466 placed,release 1.0: one make signoff from a clean checkout of 4b6f2e8 in 169 minutes (93327 synthesized); SIGNOFF PASS (29 passed); same figures as run 016 and byte-identical final DEF and netlist; own clock-trunk rule 61.66 um still open; probes of the rail stacks' M6 shapes (record)
018,1b2890c,sign-off (func and shift; SS TT FF),11.4,0.0,7.2,0,24334,13459.3,99467 placed,fourth clock-trunk attempt: stack pads on M6 32 nm tall; trunk lanes on M6 and low trunk guides clipped during detailed routing; M6 spacing of the tree rules single; trunk wire below M6 61.66 -> 19.86 um; SIGNOFF FAIL (27 passed; drc: 24334 M7.AUX.3 from the M6-M7 cut placed 8 nm off each stack; rebuilt: Liberty of the new layout); started at a048507 and resumed at the routing stage (record)
019,b8c5b6d,sign-off (func and shift; SS TT FF),6.9,0.0,8.1,0,0,13460.2,99470 placed,fourth clock-trunk attempt with the stack vias placed again at their origins; one make signoff from a clean checkout; drc passed; trunk wire below M6 22.11 um; SIGNOFF FAIL (27 passed; electrical: place5246/A 342.6 ps slew at SS on a 172 um net after the repair route; rebuilt: Liberty of the new layout)
020,d389493,sign-off (func and shift; SS TT FF),7.2,0.0,7.8,0,0,13470.5,99611 placed,run 019 build resumed at the repair stage: wire cap of 120 um in the repair (152 buffers; 148 long wires) and a second repair stage that passed the route on unchanged; first try wrote a database after extraction and failed routing drc lvs; SIGNOFF PASS (29 passed); own clock-trunk rule 22.59 um; not a clean-checkout run
021,52d69ab,repair stage (changed scripts on run 019's build),,,,,,,,incremental route in the repair stage: extraction in a session of its own that writes only the SPEF; repair on the routed database (152 buffers; 307 changed nets); first try's detailed route of the changed nets stopped in iteration 2 with DRT-1231 on the SI pin of clamp_count[14] whose net no edit touched; second try (net10320 rerouted too) ran 64 iterations and left 101 markers; now behind REPAIR_ROUTE=incremental with a marker stop (record)
022,6e665af,clock tree (clean checkout; stopped in global route),,,,,,,,clean run of a commit that removed unused reroute procedures from the flow library: synthesis to placement byte for byte run 019's; clock-tree database differs (DPL-0020 mirrored 33857 instances against 33856); a CI run shared the machine; stopped since its views would not match the committed ones; procedures restored in 72cee9c (run 023 record)
023,39c4a1d,sign-off (func and shift; SS TT FF),7.2,0.0,7.8,0,0,13470.5,99611 placed,release 1.1: one make signoff from a clean checkout of 39c4a1d in 158 minutes (93327 synthesized); SIGNOFF PASS (29 passed); stages to routing byte for byte run 019's and final DEF and netlist run 020's; views-check and rebuilt passed; own clock-trunk rule 22.59 um still open
024,3b4f7d0,sign-off (func and shift; SS TT FF),16.9,0.0,8.1,0,0,13470.5,99611 placed,"incremental repair route on run 019's build: nets with a non-default rule and nets with guides over new cells routed afresh (1513 nets); router report 139 markers but its fresh check of the written database 31, all on TAPER pin vias of ruled nets (30 on the routing stage, 31 on release 1.1); 99133 of 100433 nets kept their wires; SIGNOFF FAIL (29 passed; rebuilt: release 1.1 Liberty committed then); own clock-trunk rule 22.99 um; not a clean-checkout run (record)"
025,3face7c,clock tree (clean checkout; stopped in global route),,,,,,,,"clean clone of 3face7c with make route: synthesis to placement byte for byte run 019's, clock-tree database run 022's (DPL-0020 33857 mirrored); scratch make cts runs from the same placement gave run 019's database in 6 of 10 eight-thread runs and run 022's in 4, and run 022's in both one-thread runs; the databases before optimize_mirroring were the same in four probed runs; mirroring in a session of its own (0b7d1d9) gave run 019's database in 10 of 10 runs (record)"
026,ee3f7c1,sign-off (func and shift; SS TT FF),16.9,0.0,8.1,0,0,13470.5,99611 placed,"release 1.2: one make signoff from a clean checkout of ee3f7c1 in 166 minutes (93327 synthesized); SIGNOFF PASS (29 passed); clock-tree mirroring gave run 022's database (DPL-0020 33857) but the global-route stage's legalization set hold7652's orientation again, so routing, repair and final databases are byte for byte run 024's; incremental repair route 1513 nets, DRT-1231 retry, check 31 TAPER markers; views-check and rebuilt passed; own clock-trunk rule 22.99 um still open"
027,cb5664a,sign-off (func and shift; SS TT FF; not a clean run),6.1,0.0,8.0,0,0,13461.0,99539 placed,"placement and clock tree without optimize_mirroring: placement 2 of 2 and clock tree 3 of 3 runs byte for byte (one with a shorter flow library); global-route bytes differ but DEF and guides equal; routed 0 markers; repair route 1444 nets without DRT-1231; check 46 TAPER markers and 0 with the default rules; make signoff on the same build: SIGNOFF PASS (30 passed), setup SS +6.1 ps against +16.9 in run 026; clock trunk 25.62 um; views committed for the head; first route attempt killed by the OOM killer beside run 026's sign-off"
028,f47a879,clock trunks routed alone (scratch routes; clean run of f47a879 paused and stopped),,,,,,,,"fifth attempt at the clock-trunk rule: run 027's 25.62 um in 31 segments (M5 track changes, M3 between buffers 1.08 um apart); the 120 trunks routed alone on run 027's global route with M2 to M5 obstructed outside windows around every trunk cell and port: 10 nets low (13.00 um) with windows of 0.9 um, 2 nets with 0.35 um; repeat rounds in one session showed nothing (run 029); the clean run of f47a879 matched run 027 to the clock tree and was stopped (record)"
029,1c24a98,routing (clean checkout; stopped in the trunks' second repeat round),,,,,,,,"synthesis to clock tree byte for byte run 027's; the trunks' route left 2 nets with one M5 segment of 0.256 um each; both repeat rounds reproduced them under new obstructions: the router reads the design once in a session, so the trunks' route needs a session of its own (e1b7ffb, run 028 record)"
030,ac82137,routing (not a clean run; from run 029's build; failed),,,,,,,,"the trunks routed alone in a session of their own: 0 markers, 0.51 um of trunk wire below M6 (two M5 track changes of 0.256 um); every other net routed in a second session around them: 39 markers left after its fifth and sixth iterations, and its stubborn-tiles iteration went from 35.5 to 47.0 GB and was ended by the out-of-memory killer; no routed database; two earlier tries with narrower M5 windows stopped in the trunks' route with 14 and 5 markers (record)"
031,effde24,layout and sign-off (func and shift; SS TT FF; flow stages from an empty build; not released),-44.1,-613.1,9.6,0,0,13441,98240 routed,"mended update (carry-save pair as wide as the residual); synthesis 93387 cells; global route +4.6 ps; extraction after the detailed route -46.6 ps on bin directory read position to bin store write data; incremental repair route failed (DRT-1231, retry kept 3596 markers, check stopped on DRT-1231); full repair routes 0 markers; repairs estimated +8 ps with pin swaps and wire load models on edited nets; SIGNOFF FAIL (27 passed; slack, rebuilt, record); clock trunk 11.43 um; abstract ends its last M7 obstruction at 310.752 um"
032,08ba35f,ECO and sign-off (func and shift; SS TT FF; run 031's routed database and ECO stage; released as 1.3),14.7,0.0,8.5,0,0,13446,98269 routed,"ECO stage (5683030) split 8 near-critical nets with 86 to 31 loads over 21 to 51 um into groups behind 29 BUFx6f; full route 3604 s, 0 markers; run 031's worst path from -44.1 to +41.8 ps; SIGNOFF PASS (29 passed); hold +8.5 ps at FF; IR 1.19%; clock trunk 13.57 um (own rule still failed)"
