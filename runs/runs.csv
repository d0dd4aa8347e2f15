run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
core-place-1,2026-12-22,gldpc_core,place,-0.024,-0.024,-0.564,0.0985,,,"partition 2902.08 x 1731.24 um, 47,810 cells; no setup repair; worst path bist_start to u_loader.pending[9], depth 20"
core-place-2,2026-12-22,gldpc_core,place,-0.668,-17.410,-0.609,,,,"RTL update, 47,834 cells; no setup repair; rst_n recovery to u_msg_bank_6 read registers, depth 27"
core-place-3,2026-12-22,gldpc_core,place,0.982,0.000,-0.609,,,,"as core-place-2 with setup repair after design repair"
core-place-4,2026-12-22,gldpc_core,place,1.216,0.000,-0.553,0.0988,,2302166,"outline re-derived: partition 2800.32 x 1666.98 um, 46,415 cells; setup repair"
core-place-4a,2026-12-22,gldpc_core,place,0.182,0.000,-0.578,0.0988,,2306645,"as core-place-4 without setup repair, for comparison"
core-place-5,2026-12-22,gldpc_core,place,1.149,0.000,-0.542,0.0995,,2300763,"macro grid halo 1 um, TopMetal1 straps to the die edges; grid connected on both nets"
slice-place-1,2026-12-22,gldpc_slice,place,0.877,0.000,0.286,0.0996,,4766999,"slice 2800.32 x 1750.14 um, strip 3,970 cells, partition as its placed abstract (estimate); strip ground apart from the partition's"
slice-place-2,2026-12-22,gldpc_slice,place,1.323,0.000,0.279,0.0990,,4771261,"strip 4,027 cells; ground straps joined to the partition's; worst path u_core/dec_status[2] to u_port_out (estimate)"
core-place-6,2026-12-22,gldpc_core,place,1.274,0.000,-0.656,0.0994,,2329763,"RTL update, 49,071 cells, same outline; trial global route with 30% of tracks held back: 54 edges over the reduced capacity, none short of tracks"
slice-place-3,2026-12-22,gldpc_slice,place,0.024,0.000,0.293,0.0997,,4770139,"with the core-place-6 abstract (estimate); worst path u_core/dec_status[0] to u_port_out.line_status[0], depth 4"
core-place-7,2026-12-22,gldpc_core,place,0.850,0.000,-0.644,,,,"loader, output unit and BIST held south of the spine: 616 edges over the trial route's reduced capacity; region dropped"
core-place-8,2026-12-22,gldpc_core,place,-0.832,-0.832,-0.603,0.0976,,,"as core-place-6 with placement seed 7: u_scheduler.state[0] to msg_rd_a_addr[0], depth 18; 126 edges over the reduced capacity"
core-place-9,2026-12-22,gldpc_core,place,1.274,0.000,-0.656,0.0994,,2329763,"flow as committed: no unit held in place, trial route without the clock net: 47 edges over the reduced capacity, none short of tracks"
core-cts-1,2026-12-22,gldpc_core,cts,1.270,0.000,0.054,,,,"SRAM clock pins on their own tree, register tree behind 4 delay cells: SRAMs lead by 0.779 ns at slow, 0.202 at fast; 510 hold cells (estimates)"
core-route-1,2026-12-22,gldpc_core,route,0.983,0.000,-0.005,0,9768,,"global route without overflow; the router's final check found 9768 abutting TopVia1 cuts where rail stacks and two-row strap vias meet"
core-route-2,2026-12-22,gldpc_core,route,1.666,0.000,0.006,0,0,,"strap vias of one row: clean route; 246 edges over the reduced capacity; flow's extraction"
core-signoff-1,2026-12-22,gldpc_core,signoff,1.348,0.000,-0.010,0,0,2356746,"drc and lvs pass; ir 1.67% VDD_DEC and 1.46% VSS (limit 1.2); hold at fast scan_in[2] to u_loader; 34 unbuffered ports; 173.9 mW"
core-route-3,2026-12-23,gldpc_core,route,1.369,0.000,0.069,0,0,2357082,"Metal5 straps 3.30 um, TopMetal1 straps every 37.8 um, port buffers, hold margin 0.06 ns; 574 hold cells; SRAMs lead by 0.729 ns at slow; 412 edges over the reduced capacity"
slice-route-1,2026-12-23,gldpc_slice,route,0.801,0.000,-1.135,0,0,,"sign-off timing and layout checks alone: AXI tree 1.6 ns before the core clock's, unbuffered scan_out, isolation driver removed"
slice-route-2,2026-12-23,gldpc_slice,route,0.944,0.000,0.042,0,0,4777890,"AXI tree behind 12 delay cells, port buffers, kept cells: sign-off's slack, clocks, electrical, sdc, routing, antenna, grid and macros checks pass"
core-signoff-2,2026-12-23,gldpc_core,signoff,0.892,0.000,0.054,0,0,2357086,"layout checks pass but ir: 1.25% VDD_DEC, 1.21% VSS (limit 1.2); drc, lvs, routing, antenna, slack, clocks, electrical pass; 174.5 mW; FAIL on bench, coverage and mutants too"
slice-signoff-1,2026-12-23,gldpc_slice,signoff,0.944,0.000,0.042,0,0,4777890,"slack, clocks, electrical, routing, antenna, grid, equiv pass; structure and crossings fail on unlisted AXI constants, unread inputs and the rail-loss flop (now listed); drop, drc and lvs had not ended at the record"
slice-signoff-1,2026-12-23,gldpc_slice,signoff,,,,0,,,"no verdict: ended in the power check after 75 minutes; slack 66/66, clocks, electrical, routing, antenna, grid, macros, equiv, rtl pass; structure and crossings failed on unlisted items, since listed"
core-grid-K,2026-12-23,gldpc_core,route,0.819,0.000,0.012,0,0,,"Metal5 straps 4.40 um, TopMetal1 3.60 um; router's drop 1.36% VDD_DEC, 1.43% VSS (estimate 1.15%, 1.11% at sign-off); 324 edges over the reduced capacity"
core-grid-L,2026-12-23,gldpc_core,route,1.014,0.000,-0.008,0,30,,"TopMetal1 5.40 um: 30 TopVia1 cut faults on one ground strap beside the west message banks; router's drop 1.06%, 1.28%"
core-grid-L2,2026-12-23,gldpc_core,route,1.361,0.000,0.018,0,0,,"TopMetal1 5.40 um moved 0.9 um east: clean; router's drop 1.09%, 1.37%; 1,370 edges over the reduced capacity"
core-grid-M,2026-12-23,gldpc_core,route,1.068,0.000,0.010,0,0,,"adopted: Metal5 4.40 um, TopMetal1 4.50 um with west edges kept; router's drop 1.19%, 1.33% (estimate 1.01%, 1.03%); 335 edges over the reduced capacity"
core-ir-3,2026-12-23,gldpc_core,signoff,,,,,,,"signoff --only power,ir on core-grid-M as rebuilt by the committed flow: drop 1.01% VDD_DEC, 0.99% VSS (limit 1.2); 175.1 mW"
slice-ir-1,2026-12-23,gldpc_slice,signoff,,,,,,,"signoff --only power,ir on the slice with landing pads at the partition's taps: drop 0.26% with the strip's 8.9 mW alone, since the partition's own run was not yet on the new GDS"
core-signoff-3,2026-12-23,gldpc_core,signoff,1.010,0.000,0.073,0,0,1182200,"SIGNOFF PASS, 28 checks: drop 1.01% VDD_DEC, 0.99% VSS; 175.1 mW; mutants 26 of 30 and 19 of 20; lines 98.9%, branches 98.4%; gatesim 22 of 22; 14 min at 8 cores"
flat-3,2026-12-23,gldpc_slice,flat,0.893,0.000,0.011,,,,"make check-flat on core-signoff-3 and slice-signoff-2 outputs: 9 of 9 mode and corner runs pass; hold +0.011 ns at fast inside the strip"
slice-signoff-2,2026-12-23,gldpc_slice,signoff,,,,,,,"whole run on the rebuilt slice: 18 checks passed in 15 min, then no check ended for an hour with 38 GB held and bench runs uncollected; stopped, no verdict"
slice-nodecks-1,2026-12-23,gldpc_slice,signoff,1.128,0.000,0.043,,,109350,"signoff --only every check but drc and lvs: all pass but ir (VDD_DEC 2.94%, VSS 0.455% with the partition's current at its pin straps' middle; VDD_AON 0.26%); 184.0 mW; levels PASS; 3 min"
ir-strip-1,2026-12-23,gldpc_slice,check,,,,,,,"make check-ir-strip on slice-nodecks-1 powers, partition left out: VSS 0.060%, VDD_AON 0.261% (limit 0.4); fails at 1.29% with two always-on taps left out"
slice-decks-0,2026-12-23,gldpc_slice,signoff,,,,,,,"signoff --only drc,lvs beside slice-signoff-2, on the same GDS files: every lvs item passes but inside/gldpc_core (the partition's run had not yet passed); drc held the GDS to the database, then two decks were killed for lack of memory"
slice-decks-1,2026-12-23,gldpc_slice,signoff,,,,,,,"signoff --only drc,lvs after core-signoff-3: 34 GB within 30 min, growing 170 MB a minute, no result after 36 min; stopped"
drc-slice-1,2026-12-23,gldpc_slice,check,,,,,0,,"make check-drc-slice: the kit's main deck, hierarchical, filler tables left out (no filler shapes): no marker outside the kit's SRAM cells, 16 Metal1 pin off-grid markers inside RM_IHPSG13_1P_BLDRV; 67 min at 8 threads"
slice-nodecks-2,2026-12-23,gldpc_slice,signoff,1.128,0.000,0.043,,,109350,"signoff --only every check but drc and lvs, with the tool rows pending: SIGNOFF PARTIAL, 27 passed, open: ir; the run that make signoff makes; 3 min"
slice-drc-2,2026-12-23,gldpc_slice,signoff,,,,,,,"signoff --only drc -j 1 on the router's GDS: the command's own process grew to 34.4 GB in 30.7 min after the shape trace, wrote no deck input; stopped"
slice-drc-empty,2026-12-23,gldpc_slice,signoff,,,,,,,"diagnostic: the same with the partition's cell emptied: deck input written 24 s after the shape trace; lvs in 51 s, all items but gds/macros pass"
slice-decks-merged,2026-12-23,gldpc_slice,signoff,,,,,,,"diagnostic: both levels streamed by KLayout: drc deck input in under 3 min, wells and front 0 markers, 10.6 GB at most, extra deck not ended after 40 min at one thread (stopped); lvs in 89 s, all items but inside/gldpc_core pass"
slice-route-3,2026-12-23,gldpc_slice,route,1.039,0.000,0.053,0,0,,"rows three sites inside the die, partition outputs unbuffered up to their clamps, tap straps of VSS 9 um; router 0 violations; UPF check passes"
ir-strip-2,2026-12-23,gldpc_slice,check,,,,,,,"make check-ir-strip with the partition's return current: VSS 0.440% before the wide tap straps (a miss), 0.303% after; VDD_AON 0.278%; sign-off analysis on a diagnostic build 0.462% -> 0.325%"
closure-1,2026-12-23,gldpc_slice,signoff,0.989,0.000,0.033,,0,,"make signoff from a clean checkout at c7e4e49, 19 min at 8 threads: gldpc_core SIGNOFF PASS (30 passed); gldpc_slice whole run ends for the first time, drc and lvs pass, SIGNOFF FAIL on electrical (dec_data[62] 313.2 fF, clamp 1.46 mm from its pin), ir open"
closure-2,2026-12-23,gldpc_slice,signoff,1.071,0.000,0.056,,0,109850,"make signoff from a clean checkout at ecdc4b8, 32 min at 8 threads, exit 0: gldpc_core SIGNOFF PASS (30 passed, setup +1.010, hold +0.073); gldpc_slice SIGNOFF OPEN (30 passed, open: ir drop/VDD_DEC 2.94%, tool item); VSS 0.318%, VDD_AON 0.263%; every own check and fault case passes; flat 9 of 9"
antenna-strict-1,2026-12-23,gldpc_slice,check,,,,,0,,"the stricter antenna deck of the sign-off notes on the final slice GDS of closure-2's layout (same DEF): 0 markers, 17 min 54 s, 3.8 GB, one thread"
core-release-1,2026-12-23,gldpc_core,signoff,1.010,0.000,0.073,,0,1182200,"signoff --release -j 8 in the build of closure-2 (ecdc4b8): SIGNOFF PASS, 30 passed, same items as closure-2, nothing open; the kit's extra DRC rules not run over 10,000 cells"
release-1,2026-12-23,gldpc_slice,signoff,1.071,0.000,0.056,,0,109850,"make signoff from a clean checkout of 114dfe8, 30 min, exit 0, then make handoff and check-handoff-faults: gldpc_core SIGNOFF PASS 30 passed; gldpc_slice SIGNOFF OPEN, only ir drop/VDD_DEC (tool item); every figure equals closure-2"
core-window-1,2026-12-23,gldpc_core,signoff,,,,,,,"signoff --only power,ir --record on release-1's layout with the bench's power window (first to last frame's first output beat): 182.85 mW (was 175.07 over the whole run), drop VDD_DEC 1.040%, VSS 1.021% (were 1.006%, 0.985%)"
flat-1,2026-12-23,gldpc_slice_flat,signoff,1.010,0.000,0.056,,0,1292080,"signoff run signoff/gldpc_slice_flat.toml -j 6 --record on release-1's layout assembled flat (commit 0123c8b's flow): SIGNOFF PASS, 29 passed, 19 min 6 s, at most 16.9 GB; 190.97 mW at the decoder's peak; drop VDD_DEC 1.040%, VSS 0.812%, VDD_AON 0.256%; mutants 29 of 30, 19 of 20"
flat-streaming-1,2026-12-23,gldpc_slice_flat,signoff,,,,,,,"-D workload=streaming --only power,ir --record: power 4 of 4 and ir 3 of 3 pass; 139.56 mW; drop VDD_DEC 0.819%, VSS 0.625%, VDD_AON 0.267%"
release-2,2026-12-23,gldpc_slice_flat,signoff,1.010,0.000,0.056,,0,1292080,"make signoff from a clean checkout of aa642b1 (release 1.1), 71 min 36 s at 8 threads, exit 0: gldpc_core SIGNOFF PASS 30 passed; gldpc_slice SIGNOFF OPEN, only ir drop/VDD_DEC 3.07% (tool item); gldpc_slice_flat-workload SIGNOFF PASS 30 passed; streaming power and ir pass; every own check and fault case passes; then make handoff and check-handoff-faults, exit 0; final DEFs equal release-1's"
power-breakdown-1,2026-12-23,gldpc_slice_flat,check,,,,,,,"make power-breakdown on the power items of a clean build of aa642b1 (release 1.1), both workloads: 190.97 mW (register internal 83.33, SRAM 58.28, combinational 29.48, clock 19.86) and 139.56 mW; totals equal the sign-off figures"
cts-gated-1,2026-12-23,gldpc_core,cts,0.772,0.000,0.051,,,,"first clock-gated RTL, 131 gated nets named to the tree builder (-clk_nets): each got a tree, none balanced; registers 1.476 to 2.977 ns slow, 2,073 hold cells; not routed"
cts-gated-2,2026-12-23,gldpc_core,cts,0.880,0.000,0.052,,,,"the same with the tree built from the clock's source: registers 2.120 to 2.256 ns slow, 0.970 to 1.174 ns fast, 514 hold cells; committed"
core-12,2026-12-24,gldpc_core,signoff,1.160,0.000,0.074,,0,1197040,"signoff run signoff/gldpc_core.toml -j 8 --record on the layout of commit b417ef6 (clock gates, dead tile pass, spare cells): SIGNOFF PASS 29 passed; 130.46 mW, drop VDD_DEC 0.689%, VSS 0.734%; mutants 26 of 30 with the extra bench run, 20 of 20; 15 min 24 s"
slice-12,2026-12-24,gldpc_slice,signoff,1.191,0.000,0.045,,0,110388,"signoff run signoff/gldpc_slice.toml -j 8 --record, partition views from core-12's parasitics: SIGNOFF OPEN, 29 passed, open: ir drop/VDD_DEC 2.19% (tool item); VSS 0.258%, VDD_AON 0.289%; 139.50 mW; 7 min"
flat-12,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.015,,0,1307420,"signoff run signoff/gldpc_slice_flat.toml -j 8 --record on the same layout: SIGNOFF PASS 29 passed; 138.66 mW (goal 171.9), 1.233 uJ a frame (goal 1.53); drop VDD_DEC 0.689%, VSS 0.607%, VDD_AON 0.250%; hold +0.015 ns at llr_data[31] in func_on fast; 16 min"
flat-streaming-12,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"-D workload=streaming --only bench,placement,power,ir,goals -j 4 --record: 5 passed; 86.78 mW (goal 125.6); drop VDD_DEC 0.457%, VSS 0.369%, VDD_AON 0.293%"
power-breakdown-2,2026-12-24,gldpc_slice_flat,check,,,,,,,"make power-breakdown on flat-12 and flat-streaming-12: 138.66 mW (register internal 46.04, SRAM 52.18, combinational 23.35, clock 17.07) and 86.78 mW; totals equal the sign-off figures"
release-3,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.015,,0,1307420,"make signoff from a clean checkout of 497c6f3 (release 1.2), 81 min 17 s at 8 threads, exit 0: gldpc_core SIGNOFF PASS 30 passed (130.46 mW); gldpc_slice SIGNOFF OPEN, only ir drop/VDD_DEC 2.19% (tool item); gldpc_slice_flat-workload SIGNOFF PASS 30 passed, 138.66 mW and 1.233 uJ against goals of 171.9 and 1.53; streaming 86.78 mW against 125.6, 5 passed; every own check and fault case passes; then make handoff and check-handoff-faults (6 min 3 s, exit 0); final DEFs equal the record runs'"
flat-lib-1,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.015,,,,"the project's flat timing on release-3's outputs with the platform's cell Liberty: setup at slow equal to the sign-off in every mode (0.982 with the kit's copy)"
flat-lib-2,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,,,,,"the kit's cell Liberty with its pin capacitance ranges taken out: 1.1602 ns, so the ranges alone gave the 0.178 ns"
flat-lib-3,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.045,,,,"make check-flat with the changed script on release-3's outputs: 9 of 9, hold +0.045 (fast) where the kit's copy read +0.004"
eco-1,2026-12-24,gldpc_slice,eco,1.177,0.000,0.059,0,0,,"first patch, five spares: clean route, 14 nets; bench run bist_start fails it (bist_done comes back from the partition's held level); renamed spares counted 5 added and 5 removed by frozen"
eco-2,2026-12-24,gldpc_slice,eco,1.177,0.000,0.059,0,0,,"bist_done and the fail flags loaded where a run ends; eight spares of island 01 and one rewired gate, 25 nets, 3,228 um on Metal1 to Metal5; 0 design-rule and antenna violations; stage timing"
core-13,2026-12-24,gldpc_core,signoff,1.160,0.000,0.074,0,0,,"signoff --release with the all-bank fault run in the design's bench: SIGNOFF PASS, 30 passed; mutants 26 of 30 and 20 of 20 without an extra bench; 130.46 mW"
slice-eco-1,2026-12-24,gldpc_slice,signoff,1.189,0.000,0.045,0,0,,"gldpc_slice-eco, whole, --record: 30 passed, ir drop/VDD_DEC 2.19% failed (its pending row was added after the start); frozen 0 added, removed, moved, resized, 25 nets rerouted; goals 12 of 12; 139.50 mW"
flat-eco-1,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.014,,0,1307424,"gldpc_slice_flat-eco, whole, --record, on eco-2: 29 passed, goals failed on the hold floor (0.014089 against 0.0147, llr_data[31], a new wire beside clknet_13_0_0_clk_port_net); frozen 0, 25 nets; 138.67 mW, 1.233 uJ; mutants 26 of 30 and 19 of 20"
eco-3,2026-12-24,gldpc_slice,eco,1.177,0.000,0.059,0,0,,"eco-2 with every clock wire blocked for the changed nets at 1.5 um, except beside their pins (3,733 blocked, 80 open): 25 nets, 3,278 um, 0 design-rule and antenna violations"
flat-slack-eco-3,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.015,,,,"gldpc_slice_flat-eco --only slack on eco-3: 60 of 60, setup +1.1602, hold +0.014844 (release 1.2: +0.014703)"
flat-streaming-eco-1,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"gldpc_slice_flat-eco -D workload=streaming -D variant=eco-streaming --only bench,placement,power,ir,goals --record on eco-3: 5 passed; 86.78 mW (release 1.2: 86.78, goal 87.21 and 125.6); drop VSS 0.37%, VDD_AON 0.29%"
retry-ir-1,2026-12-24,gldpc_slice,signoff,,,,,,,"the tool item tried again on signoff 1.6d: gldpc_slice --only power,ir on release 1.2's layout: drop/VDD_DEC 2.1909% at u_core (1421.67, 916.65), unchanged; the row stays"
slice-eco-2,2026-12-24,gldpc_slice,signoff,1.183,0.000,0.047,0,0,,"gldpc_slice-eco, whole, on eco-3 with its pending row: SIGNOFF OPEN, 31 passed, open ir drop/VDD_DEC 2.19% (tool item); 139.50 mW; then make handoff of release 1.3 in the working build, exit 0"
release-4,2026-12-24,gldpc_slice_flat,signoff,1.160,0.000,0.015,,0,1307424,"make signoff from a clean checkout of 8876c7e (release 1.3), 105 min 53 s at 8 threads, exit 0: gldpc_core --release SIGNOFF PASS 30 passed; gldpc_slice-eco SIGNOFF OPEN 31 passed, only ir drop/VDD_DEC 2.19% (tool item); gldpc_slice_flat-eco --release SIGNOFF PASS 31 passed, frozen 0 cells added, removed, moved, resized, 25 nets rerouted, hold +0.0148 ns, 138.67 mW; streaming 86.78 mW, 5 passed; 9 masks changed; every own check and fault case passes; make handoff and check-handoff-faults 6 min 0 s, exit 0"
size-150,2026-12-24,gldpc_slice_flat,signoff,1.160,,,,,,"release 1.3's flat run (release-4) counted against the 150 MHz margins: 7 endpoints below (AXI read data, worst 0.394 ns short), 56 within 0.2 ns (runs/grade_150.rst)"
trial-1,2026-12-24,gldpc_core,cts,0.276,0.000,0.024,,,,"a06c9b7, 150 MHz constraints with release 1.3's RTL: worst lane_ham_valid to hamming[1] s1_quad_least (placement estimates); 549 hold cells after the tree"
trial-2,2026-12-24,gldpc_core,cts,1.125,0.000,0.051,,,,"012b315, datapath change: worst the SRAM read of message bank 6; Hamming +1.192, ham_due_word +1.242; macro lead 0.794 ns slow, 0.219 fast; 393 hold cells after the tree, 372 added by routing"
gr-hold-1,2026-12-24,gldpc_core,route,,,,,,,"hold repaired at the tree on global routes: 750 hold cells at the tree, 208 more at routing; dropped"
gr-hold-2,2026-12-24,gldpc_core,route,,,,,,,"tree stage hold margin 0.08 ns: 487 at the tree, 386 at routing; dropped"
rh-0,2026-12-24,gldpc_core,signoff,0.972,0.000,0.043,,,,"routing stage hold margin 0: routing still added 338 hold buffers; signoff --only slack"
rh-none,2026-12-24,gldpc_core,signoff,0.865,0.000,0.009,,,,"no hold repair at routing: sign-off hold +0.0094 ns at u_loader.skid[1].data[18]; signoff --only slack"
rh-eco,2026-12-24,gldpc_core,route,,,,,,,"hold repaired after detailed routing on the router's extraction: 742 cells added or resized; dropped"
core-150-1,2026-12-24,gldpc_core,signoff,1.014,0.000,0.051,,0,1204800,"gldpc_core_150 --record on bf603c1: SIGNOFF PASS, 29 passed; 148.20 mW; drop 0.84%; mutants 28 of 30, 20 of 20"
slice-150-1,2026-12-24,gldpc_slice,signoff,0.495,0.000,0.036,,0,,"gldpc_slice_150 --record on bf603c1: SIGNOFF FAIL, gatesim 12 of 24 (final netlist, seed 3, a_bist_at_rest at 150 ns), ir open drop/VDD_DEC 2.49% (tool row)"
flat-150-1,2026-12-24,gldpc_slice_flat,signoff,0.495,0.000,0.010,,0,,"gldpc_slice_flat_150-workload --record on bf603c1: SIGNOFF FAIL, 28 passed, crossings unlisted (related_clocks under [vars]); 157.41 mW, 1.241 uJ, drop 0.79%, hold +0.0098 ns at u_port_in.head_data[51]"
streaming-150-1,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"-D workload=streaming bench, placement, power, ir, goals: goals in error (setup goals in the shared configuration); 98.55 mW, drop 0.53%"
flat-cross-1,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"--only crossings on flat-150-1's layout with related_clocks top-level: passes"
streaming-150-2,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"-D workload=streaming bench, placement, power, ir, goals on flat-150-1's layout with the setup goals moved: 5 passed, 98.55 mW"
checks-150-1,2026-12-24,gldpc_slice,checks,,,,,,,"own checks of make signoff on the working build of bf603c1, each with its fault case: all exit 0; flat timing 9 of 9; clamp 11,740 checks; mutant tests 8 of 8 and proofs pass; power at 133 MHz 139.57 mW"
dropin-150-1,2026-12-24,gldpc_slice,checks,,,,,,,"make check-drop-in check-drop-in-fault on the grade's hand-off LEF: 281 signal pins, pin order, 3 supply pins at 14 taps equal to release 1.3's; the four fault cases fail"
slice-150-2,2026-12-24,gldpc_slice,signoff,0.495,0.000,0.036,,0,,"gldpc_slice_150 on bf603c1's layout with the gatesim tool row added (seed-3 start state: the partition's reset net low from time zero never falls): SIGNOFF OPEN, 29 passed, open gatesim and ir"
slice-ph-1,2026-12-24,gldpc_slice,signoff,0.524,0.000,0.051,,,,"--only timing on the working build with the framer inputs held 0.035 ns beyond the SDC's -min in the router (3eeef66): hold +0.0508 ns (was +0.0355)"
flat-ph-1,2026-12-24,gldpc_slice_flat,signoff,0.527,0.000,0.021,,,,"--only timing on the same layout read flat: hold +0.0214 ns at llr_data[26] into u_port_in.tail_data[26] (was +0.0098 at llr_data[51]); 158 hold cells in the strip against 91"
drc-1,2026-12-24,gldpc_slice,checks,,,,,0,,"make check-drc-slice check-drc-fault at 4 threads on the slice GDS of 3eeef66's working build (final DEF md5 005ccb8b): 0 markers, no filler shapes, 16 kit markers inside RM_IHPSG13_1P_BLDRV not counted; 41 min; the fault case fails"
core-rel-2,2026-12-24,gldpc_core,signoff,1.014,0.000,0.051,,0,,"gldpc_core_150 --release on the working build of 7d7ac0d (GDS without time stamps): SIGNOFF PASS, 30 passed"
slice-rec-2,2026-12-24,gldpc_slice,signoff,0.524,0.000,0.051,,0,,"gldpc_slice_150 --record on 7d7ac0d's working build: SIGNOFF OPEN, 28 passed, open gatesim (seed 1 start state, tool row) and ir (drop/VDD_DEC 2.4888%, tool row, tried again: unchanged); 158.38 mW with the partition's run"
flat-rec-2,2026-12-24,gldpc_slice_flat,signoff,0.527,0.000,0.021,,0,,"gldpc_slice_flat_150-workload --record on the same build: SIGNOFF PASS, 29 passed; 157.42 mW, 1.2414 uJ a frame, drop 0.79%, mutants 26 of 30 and 19 of 20, 48,956 logic cells"
ci-16,2026-12-24,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of 7d7ac0d with an empty HOME: exit 0 in 951.87 s"
release-6,2026-12-24,gldpc_slice,release,0.527,0.000,0.021,,0,,"make signoff of 56b65fd in a clean clone on an empty build folder, 8 threads: core PASS --release (30), slice OPEN on two tool rows (29), flat PASS --release (30), streaming 5 passed; stopped with exit 2 in check-mutant-tests (datapath unit mutants 13 and 14 stale); then handoff, density and check-drc-slice (0 markers, 44.7 min at 4 threads) in the same build"
ci-17,2026-12-24,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of e50aac6 with an empty HOME: exit 0 in 951.39 s"
release-7,2026-12-24,gldpc_slice,release,0.527,0.000,0.021,,0,,"make signoff of e50aac6 in a clean clone on an empty build folder, 8 threads, 100 min 43 s: gldpc_core_150 SIGNOFF PASS --release (30 passed), gldpc_slice_150 SIGNOFF OPEN (29 passed; gatesim and ir tool rows), gldpc_slice_flat_150-workload SIGNOFF PASS --release (30 passed), streaming 5 passed (98.58 mW); own checks pass but check-gldpc_slice (utilization 50.09% at the floorplan, window 47 to 50%): exit 2; make handoff check-handoff-faults exit 0 (5 min 43 s); make density-slice density-slice-fault exit 0 (17 min 30 s, Metal2 lowest window 7.94%)"
try-gatesim-1,2026-12-24,gldpc_slice,signoff,,,,,,,"--only gatesim of gldpc_slice_150 with the partition's RTL of 17aae19 (gates of groups with a reset open under reset) on release-7's strip netlist: 24 of 24 (release-7: 12 of 24, seed-1 start)"
mutants-reset-1,2026-12-24,gldpc_core,checks,,,,,,,"tb/mutant_tests.sh on 17aae19: 8 of 8 caught, mutant 4 now by the memory unit bench's reset pulse (the bench run registers no longer catches it); fault case with 4 16 25: 3 of 3 rejected"
core-reset-1,2026-12-24,gldpc_core,signoff,0.937,0.000,0.052,,0,,"gldpc_core_150 --record on 17aae19's working build: SIGNOFF FAIL, 28 passed; electrical: scan_en tree 2.546 ns at 9 SCE pins against 2.507 (slow); control survivor 108 ('!rst_n' inverted in u_msg_bank_3.held_open); 146.92 mW"
core-el-1,2026-12-24,gldpc_core,signoff,0.586,0.000,0.051,,,,"--only electrical,slack with a 10% slew margin in the partition's placement repair (2005eb4): 19 of 19 and 42 of 42"
mutants-reset-2,2026-12-24,gldpc_core,checks,,,,,,,"tb/mutant_tests.sh c108 4 on 2005eb4: 2 of 2 caught (c108 by a_held_open in +test=registers)"
core-rec-3,2026-12-24,gldpc_core,signoff,0.586,0.000,0.051,,0,,"gldpc_core_150 --record on 2005eb4: SIGNOFF PASS, 29 passed; 149.43 mW, 1.1784 uJ a frame, drop VDD_DEC 0.81% VSS 0.88%; mutants 28 of 30 and 19 of 20 (survivor 108, answered as c108); 45,040 logic cells"
slice-rec-3,2026-12-24,gldpc_slice,signoff,0.626,0.000,0.040,,0,,"gldpc_slice_150 --record on 2005eb4 with the gatesim row taken out: SIGNOFF OPEN, 29 passed, open ir (tool row, 2.51%); gatesim 24 of 24; control survivor 104 (u_bist.held_open stuck at 1)"
flat-rec-3,2026-12-24,gldpc_slice_flat,signoff,,,-0.025,,,,"gldpc_slice_flat_150-workload --record on 2005eb4, stopped after slack: hold -0.0249 ns at llr_data[57] into u_port_in.tail_data[57] (func_on and shift, fast); flat reference 1.2918 ns against the strip's 1.3568 ns"
mutants-reset-3,2026-12-24,gldpc_slice,checks,,,,,,,"tb/mutant_tests.sh 104 on 7560d1b: 1 of 1 caught by u_bist.a_held_open"
slice-rec-4,2026-12-24,gldpc_slice,signoff,0.666,0.000,0.061,,0,,"gldpc_slice_150 --record on ec968d4 (framer-input hold offset 0.065 ns): SIGNOFF OPEN, 29 passed, open ir alone (tool row, drop/VDD_DEC 2.5094%, 30.1 mV); gatesim 24 of 24; 3,854 logic cells"
flat-rec-4,2026-12-24,gldpc_slice_flat,signoff,0.586,0.000,0.017,,0,,"gldpc_slice_flat_150-workload --record on ec968d4: SIGNOFF PASS, 29 passed; hold +0.0167 ns at llr_data[57]; 158.71 mW, 1.2516 uJ a frame, 1,183 cycles; drop VDD_DEC 0.81% VSS 0.72% VDD_AON 0.28%; mutants 26 of 30 and 18 of 20; 48,894 logic cells"
streaming-rec-4,2026-12-24,gldpc_slice_flat,signoff,,,,,,,"-D workload=streaming bench, placement, power, ir, goals on the same layout: 5 passed, 99.72 mW"
checks-reset-1,2026-12-25,gldpc_slice,checks,,,,,,,"own checks of make signoff on the record runs' build of ec968d4 at 4 threads, each with its fault case: all exit 0 but check-reset4 and check-clamp, which failed in a_held_open (== reads X while the reset is unknown in the four-state simulations); with === (1ffdb44) both pass"
release-8,2026-12-25,gldpc_slice,release,0.586,0.000,0.017,,0,,"make signoff of 30b01c2 in a clean clone on an empty build folder, 8 threads: gldpc_core_150 SIGNOFF PASS --release (30), gldpc_slice_150 OPEN on the drop row alone (30), gldpc_slice_flat_150-workload SIGNOFF PASS --release (30); stopped in the streaming run after checks-reset-1; make handoff check-handoff-faults exit 0, density-slice exit 0 (1190.87 s, Metal2 lowest 6.66%) in its build"
release-9,2026-12-25,gldpc_slice,release,0.586,0.000,0.017,,0,,"make signoff of 1ffdb44 in a clean clone on an empty build folder, 8 threads: gldpc_core_150 SIGNOFF PASS --release (30 passed), gldpc_slice_150 SIGNOFF OPEN on the drop/VDD_DEC tool row alone (30 passed), gldpc_slice_flat_150-workload SIGNOFF PASS --release (30 passed), streaming 5 passed at 99.717 mW; own checks passed up to check-mutant-tests, where it stopped with exit 2 after 5840 s when the disk filled (datapath unit bench mutant 12 not built)"
release-9b,2026-12-25,gldpc_slice,release,,,,,,,"the rest of make signoff's recipe in release-9's build after space was freed, with the recipe's commands (datapath unit mutants 17 of 17, final shapes, spares, flat timing 9 of 9 and comparison, power at 133 MHz 140.73 mW, scan and BIST on both final netlists, reset4, clamp, floorplan checks 48.60% at the slice's floorplan): exit 0 in 748 s; make handoff check-handoff-faults exit 0 in 362 s (drop-in passes and its four faults fail; views against flat worst 4.6 and 4.5 ps; standalone SDC 15 of 15)"
ci-18,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of 8a73138 with an empty HOME: exit 0 in 856.68 s"
drc-2,2026-12-25,gldpc_slice,checks,,,,,0,,"make check-drc-slice check-drc-fault at 6 threads on the slice GDS of the record runs' build (sha1 fdece5e4, equal to release-8's and release-9's): 0 markers, no filler shapes, 16 kit off-grid markers in RM_IHPSG13_1P_BLDRV not counted; 2412 s; the fault case fails"
c65-trial-1,2026-12-25,gldpc_core,route,-0.726,,-0.016,12,,,"derivative die 2425.44 x 1432.62 um partition, release 1.4's stack and settings at placement density 0.65: placement route 11,147 edges over the held-back capacity, routing stage 15,189 with 12 overflowed near (14.4, 316.8) um; global-route slack -0.742/-1.106; 2,731 routing hold cells; sign-off recovery -0.672; static drop 0.884% (10.61 mV) at the derivative's taps with release 1.4's grid"
c65-trial-4,2026-12-25,gldpc_core,place,,,,120,,,"placement density 0.58: 120 edges overflowed in the placement route"
c65-trial-6,2026-12-25,gldpc_core,route,,,,0,,,"partial blockages of 50% over the channels: 6,733 edges at placement, 22,569 in the routing stage, none overflowed; global-route slack -0.761/-0.406"
c65-trial-8,2026-12-25,gldpc_core,route,-0.935,,,0,,,"LLR pairs north with the channels' blockages: 15,438 edges at placement, 14,800 in the routing stage; sign-off setup -0.935 ns, loader to LLR bank 6"
c65-trial-13,2026-12-25,gldpc_core,place,,,,,,,"fences over the channels' far 60% at density 0.75: 8% of the die overflowed near (14.4, 115.2) um"
c65-trial-14,2026-12-25,gldpc_core,route,0.318,,0.053,0,,,"placement density 0.85: 5,376 edges at placement, 8,478 in the routing stage, none overflowed; 3 slew pins over"
c65-trial-16,2026-12-25,gldpc_core,route,0.405,,0.043,0,,,"as 14 with repair aiming at +0.40 ns after the tree and on global routes: 6,878 edges in the routing stage, none overflowed"
c65-trial-17,2026-12-25,gldpc_core,route,0.037,,0.037,0,,,"as 16 with scan_en tree, placement repair at the slew limits and a tie cell per constant input: flow estimate +0.653 after repair against sign-off +0.037 (vias at 2 ohm in the flow)"
c65-trial-21,2026-12-25,gldpc_core,route,0.577,,0.052,0,,,"as 17 with the LEF's 20 ohm cuts in the flow's estimates: 5,328 edges at placement, 8,099 in the routing stage, none overflowed; global-route slack +0.498/-0.193; the derivative's layout (final DEF sha1 727cb3ff)"
c65-trial-22,2026-12-25,gldpc_core,route,0.338,,0.046,0,,,"as 16 with 20 ohm cuts, no scan_en tree: 6,125 edges at placement, 10,053 in the routing stage; slew pins over"
c65-trial-23,2026-12-25,gldpc_core,route,0.244,,,0,,,"trial 21's settings without the scan_en tree: worst SCE slew 1.670 ns after extraction with the placement repair at the slew limits"
ci-19,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of f547b7a with an empty HOME: exit 0 in 782 s"
layout-c65-1,2026-12-25,gldpc_slice,layout,,,,,,,"make THREADS=8 layout-c65 on f547b7a in an empty build folder: final DEF sha1 727cb3ff (partition, equal to trial 21) and 1dd43649 (slice)"
core-c65-rec-1,2026-12-25,gldpc_core,signoff,0.577,0.000,0.052,,0,,"gldpc_core_c65 --record on f547b7a, 8 threads, 751 s: SIGNOFF PASS, 29 passed; 147.02 mW, 1.1594 uJ a frame; drop VDD_DEC 0.668% VSS 0.866%; 45,040 logic cells; mutants 28 of 30 and 19 of 20; gatesim 24 of 24"
slice-c65-rec-1,2026-12-25,gldpc_slice,signoff,0.396,0.000,0.055,,0,,"gldpc_slice_c65 --record on f547b7a: SIGNOFF OPEN, 29 passed, open ir alone (tool row, drop/VDD_DEC 1.409%, 16.9 mV; VDD_AON 0.285%, VSS 0.280%); 157.04 mW; 3,854 logic cells; mutants 26 of 30 and 18 of 20; gatesim 24 of 24"
flat-c65-rec-1,2026-12-25,gldpc_slice_flat,signoff,0.400,0.000,0.047,,0,,"gldpc_slice_flat_c65-workload --record on f547b7a: SIGNOFF PASS, 29 passed; hold +0.0467 ns at dec_ready (fast); 156.04 mW, 1.2305 uJ a frame, 1,183 cycles; drop VDD_DEC 0.668% VSS 0.695% VDD_AON 0.238%; 48,894 logic cells; mutants 26 of 30 and 18 of 20"
p14-power-1,2026-12-25,gldpc_slice_flat,power,,,,,,,"release 1.4's layout built at the head (final DEFs c79aafbf and e62874c2, check-release-layout passes), make flat-db, then gldpc_slice_flat_150 --only power at the decoder's peak (158.71 mW) and the strip's (99.717 mW), for make power-by-class"
ci-20,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of 37e0d68 (release 1.5) with an empty HOME: exit 0 in 764 s"
drc-c65-1,2026-12-25,gldpc_slice,checks,,,,,0,,"make GRADE=c65 check-drc-slice at 3 threads on the record runs' build, slice GDS sha1 ecf4cc0f: 0 markers, no filler shapes, 16 kit off-grid markers in RM_IHPSG13_1P_BLDRV not counted; 1721 s; make GRADE=c65 check-drc-fault fails on its faults as it must"
release-10-stopped,2026-12-25,gldpc_slice,release,,,,,,,"first start of the release run on abfde57, stopped by hand in the partition layout after make GRADE=c65 handoff on the record runs' build had failed twice (the footprint command named as a make target, and the LEF checked against release 1.4's pin order document); fixed in 2c65458 and 37e0d68"
release-10,2026-12-25,gldpc_slice,release,0.400,0.000,0.047,,0,,"make THREADS=8 signoff-c65 of 37e0d68 in a clean clone on an empty build folder, uninterrupted, exit 0 in 4753 s: gldpc_core_c65 SIGNOFF PASS --release (30 passed), gldpc_slice_c65 SIGNOFF OPEN on the drop/VDD_DEC tool row alone (30 passed, 1.409%), gldpc_slice_flat_c65-workload SIGNOFF PASS --release (30 passed; 156.04 mW, 1.2305 uJ), streaming 5 passed at 97.817 mW; every own check with its fault case; then make handoff-c65 exit 0 in 286 s (footprint passes, its four faults fail; views against flat worst 7.0 and 5.0 ps; standalone SDC 15 of 15), release 1.4's layout at the head byte-equal to release-9's (check-release-layout and its fault, 115 s), density-slice exit 0 in 631 s (Metal2 lowest window 11.16%); final DEFs 727cb3ff and 1dd43649, slice GDS ecf4cc0f, MANIFEST 4082e0b6742d"
ci-21,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of 06fe9f2 with an empty HOME: exit 0 in 720 s"
r14-head-1,2026-12-25,gldpc_slice,release,0.586,0.000,0.017,,0,,"release 1.4 at the head: make THREADS=8 signoff of 06fe9f2 in a clean clone on an empty build folder, uninterrupted, exit 0 in 5783 s (gldpc_core_150 and gldpc_slice_flat_150-workload SIGNOFF PASS --release, gldpc_slice_150 OPEN on its drop/VDD_DEC tool row at 2.5094%, streaming 5 passed); make handoff check-handoff-faults exit 0 in 393 s (drop-in passes, its faults fail); check-release-layout passes; manifest equal to that of release-9 but for the six SPEF files (same sizes, date lines)"
strip-150-try-1,2026-12-25,gldpc_slice,signoff,0.317,0.000,0.063,,0,,"make THREADS=8 signoff of a092189 (strip mend, shifting five-beat input buffer) in a warm clone, partition stages reused from identical inputs: gldpc_core_150 SIGNOFF PASS --release; gldpc_slice_150 SIGNOFF FAIL on ir drop/VDD_AON 0.42383% (limit 0.4%, at input1043), goals setup +0.31677 ns (dec_ready into u_port_out.sequence_number, goal +0.334) and record (figures moved), mutants open; strip 4,883 logic cells, 12.6 mW; exit 2 after 1512 s; the buffer became a clock-gated ring in 49a929c"
ci-22,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of a092189 with an empty HOME: exit 0 in 1036 s; the slice's mutants item OPEN on its pending row (25 of 30)"
slice-150-rec-5,2026-12-25,gldpc_slice,signoff,0.413,0.000,0.058,,0,,"gldpc_slice_150 --record on 49a929c (ring buffer): 26 passed, open ir (tool row, drop/VDD_DEC 2.5094%) and mutants (25 of 30, pending row), levels failed on the partition's report being older than the strip's RTL (its run at a092189); VDD_AON drop passes; 4,286 logic cells in the strip, 160.71 mW with the partition's 149.43"
flat-150-rec-5,2026-12-25,gldpc_slice_flat,signoff,0.413,0.000,0.051,,0,,"gldpc_slice_flat_150-workload --record on 49a929c: SIGNOFF OPEN, 27 passed, open mutants alone (25 of 30 and 18 of 20); 158.22 mW, 1.2477 uJ a frame, 1,183 cycles; drop VDD_DEC 0.809% VSS 0.724% VDD_AON 0.325%; 49,326 logic cells; lines 99.42%, branches 98.66%"
core-c65-2,2026-12-25,gldpc_core,signoff,0.577,0.000,0.052,,0,,"gldpc_core_c65 --release at -j 7 on 49a929c, partition layout of release-10 reused (final DEF 727cb3ff): SIGNOFF PASS, 29 passed, 1027 s; for the derivative's record runs"
slice-c65-rec-2,2026-12-25,gldpc_slice,signoff,0.367,0.000,0.058,,0,,"gldpc_slice_c65 --record at -j 7 on 49a929c: SIGNOFF OPEN, 27 passed, open ir (tool row, drop/VDD_DEC 1.409%) and mutants (25 of 30, pending row); 158.11 mW with the partition's 147.02"
flat-c65-rec-2,2026-12-25,gldpc_slice_flat,signoff,0.367,0.000,0.052,,0,,"gldpc_slice_flat_c65-workload --record at -j 7 on 49a929c: SIGNOFF OPEN, 27 passed, open mutants alone (25 of 30 and 18 of 20); 155.76 mW, 1.2283 uJ a frame; drop VDD_DEC 0.668% VSS 0.695% VDD_AON 0.251%; 49,326 logic cells"
release-11,2026-12-25,gldpc_slice,release,0.413,0.000,0.051,,0,,"release 1.6 at the 48% outline: make THREADS=8 signoff of 64257ae in a clone whose build held the partition's stages of 62ec314 and the slice's of 49a929c (identical inputs, reused): gldpc_core_150 SIGNOFF PASS --release (29 passed), gldpc_slice_150 SIGNOFF OPEN (28 passed; open ir tool row 2.5094% and mutants pending row), gldpc_slice_flat_150-workload SIGNOFF FAIL --release on mutants alone (28 passed, 25 of 30), exit 2 after 2630 s; then make handoff check-handoff-faults exit 0 in 370 s (drop-in passes, its faults fail; views within 7.0 and 4.9 ps; manifest f3848f5a); then the rest of the recipe by its own commands: streaming 5 passed at 100.81 mW, every own check with its fault case passes (check-flat-xor-fault again at eb33862 after moving its planted square, 260 s), slice 48.93% at the floorplan; final DEFs c79aafbf and 285a5b26, slice GDS 3b9a7e4e"
ci-23,2026-12-25,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of eb33862 with an empty HOME: exit 0 in 842 s"
release-12,2026-12-25,gldpc_slice,release,0.367,0.000,0.052,,0,,"release 1.6, compact derivative: make THREADS=8 signoff-c65 of 33a5392 in a clone whose build held the partition's stages of 62ec314 and the slice's of 49a929c (identical inputs, reused; the clone moved to eb33862 during the run, documents, records and the XOR fault's square alone): gldpc_core_c65 SIGNOFF PASS --release (29 passed), gldpc_slice_c65 SIGNOFF OPEN (28 passed; open ir tool row 1.409% and mutants pending row), gldpc_slice_flat_c65-workload SIGNOFF FAIL --release on mutants alone (28 passed, 25 of 30), exit 2 after 2369 s; then make handoff-c65 exit 0 in 365 s (footprint passes, its faults fail; views within 2.8 and 2.3 ps; manifest d67ed935); then the rest of the recipe by its own commands: streaming 5 passed at 98.93 mW, every own check with its fault case passes, slice 65.30% at the floorplan; final DEFs 727cb3ff and 96b349c9, slice GDS f777405a"
bench-mut-1,2026-12-26,gldpc_slice,signoff,,,,,,,"gldpc_slice_150 --only lock,design,bench,coverage,mutants -j 8 on the tree of d26e151 (the extended locked bench) before its commit: bench 16 of 16, mutants 26 of 30 and 18 of 20 (mutant 28 caught by midload), lines 99.421%, branches 98.662%, in 289 s"
h3-old-1,2026-12-26,gldpc_slice,signoff,,,,,,,"gldpc_slice_150 --only bench -j 4 on 62ec314 (release 1.5's RTL) with the extended locked bench: 15 of 16, midload fails on DISCARDED (register 0x24 0x356 against 0x36e), as the mend expects"
release-13,2026-12-26,gldpc_slice,release,0.413,0.000,0.051,,0,,"release 1.6 at the 48% outline signed off: make THREADS=8 signoff of d26e151 (extended locked bench, no mutants rows) in release-11's build, every layout stage reused and the final DEF and GDS byte-equal to runs/release-11.sha1: gldpc_core_150 SIGNOFF PASS --release (30 passed), gldpc_slice_150 SIGNOFF OPEN on the drop/VDD_DEC tool row alone (30 passed, 2.5094%), gldpc_slice_flat_150-workload SIGNOFF PASS --release (30 passed; 26 of 30 and 18 of 20), streaming 5 passed at 100.81 mW, every own check with its fault case, exit 0 in 6856 s; then make handoff check-handoff-faults exit 0 in 456 s (drop-in passes, its faults fail; views within 7.0 and 4.9 ps; manifest 4ba1439e)"
ci-24,2026-12-26,gldpc_slice,ci,,,,,,,".ci/run in a clean clone of 4acf41f with an empty HOME: exit 0 in 1100 s; the slice's mutants item passes (26 of 30)"
release-14,2026-12-26,gldpc_slice,release,0.367,0.000,0.052,,0,,"release 1.6, compact derivative, signed off: make THREADS=8 signoff-c65 of d26e151 in release-12's build, started when release-13's last sign-off run had ended, every layout stage reused and the final DEFs and slice GDS with release-12's sums (727cb3ff, 96b349c9, f777405a): gldpc_core_c65 SIGNOFF PASS --release (30 passed), gldpc_slice_c65 SIGNOFF OPEN on the drop/VDD_DEC tool row alone (30 passed, 1.409%), gldpc_slice_flat_c65-workload SIGNOFF PASS --release (30 passed; 26 of 30 and 18 of 20), streaming 5 passed at 98.93 mW, every own check with its fault case (strip VSS 0.273%, 65.30% at the floorplan), exit 0 in 6888 s; then make handoff-c65 exit 0 in 444 s (footprint passes, its faults fail; views within 2.8 and 2.3 ps; manifest fb83c1b1)"
