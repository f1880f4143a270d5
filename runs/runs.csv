run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,cells,note
r01,29c98a5,synthesis,,,,,,6478,55962,EVALUATORS 16; 8 evaluators gave 40712 cells
r02,29c98a5,detailed placement,-0.0416,,not run,,,,,return ID decode; temporary SDC
r03,8c7d173,detailed placement,0.000,0.000,not run,0 (estimate),,6478,55962,worst slack +27.3 ps; columns 0-3 and 4-7
r04,1e7c5be,detailed placement,0.000,0.000,not run,,,6478,55962,worst slack +51.7 ps; even and odd columns
r06,914b041,detailed placement,0.000,0.000,not run,,,6478,56239,worst slack +1.1 ps on smp_ready; port registers ungated
r07,866dfbe,global route (stopped in repair),-0.0279,-41.2,-0.071 at CTS (FF),0,,,,CTS means within 11 ps; H4 lane select limits
r08a,1e904ff,clock tree,-0.0013,-0.0015,-0.081 at CTS (FF),,,6686,57003,slice register; hold window of the return ports closed (432 endpoints)
r08,9e744f9,detailed route (stopped in iteration 4),0.00017,0.000,-0.029 at global route (FF),0,98 (after iteration 3),6789,57674,return port register; shift hold 163 SS and 274 FF endpoints
r09,72289d3,sign-off (zdec and zdec-shift),-0.0228,-0.0954,-0.0504 (capture SS),0,0 (router); signoff drc passed,9188,57674,ring balanced below the muxes; both signoff runs fail slack clocks electrical and (func) ir; chain simulation passes
r10,dee15ba,sign-off (zdec and zdec-shift; ECO tried out of the chain),-0.0228,-0.0954,-0.0363 (capture and shift FF),0,0 (router); signoff drc passed,9188,57674,capture hold between groups dropped; make signoff end to end; ECO route clean but func setup -0.1198 and hold -0.0686 so not in the chain
r11,8dde3c7,detailed route past its 4th iteration (full M8 and M9 grid; split clock gates),-0.0151 (func SS at global route),,-0.0573 (func FF at global route),0,41 router violations after iteration 4,,72699,IR estimate 1.15% VDD and 1.11% VSS at global route; 33 clock pins over 60 ps at SS; ring crossing not buffered (module-name test)
r12,8dde3c7 (its tree and global route edits not kept),global route (port stage stopped with GRT-0183),-0.0135 (func SS),,-0.0567 (func FF),0,,,72719,tree stage without the split: 155 clock pins over 60 ps at SS; IR estimate 1.36% and 1.37% before the hold stages
r13,cf36d9c,bench and mutants,,,,,,,,seed-3 draw 25 of 30 (bar 26); default draw passes; workload mix 1 in 16 at 50.32 mW
r14,6c2d63b,sign-off (zdec and zdec-shift),-0.0257,,-0.0395 (func FF),0,0 (router); signoff drc passed,9171,72181,IR and clock pin slew pass (rows removed); slack and electrical open; chain simulation passes; shift hold fails inside groups 1 and 3 and at the mem_req_ready port
r15,c89d329,routed ECO on r14's route (rejected by its verdict),-0.01246 (func SS; flow extraction of the ECO route),-0.10656,-0.01681 (func FF),,730 router markers after the ECO route,,72722,capture and shift hold met at SS and -13.3 ps at FF; slew 10 violations (222 before); the verdict kept r14's route for fill; sign-off not run
r16,3af04fc,sign-off with the routed ECO in the chain (zdec and zdec-shift),-0.0074,-0.0430,-0.0265 (func FF),0,0 (router and ECO route); signoff drc passed,9217,72699,both OPEN: setup and hold at port registers and 10 slew pins at SS; hold met at SS in every mode; IR and clock pin slew pass; chain simulation passes; shift hold misses inside group 0 at FF
r17,3533c79,sign-off with the port clock nets driven again in the routed ECO (zdec and zdec-shift),-0.00498,-0.01227,-0.002462 (func FF),0,0 (router and ECO route); signoff drc passed,9220,,both FAIL only on the stale pending rows of capture and shift hold (now met); open: setup at five return_data registers and one raw_samples register; func hold at FF on 4 and TT on 1 (raw samples and scan inputs); 2 slew pins at SS; IR and clock pin slew pass; chain simulation and shift hold pass
r18,f066f37,sign-off with the ECO in two rounds (zdec and zdec-shift),-0.001681,-0.001681,0.00055 (func FF),0,0 (router and both ECO routes); signoff drc passed,9226.52,,both OPEN on one item: setup -1.7 ps at SS on the write data of tile cache 6 from u_decoder.buffer_count[0]; hold met in every mode and corner; slew passes; IR and clock pin slew pass; chain simulation and shift hold pass; the rebuild from an empty build at b82d8a2 gave r17 digit for digit
r19,4efebff,sign-off with launching registers resized in the ECO and a third ECO round (zdec and zdec-shift),0.003129,0,0.000363 (func FF),0,0 (router and the ECO routes); signoff drc passed,9226.03,,both SIGNOFF PASS (29 checks); setup met in every mode and corner (worst +3.1 ps func SS); hold met (worst +0.36 ps func FF); slew and clock pin slew pass; IR 1.43% func (estimate); chain simulation; shift hold and reset check pass
r20,9ddf975,release 1.1: functional ECO on release 1.0's final database and sign-off of both releases (zdec zdec-shift zdec-1.1 zdec-1.1-shift),0.002052,0,0.00031 (func FF),0,0 (ECO route); signoff drc passed,9239.11,72917,all four SIGNOFF PASS; ECO added 134 cells and moved 7 loads with no cell of release 1.0 moved or resized; frozen 12 of 12; equiv passed; setup at placement +58.8 ps func SS and hold +15.0 ps FF through the new cells; 240 nets rerouted of which 26 moved by the router; power 55.6 mW at one raw miss in 64; IR 1.68% (estimate)
r21,03d9802,analysis: shift current profile on release 1.1's final database at TT (make shift-current),,,,,,,,staggered shift peak 91.3 mA VDD and 144.8 mA VSS against 175.2 and 200.7 mA with aligned edges (0.52 and 0.72); capture 161.2 mA and functional 280.2 mA VDD with SRAM estimates; peak-bin drop 5.27% and 9.46% staggered against 10.88% and 12.39% aligned (static upper bound)
r22,a162079,power at TT and SS of release 1.1's final database (before the threshold-voltage swap),,,,,,,,standard-cell leakage at SS 0.900 mW in func (0.784 LVT and 0.116 SLVT) and 0.829 mW in shift; TT 0.101 and 0.092 mW; macros' SS leakage 1.80 mW is a placeholder of their views and left out
r23,a162079,release 1.2 development build: threshold-voltage swap on release 1.1's final database with slew repair; signoff on the first build,0.00239 (func SS; guard),,0.00122 (func FF; guard),,first build: signoff drc passed,,72917,57435 swaps on the first build and 57355 after the slew repair; first build's signoff FAIL on electrical (122 slew pins over 320 ps at SS) and record (no row); leakage at SS 0.334 mW against 0.900 (37%); guard passes in every mode; own checks pass; review findings DR-20 to DR-28 open
r24,7fa8931,release 1.3: reset-order ECO on release 1.1's final database (8 cells added) and signoff in both workloads,0.00247 (func SS),,0.000215 (func FF),0,signoff drc passed,9240.3,72925,first build had plain synchronizer flops (floorplan check scan/flops failed); second hopped from a ring tree flop (shift hold -31.5 ps SS and -40.0 ps FF); third passes every own check; releases 1.0 and 1.1 rebuilt from an empty build folder
