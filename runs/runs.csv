run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
trial delay script,placement,before 3722a51 (RTL in progress),-1.947,-68.7,not run,30262,not run,770222,groute-fifo-variants.rst
trial default script,placement,before 3722a51 (RTL in progress),-28.71,-16132,not run,not run,not run,705113,synth-abc-script.rst
trial FIFO column,placement,before 3722a51 (RTL in progress),-1.352,-79.0,not run,39090,not run,770222,groute-fifo-variants.rst
ci 3722a51,placement,3722a51,-6.364,-253.0,not run,not run,not run,852067,place-mean-carry.rst
Kogge-Stone carry map and setup repair,placement,the commit "Map carry chains as Kogge-Stone prefix trees",-0.209,-0.745,not run,not run,not run,885255,place-mean-carry.rst
trial scan enable tree,placement,before 3722a51 (RTL in progress),-2.157,-74.351,0.053 ideal clocks,not run,not run,977266,place-scan-enable-tree.rst
trial 30 um channels,global route,before 3722a51 (RTL in progress),-27.535,-3160.675,0.057 ideal clocks,84063,not run,977266,floorplan-channel-width.rst
trial 25 um channels,placement,before 3722a51 (RTL in progress),-1.722,-57.162,0.051 ideal clocks,not run,not run,977266,floorplan-channel-width.rst
trial routability-driven placement,global route,before 3722a51 (RTL in progress),-8.960,-949.962,0.050 ideal clocks,46333,not run,854588,place-routability.rst
row variant,global route,843f50e,-1.878,-173.747,0.059 ideal clocks,77089,not run,885255,groute-fifo-variants.rst
FIFO column variant,placement,843f50e,0.000,0.000,0.051 ideal clocks,not run,not run,885255,groute-fifo-variants.rst
FIFO column variant,global route,843f50e,-19.361,-889.498,0.054 ideal clocks,85969,not run,885255,groute-fifo-variants.rst
denominators cleared at reset,placement,535939c,-2.467,-44.556,0.073 ideal clocks,not run,not run,887648,rtl-freeze-fixes.rst
denominators cleared at reset,clock tree,535939c,-5.410,-225.457,0.050,not run,not run,887648,rtl-freeze-fixes.rst
denominators cleared at reset,global route after the tree,535939c,-17.955,-1246.566,-0.015,106641,not run,887648,groute-after-tree.rst
correlation pipelined (RTL freeze),placement,2042712,-0.076,-0.153,0.053 ideal clocks,not run,not run,892079,rtl-freeze-fixes.rst
correlation pipelined (RTL freeze),clock tree,2042712,0.000,0.000,0.047,not run,not run,892079,groute-after-tree.rst
correlation pipelined (RTL freeze),global route after the tree,2042712,see record,see record,see record,32986,not run,892079,groute-after-tree.rst
row variant at RTL freeze,global route before the tree (10 rounds),2042712,-2.061,-167.863,not run,28656,not run,892079,groute-fifo-variants.rst
FIFO column variant at RTL freeze,placement,2042712,-0.038,-0.045,not run,not run,not run,892079,groute-fifo-variants.rst
FIFO column variant at RTL freeze,global route before the tree (10 rounds),2042712,-2.073,-190.224,not run,30948,not run,892079,groute-fifo-variants.rst
first full pass (passes 0 and 1),detailed route,2042712,-2.205 (global-route estimate),-237.022,-0.841,32986,270416 router markers,892079,route-first-pass.rst
first full pass,sign-off,2042712 (flow at 9876a80),-2.178,not reported,-1.088,32986,46768 sign-off markers; 19 DRC rules,1067620 (with repair and tree),signoff-first-pass.rst
SRAM drivers at the pins,placement,9f50106,-0.076,-0.153,not run,not run,not run,892079,sram-pin-drivers.rst
SRAM drivers at the pins,global route before the tree (10 rounds),9f50106,-2.450,-210.369,not run,28505,not run,892079,sram-pin-drivers.rst
north banks side by side (not adopted),placement,9f50106 with the floorplan trial,0.000,0.000,not run,not run,not run,892079,floorplan-north-banks.rst
north banks side by side (not adopted),global route before the tree (10 rounds),9f50106 with the floorplan trial,-2.438,-168.428,not run,28699,not run,892079,floorplan-north-banks.rst
strip open (not adopted),global route before the tree (10 rounds),9f50106 with the floorplan trial,-2.098,-223.446,not run,27836,not run,892079,floorplan-strip-open.rst
north banks side by side and strip open (not adopted),global route before the tree (10 rounds),9f50106 with the floorplan trial,-2.185,-226.408,not run,15187,not run,892079,floorplan-strip-open.rst
same with routability-driven placement (not adopted),global route before the tree (10 rounds),9f50106 with the floorplan trial,-2.200,-285.580,not run,11640,not run,892079,floorplan-strip-open.rst
keepdc synthesis with the strip open (not adopted),global route before the tree (10 rounds),3ab793f with the trials,-2.751,-193.127,not run,26145,not run,895464,synth-keepdc.rst
keepdc synthesis with the adopted floorplan (not adopted),global route before the tree (10 rounds),3ab793f with the trials,-2.102,-114.658,not run,34470,not run,895464,synth-keepdc.rst
north banks side by side and east column open beside the band (adopted),placement,3ab793f with this floorplan,-0.014,-0.014,not run,not run,not run,892079,floorplan-strip-open.rst
north banks side by side and east column open beside the band (adopted),global route before the tree (10 rounds),3ab793f with this floorplan,-2.236,-214.312,not run,15616,not run,892079,floorplan-strip-open.rst
Sklansky carry trees (not adopted),placement,1dc272b with the trial map,0.000,0.000,not run,not run,not run,not measured,synth-adder-choice.rst
Sklansky carry trees (not adopted),global route before the tree (10 rounds),1dc272b with the trial map,-1.582,-155.758,not run,17383,not run,not measured,synth-adder-choice.rst
registers held out of synth (not adopted),placement,1dc272b with the trial synthesis,0.000,0.000,not run,not run,not run,890886,synth-held-registers.rst
registers held out of synth (not adopted),global route before the tree (10 rounds),1dc272b with the trial synthesis,-2.535,-249.8,not run,18522,not run,890886,synth-held-registers.rst
clock tree with tiles and an own trunk (not adopted),clock tree,1dc272b with runs/cts-tiles-trunk.patch,0.000,0.000,0.046,not run,not run,not measured,cts-tiles-trunk.rst
clean make signoff,placement,1dc272b,-0.014,-0.014,not run,not run,not run,892079,signoff-clean-run.rst
clean make signoff,detailed route (passes 0 and 1),1dc272b,-2.601 (global-route estimate),-338.977,-0.531,18946,219733 router markers,892079,signoff-clean-run.rst
clean make signoff,sign-off,1dc272b,-2.267,not reported,-0.640,18946,49335 sign-off markers; 20 DRC rules,1065458 (with repair and tree),signoff-clean-run.rst
global route across the SRAMs (study),global route from the tree database (10 rounds),1dc272b,not reported,not reported,not run,19014,7996 SRAM-edge LVS faults on 55 nets,892079,lvs-sram-edge.rst
held registers with the tiled clock tree (not adopted; stopped after pass 0),detailed route (pass 0),1dc272b with both trials,-0.072 (after the tree),-0.188,0.038,22391,271532 router markers,890886,cts-tiles-trunk.rst
rotating column registers in the arrays,global route before the tree (10 rounds),9875e2a,-4.547,-150.8,not run,4519,not run,876892,rtl-arrays-rotation.rst
strip revision htd_b (trial),placement,64e45a0 on the clean run's scan netlist of 1dc272b,0.000,0.000,not run,not run,not run,892079,strip-revision-flow.rst
strip revision htd_b (trial),global route before the tree (10 rounds),64e45a0 on the clean run's scan netlist of 1dc272b,-2.144,-160.610,not run,85905,not run,892079,strip-revision-flow.rst
strip revision htd_b (trial),clock tree,64e45a0 on the clean run's scan netlist of 1dc272b,-0.042,-0.078,0.051,not run,not run,892079,strip-revision-flow.rst
congestion map of the clean run,global route before the tree (10 rounds),1dc272b,not run,not run,not run,15616,not run,892079,groute-congestion.rst
congestion map of the clean run,global route from the tree database (10 rounds; 3 threads),1dc272b,not run,not run,not run,18825,not run,892079,groute-congestion.rst
result register placed before stitching (trial),global route before the tree (10 rounds),1dc272b with runs/place-result-before-stitch.patch,not run,not run,not run,13671,not run,892079,groute-congestion.rst
result register placed before stitching (trial),global route from the tree database (10 rounds; 3 threads),1dc272b with runs/place-result-before-stitch.patch,not run,not run,not run,16558,not run,892079,groute-congestion.rst
rail via stacks on met3 tracks (three route windows; study),detailed route of three windows (passes 0 and 1),330474a on the routed 1dc272b,not run,not run,not run,not reported,m3.2 against via stack pads 141 to 1; router met3 markers naming VDD or VSS 193 to 3 spacing and 11 to 25 shorts; router markers 19774 to 19423 (window totals),892079,pdn-via-stacks.rst
placement before the FAULT change (for comparison),placement,3cd8153,-0.014,-0.014,0.053,not run,not run,892079,model-startup-step.rst
FAULT on the entry sum and the e sum,placement,de235ba,0.000,0.000,0.073,not run,not run,899539,model-startup-step.rst
w accumulator clear held out of synth (four-state run),synthesis and four-state simulation,9753c2d,not run,not run,not run,not run,not run,881384,four-state-held-registers.rst
cloned gates and spoke trunk on the clean run's placement,clock tree,d2b00b3 on the placement of 1dc272b,0.000,0.000,0.054,not run,not run,2331925 (design area with SRAMs),cts-cloned-gates.rst
cloned gates and spoke trunk on the held-register placement,clock tree,d2b00b3 on the held-register placement,-0.075,-0.214,0.048,not run,not run,2337997 (design area with SRAMs),cts-cloned-gates.rst
cloned gates and spoke trunk on a placement at density 0.62,clock tree,d2b00b3 on a placement of 1dc272b at PLACE_DENSITY=0.62,0.000,0.000,0.050,not run,not run,2324467 (design area with SRAMs),cts-cloned-gates.rst
base after the arrays' change and the held registers,global route before the tree (10 rounds),4f4645d,-4.594,-202.6,not run,4221,not run,877050,groute-after-arrays.rst
T1: rail vias on met3 tracks and chains stitched after the result register,global route before the tree (10 rounds),7237051 with the stitch change,-2.815,-136.1,not run,3427,not run,877050,groute-after-arrays.rst
T2: T1 with the routability mode (density map fails),global route before the tree (10 rounds),7237051 with the stitch change,-2.482,-261.4,not run,1398,not run,877050,groute-after-arrays.rst
T3: routability mode held to 0.58,global route before the tree (10 rounds),08df977,-1.605,-137.8,not run,6714,not run,892410,groute-after-arrays.rst
T4: plain placement (diverged in its last iterations),global route before the tree (10 rounds),08df977,-19.473,not reported,not run,100810,not run,892410,groute-after-arrays.rst
T4b: strip revision on T4's pins and chains,global route before the tree (10 rounds),08df977,-2.087,-159.5,not run,27947,not run,892410,groute-after-arrays.rst
flow at b966887 on the base,global route before the tree (10 rounds),b966887,-1.574,-135.2,not run,6573,not run,892410,groute-after-arrays.rst
strip revision with the flow at b966887,global route before the tree (10 rounds),b966887,-2.354,-199.6,not run,16211,not run,892410,groute-after-arrays.rst
cloned gates and spoke trunk on this commit's placement,clock tree,fe1631e (flow b966887 placement),0.000,0.000,0.049,not run,not run,892410,cts-cloned-gates.rst
cloned gates and spoke trunk on the strip revision's placement,clock tree,1913d4e (flow b966887 placement of htd_b),0.000,0.000,0.050,not run,not run,892410,cts-cloned-gates.rst
constant tables padded by 2 sites,global route before the tree (10 rounds),b966887 flow with padding,-1.608,-161.1,not run,15436,not run,892410,place-table-padding.rst
constant tables padded by 4 sites,global route before the tree (10 rounds),b966887 flow with padding,-26.329,-376.5,not run,29610,not run,892410,place-table-padding.rst
strip revision with the tables padded by 2 sites,global route before the tree (10 rounds),b966887 flow with padding,-2.126,-202.9,not run,24658,not run,892410,place-table-padding.rst
channels of 20 um (placement density 0.56),global route before the tree (10 rounds),b966887 flow with CHANNEL_UM=20,-2.038,-171.1,not run,3414,not run,892410,pdn-strap-pitch.rst
strip revision with channels of 20 um,global route before the tree (0 rounds after GRT-0229),b966887 flow with CHANNEL_UM=20,-1.946,-130.5,not run,53469,not run,892410,pdn-strap-pitch.rst
channels of 20 um with the routability mode up to 0.59,global route before the tree (10 rounds),b966887 flow with CHANNEL_UM=20,-1.701,-182.9,not run,1268,not run,892410,pdn-strap-pitch.rst
routability mode up to 0.60,global route before the tree (10 rounds),b966887 flow,-1.574,-135.2,not run,6573,not run,892410,pdn-strap-pitch.rst
met4 pitch 54.28 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=54.28,-1.625,-137.4,not run,4546,not run,892410,pdn-strap-pitch.rst
strip revision at met4 pitch 54.28 um,global route before the tree (0 rounds after GRT-0229),b966887 flow with STRAP4_PITCH=54.28,-1.711,-121.3,not run,41383,not run,892410,pdn-strap-pitch.rst
met4 pitch 54.28 um and channels of 20 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=54.28 CHANNEL_UM=20,-1.696,-170.2,not run,302,not run,892410,pdn-strap-pitch.rst
met4 pitch 108.56 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=108.56,-2.005,-198.6,not run,385,not run,892410,pdn-strap-pitch.rst
strip revision at met4 pitch 108.56 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=108.56,-1.743,-174.1,not run,9191,not run,892410,pdn-strap-pitch.rst
met4 pitch 217.12 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=217.12,-2.962,-203.2,not run,358,not run,892410,pdn-strap-pitch.rst
strip revision at met4 pitch 217.12 um,global route before the tree (10 rounds),b966887 flow with STRAP4_PITCH=217.12,-1.978,-196.3,not run,8169,not run,892410,pdn-strap-pitch.rst
strip revision at 135.7 um with channels of 20 um,global route before the tree (10 rounds),6213073 flow with CHANNEL_UM=20,-4.004,-252.9,not run,11432,not run,892410,pdn-strap-pitch.rst
strip revision at 135.7 um with the routability mode up to 0.63,global route before the tree (10 rounds),6213073 flow with PLACE_ROUTABILITY_MAX_DENSITY=0.63,-2.724,-305.6,not run,8586,not run,892410,pdn-strap-pitch.rst
base at 135.7 um,global route before the tree (10 rounds),83a4ca1,-2.263,-175.3,0.054,347,not run,892410,pdn-strap-pitch.rst
strip revision at 135.7 um,global route before the tree (10 rounds),83a4ca1,-1.889,-174.9,not run,8859,not run,892410,pdn-strap-pitch.rst
base at 135.7 um: global route stage after the tree,global route after the tree and setup repair (10 rounds),51af4f4,-1.072,-16.3,0.012,842,not run,892410,groute-strap-pitch.rst
strip revision at 135.7 um: global route stage after the tree,global route after the tree and setup repair (10 rounds),51af4f4,-1.045,-5.3,-0.325,13985,not run,892410,groute-strap-pitch.rst
base at 135.7 um: detailed route (14 passes read; still running),detailed route,a5e32c1 on 51af4f4's global route,not read,not read,not read,842,188 router markers,892410,route-strap-pitch.rst
base at 135.7 um: detailed route to convergence (46 passes; 12 threads),detailed route,a5e32c1 on 51af4f4's global route,-1.066 (global-route estimate),-16.9,0.012,842,0 router markers; 152 antenna nets,892410,route-strap-pitch.rst
study at b966887's flow: detailed route (stopped in pass 2),detailed route,b966887 flow (route study),not read,not read,not read,9406,122892 router markers after pass 1,892410,groute-strap-pitch.rst
strip revision with its chains stitched before global placement,global route before the tree (10 rounds),630c2a1 (NUM_THREADS=3),-2.347,-136.3,0.056,1905,not run,892410,place-strip-chains.rst
strip revision with its chains stitched before global placement: global route stage after the tree,global route after the tree and setup repair (10 rounds),630c2a1 (NUM_THREADS=3),-0.976,-8.9,0.017,2465,not run,892410,place-strip-chains.rst
strip revision with its chains stitched before global placement and PLACE_OVERFLOW=0.05,global placement,630c2a1 flow with PLACE_OVERFLOW=0.05 (NUM_THREADS=3),not reached,not reached,not run,not run,not run,892410,place-strip-chains.rst
strip revision with its chains stitched before placement: detailed route (stopped in pass 3),detailed route,630c2a1 (NUM_THREADS=4),not read,not read,not read,2465,88205 router markers after pass 2,892410,place-strip-chains.rst
strip revision with the routability mode's cap at 0.63,global route before the tree (10 rounds),630c2a1 flow with PLACE_ROUTABILITY_MAX_DENSITY=0.63 (NUM_THREADS=4),-2.041,-166.8,not read,144,not run,892410,place-strip-chains.rst
strip revision with the routability mode's cap at 0.63: global route stage after the tree,global route after the tree and setup repair (10 rounds),630c2a1 flow with PLACE_ROUTABILITY_MAX_DENSITY=0.63 (NUM_THREADS=4),-1.089,-21.4,not read,405,not run,892410,place-strip-chains.rst
strip revision with the routability mode's cap at 0.63: detailed route (stopped in pass 15),detailed route,630c2a1 flow with PLACE_ROUTABILITY_MAX_DENSITY=0.63 (NUM_THREADS=4),not read,not read,not read,405,298 router markers after pass 13,892410,place-strip-chains.rst
base: final stage on the converged route (no ECO) and sign-off in parts,sign-off (--only layout; timing; logic; lvs; drc),a5e32c1 route with 8a6937f final stage (NUM_THREADS=10),-1.2279,-4.571,0.0228,842,"routing, DRC and LVS pass; 152 antenna nets",892410,signoff-route.rst
base: project clock check reading the extracted SPEFs of the route's final stage,clock tree on the final layout,a5e32c1 route with 8a6937f final stage; check of 0cea97b,-1.223,not read,0.028,842,not run; core_clk skew 0.644 ns at slow over 0.4 ns,892410,clock-balance-route.rst
base: ECO stage fourth run,ECO (repair and detailed route),0abb8b7 (NUM_THREADS=8),-1.223,-4.442,0.030,842,stopped with DRT-1231 on 2 pins in the first pass,892410,eco-stage.rst
base: ECO stage sixth run,ECO (clock balance; repair and detailed route),0f98ede (NUM_THREADS=8),-1.223,-4.442,not read,842,"1,232 router markers after pass 15; not finished",892410,eco-stage.rst
strip revision with the routability mode's cap at 0.63: detailed route with 7 threads,detailed route,c55515b route stage on the global route of acc2cb7 (NUM_THREADS=7),not read,not read,not read,405,"1 met1 short from pass 43 to pass 54; not finished",892410,place-strip-chains.rst
base: router on the converged route read back unchanged (one pass),detailed route test (droute_end_iter 1),a5e32c1 route (NUM_THREADS=14),not read,not read,not read,842,"no marker to 70% of the first pass, then DRT-1231 on a routed net's pin",892410,eco-stage.rst
base: ECO routing split from the repairs on the sixth run's placed database (three attempts),ECO detailed route,2cb0d2d (NUM_THREADS=8),not read,not read,not read,842,"1,683,634 markers 60% into the first pass; 12 pins named with DRT-1231; stopped",892410,eco-stage.rst
base: ECO stage seventh run with the unchanged nets' wires kept,ECO (repairs; detailed route keeping wires),24b7b4d (NUM_THREADS=8),-1.223,-4.442,not read,842,"938,544 markers after the first pass; stopped in the second",892410,eco-stage.rst
base: ECO stage eighth run routing from the guides,ECO detailed route,870988f on the seventh run's placed database (NUM_THREADS=14),not read,not read,not read,842,"1,888 markers after eleven passes; stopped",892410,eco-stage.rst
base: ECO stage ninth run with a database after each pass,ECO detailed route,328ad3b on the seventh run's placed database (NUM_THREADS=15),not read,not read,not read,842,"1,298 markers after thirteen passes (database after each); running at the stop",892410,eco-stage.rst
strip revision with the routability mode's cap at 0.63: detailed route rerun with 7 threads,detailed route,c55515b route stage on the global route of acc2cb7 (NUM_THREADS=7),not read,not read,not read,405,"1,630 after nine passes, as the first run; stopped",892410,place-strip-chains.rst
base: ECO stage tenth run going on from the ninth run's database,ECO detailed route,328ad3b with ECO_ROUTE_RESUME on the ninth run's 13th-pass database (NUM_THREADS=8),not read,not read,not read,842,"938 markers after 21 passes, a quarter of them in the band's west end; stopped",892410,eco-stage.rst
base: global route stage with slew repair after the antenna diodes (three runs stopped on EST-0104),global route,f723cc6 on the tree stage of 51af4f4 (NUM_THREADS=2),-0.239,-5.895,0.012,1048,not routed,892410,grt-slew-repair.rst
strip revision with the routability mode's cap at 0.63: third detailed route with snapshots and a report per pass,detailed route,ed17717 route stage on the global route of acc2cb7 (NUM_THREADS=7),not read,not read,not read,405,"1 met1 short from the 33rd pass (a32o_1 B1 across B2); stopped after 38 passes",892410,place-strip-chains.rst
strip revision: the third route's 38th-pass database taken through two more passes and finished,detailed route and final stage,ed17717 (ROUTE_RESUME; ROUTE_STUDY=1; NUM_THREADS=7),-0.591,-9.909,-0.074,405,1 met1 short,892410,place-strip-chains.rst
strip revision: equivalent pins swapped at the last short and the two nets routed again,route stage second step (flow/swap_pins.tcl),this commit's script on the strip route (NUM_THREADS=7),not read,not read,not read,405,0 router markers,892410,place-strip-chains.rst
strip revision: global route stage with slew repair after the antenna diodes,global route,f723cc6 on the strip revision's tree stage of acc2cb7 (NUM_THREADS=2),-1.295,-44.358,-0.010,649,not routed,892410,grt-slew-repair.rst
base: detailed route of the global route with slew repair,detailed route,f723cc6 route stage (NUM_THREADS=8),not read,not read,not read,1048,"260 markers after 15 passes; running at the stop",892410,grt-slew-repair.rst
base: detailed route of the global route with slew repair going on from its 18th-pass database,detailed route,f723cc6 eco_route.tcl with ECO_ROUTE_RESUME (NUM_THREADS=8),not read,not read,not read,1048,"3 markers from the 36th further pass, unchanged to the 43rd; stopped",892410,eco-stage.rst
base: ECO probe on the slew-repaired route's 18th-pass database,ECO repairs,f723cc6 (NUM_THREADS=2),-0.197,-0.508,not read,1048,"509 markers in the route; 2,110 cells and 1,965 nets changed (1,375 diodes)",892410,eco-stage.rst
base: ECO probe routed keeping the other nets' wires,ECO detailed route,f723cc6 with ECO_ROUTE_KEEP_WIRES=1 (NUM_THREADS=7),not read,not read,not read,1048,"1,200,929 markers after the first pass (wires rewritten by extraction and antenna repair); stopped",892410,eco-stage.rst
base: ECO with the route's own wires copied and given back,ECO repairs and detailed route,96c380d with ECO_ROUTE_KEEP_WIRES=1 (NUM_THREADS=7),not read,not read,not read,1048,"22,223 markers after the first pass, 1,551 after 11; running at the stop",892410,eco-stage.rst
route stage resume test on the old converged base route,detailed route,fdfd3a3 route.tcl with ROUTE_RESUME (NUM_THREADS=1),not read,not read,not read,842,"0 markers after 7 passes, 1,072 nets rerouted; 81 min",892410,eco-stage.rst
strip revision: detailed route of the slew-repaired global route,detailed route,f723cc6 route stage (NUM_THREADS=7),not read,not read,not read,649,"2,332 markers after 11 passes; paused for the base's ECO and CI; running at the stop",892410,place-strip-chains.rst
base: kept-wire ECO route going on from its 13th pass,ECO detailed route,3fcf239 with ECO_ROUTE_RESUME (NUM_THREADS=7),not read,not read,not read,1048,"1,338 extension-point nets unwired; 4,124 markers after the first pass, 493 after 23; stopped by hand",892410,eco-stage.rst
base: ECO route going on with the extension-point nets' wires kept,ECO detailed route,774d3c3 with ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=6),not read,not read,not read,1048,"486 markers after the first pass, 361 after 17, 769 after 19; running at the stop",892410,eco-stage.rst
base: final stage and sign-off in parts on the ECO route's 12th pass,final stage and signoff --only timing / antenna placement power ir,774d3c3 (NUM_THREADS=6; -j 4 and -j 2),-0.379,-1.683,-0.055,1048,"435 router markers (not checked); 505 pins over slew at ss, 30 antenna nets; clocks pass; own clock check 0.582 ns skew, 4.021 ns insertion",892410,eco-stage.rst
base: pin swap with room at markers on the 3-marker route,pin swap after the ECO,774d3c3 with SWAP_STAGE=eco SWAP_ROOM=1 (NUM_THREADS=1),not read,not read,not read,1048,"3 markers became 130 then 32 for the stubborn-tile passes; stopped by hand",892410,eco-stage.rst
strip revision: route going on from its 11th pass,detailed route,3fcf239 route.tcl with ROUTE_RESUME (NUM_THREADS=7),not read,not read,not read,649,"1,357 extension-point nets unwired; 4,967 markers after the first pass, 1,249 after 16; running at the stop",892410,place-strip-chains.rst
base: ECO stage with a slew repair after the diodes at a 20% margin,ECO repairs,774d3c3 with the step and ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 (NUM_THREADS=4),not read,not read,not read,1048,"96 slew pins after the diodes; 1,356 resized and 130 buffers; 11,582 nets to reroute at the diodes' legalization; stopped there",892410,eco-stage.rst
base: ECO stage with a slew repair after the diodes at no margin,ECO repairs,774d3c3 with the step (NUM_THREADS=4),not read,not read,not read,1048,"21 slew violations found and no cell changed; 2,110 cells and 1,965 nets as without the step",892410,eco-stage.rst
base: pin swap alone on the 3-marker route,pin swap after the ECO,774d3c3 with SWAP_STAGE=eco (NUM_THREADS=4),not read,not read,not read,1048,"the a32o_1 swap; 18 markers after the first pass, 10 after six; running at the stop",892410,eco-stage.rst
base: ECO clock balance timed on estimates with the extraction as offsets,ECO clock balance (harness),c79b32d's balance in a harness on the slew-repaired route ahead of the ECO (NUM_THREADS=2),not read,not read,not read,1048,"24 buffers, the same as before; expected skew 0.352 ns where the sum of shifts said 0.328; the ECO layout of the old balance read 0.582",892410,clock-balance-route.rst
base: ECO clock balance sizing the spokes in place,ECO clock balance (harness),c79b32d with in-place sizing (not committed; NUM_THREADS=4),not read,not read,not read,1048,"buf_1 chosen for 7 spokes on estimated loads; stopped in its first pass and not kept",892410,clock-balance-route.rst
base: ECO stage with the corrected clock balance,ECO repairs,c79b32d (NUM_THREADS=4),not read,not read,not read,1048,"24 balance buffers, 45 hold endpoints, 1,362 diodes; 2,094 cells and 1,955 nets to route",892410,eco-stage.rst
base: kept-wire ECO route going on from its best pass with every wire kept,ECO detailed route,e1d1fe1 with ECO_ROUTE_RESUME and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=7),not read,not read,not read,1048,"361 markers at the start; 145 after 23 passes and still after 27, 143 in the band's west end; running at the stop",892410,eco-stage.rst
base: kept-wire route of the ECO with the corrected clock balance,ECO detailed route,c79b32d with ECO_ROUTE_KEEP_WIRES=1 and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=4),not read,not read,not read,1048,"two starts of the router stopped on pins without access (DRT-1231) and mended by the retry; the third at 1,165 markers after 11 passes; running at the stop",892410,eco-stage.rst
strip revision: route going on from its 16th resumed pass with every wire kept,detailed route,e1d1fe1 route.tcl with ROUTE_RESUME and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=6),not read,not read,not read,649,"1,249 markers at the start; 1,141 after 15 passes, 905 of them around the strip's fullest density tile; 2,161 after 18; running at the stop",892410,place-strip-chains.rst
base: kept-wire ECO route going on from its 27th resumed pass,ECO detailed route,e1d1fe1 with ECO_ROUTE_RESUME and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=7),not read,not read,not read,1048,"136 markers at the start; 22 after 40 passes and still after 50; stopped",892410,eco-stage.rst
base: the 22-marker ECO route taken through the stage and finished,ECO detailed route (two passes) and final stage,04c0e39 eco_route.tcl with ECO_ROUTE_END_ITER=1; finish.tcl of 5a7e963 (NUM_THREADS=7 and 8),-0.315,-1.629,-0.049,1048,"22 met1/met2 shorts in x 121-151 y 847-871; pin swap found one swap and was stopped in its reroute",892410,eco-stage.rst
base: the band's west end routed again from its guides,ECO detailed route (study outside the flow),e1d1fe1 snapshot with 1568 nets unwired (NUM_THREADS=7),not read,not read,not read,1048,"5,747 markers after the first pass, 377 after 17, 1,537 after 18; stopped",892410,eco-stage.rst
strip revision: first ECO on the strip route,ECO repairs,c79b32d eco.tcl with REVISION=htd_b (NUM_THREADS=7),-0.592,-9.913,not read,405,"72 clock balance buffers (expected skew 0.532 ns), 268 hold buffers, 1,584 diodes; 8,972 cells and 16,024 nets to route",892410,eco-stage.rst
strip revision: kept-wire route of its first ECO,ECO detailed route,c79b32d with ECO_ROUTE_KEEP_WIRES=1 and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=7),not read,not read,not read,405,"76,474 markers after the first pass, 14,256 after 4; paused, running at the stop",892410,eco-stage.rst
base: kept-wire route of the corrected-balance ECO going on from its 11th pass,ECO detailed route,c79b32d with ECO_ROUTE_RESUME and ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=7),not read,not read,not read,1048,"one start stopped on DRT-1231 and mended; 1,206 markers after the first pass of the second, 36 after 32; running at the stop",892410,eco-stage.rst
base: ECO keeping the full bins in place (first trial),ECO repairs,880b50b with ECO_FULL_FILL=0.95 (NUM_THREADS=7),not read,not read,not read,1048,"2,723 cells locked in 76 bins; 2,087 cells and 1,923 nets to route; in the west end's full area still 3 resized and 10 unchanged cells moved; three earlier starts stopped (ODB-0370, RSZ-3009, DPL-0033); not routed",892410,eco-stage.rst
base: global route stage with full bins spread at 0.85 (three rounds; first trial),global route,ec87569's step at fill 0.85 and three rounds without the setup repair after it (NUM_THREADS=8),-1.864,-106.796,-0.091,4080,"not routed; bins at 90% or more 189 to 51; 19,580 cells moved up to 82.8 um",892410,grt-spread.rst
base: global route stage with full bins spread at 0.90 (two rounds) and setup repaired after,global route,ec87569 (NUM_THREADS=4),-0.143,-0.991,0.016,2112,"bins at 90% or more 189 to 58; 10,453 cells moved up to 48.5 um; 904 slew pins",892410,grt-spread.rst
strip revision: global route stage with full bins spread at 0.90 (two rounds) and setup repaired after,global route,ec87569 (NUM_THREADS=4),-0.708,-6.437,-0.160,2618,"bins at 90% or more 220 to 64; 13,486 cells moved up to 79.4 um; 819 slew pins",892410,grt-spread.rst
base: spreading settings compared on one fresh global route each,global route (study outside the flow),ec87569's procedures on the stage's database ahead of the step (NUM_THREADS=4),see record,see record,not read,"1,129 none; 1,249 at 0.95; 1,703 at 0.90; 3,246 at 0.85",not routed,892410,grt-spread.rst
base: detailed route of the spread global route,detailed route,ec87569 route stage (NUM_THREADS=8),not read,not read,not read,2112,"88,976 ... 14,814 markers after 5 passes; running at the stop",892410,grt-spread.rst
strip revision: detailed route of the spread global route,detailed route,ec87569 route stage (NUM_THREADS=7),not read,not read,not read,2618,"96,111 ... 66,635 markers after 3 passes; running at the stop",892410,grt-spread.rst
base: flow of the RTL with the stop and reset mends to the global route stage,global route,c0a6b0e (NUM_THREADS=8),-0.547,-24.843,0.026,531,"474 slew pins; 126,684 cells in the scan netlist",885959,rtl-stop-reset-mends.rst
strip revision: flow of the RTL with the stop and reset mends to the global route stage,global route,c0a6b0e with 2b913ad's tree stage (NUM_THREADS=7),-0.731,-23.883,0.018,708,"496 slew pins; density map 62.2% at most, 51 tiles over 60%",885959,rtl-stop-reset-mends.rst
base: detailed route of the RTL with the stop and reset mends,detailed route,c0a6b0e route stage (NUM_THREADS=8),not read,not read,not read,531,"78,158 ... 323 markers after 14 passes; running at the stop",885959,rtl-stop-reset-mends.rst
strip revision: detailed route of the RTL with the stop and reset mends,detailed route,c0a6b0e route stage (NUM_THREADS=7),not read,not read,not read,708,"78,753 ... 5,046 markers after 6 passes; running at the stop",885959,rtl-stop-reset-mends.rst
base: detailed route of the RTL with the stop and reset mends going on from its 22nd pass,detailed route,18babaa route stage with ROUTE_RESUME (NUM_THREADS=8),not read,not read,not read,531,"one DRT-1231 mended by the retry; 21 ... 2 markers after 30 passes; stopped by hand",885959,rtl-stop-reset-mends.rst
base: the 2-marker route taken through the route stage,detailed route (two passes),18babaa route stage with ROUTE_STUDY=1 (NUM_THREADS=8),-0.547,-25.166,0.026,531,"2 met1 shorts; 212 antenna nets; 469 slew pins (global-route estimate)",885959,rtl-stop-reset-mends.rst
strip revision: detailed route going on from its 8th pass,detailed route,18babaa route stage with ROUTE_RESUME (NUM_THREADS=7),not read,not read,not read,708,"3,826 ... 2,938 markers after 12 passes; stopped by hand and taken through the stage with ROUTE_STUDY=1 (2,941 markers)",885959,rtl-stop-reset-mends.rst
base: ECO of the 2-marker route,ECO repairs,18babaa eco.tcl with ECO_FULL_FILL=0.9 ECO_FULL_BIN=10 (NUM_THREADS=8),-0.569,-6.913,not read,531,"23 balance buffers (expected skew 0.514 ns), 163 hold buffers, 1,096 diodes; 2,089 cells and 2,333 nets to route",885959,rtl-stop-reset-mends.rst
"strip revision: ECO of the 2,941-marker route",ECO repairs,18babaa eco.tcl with ECO_FULL_FILL=0.9 ECO_FULL_BIN=10 (NUM_THREADS=7),-0.018,-0.018,not read,708,"11 balance buffers (expected skew 0.447 ns), 92 hold buffers, 1,224 diodes; 1,745 cells and 1,553 nets to route",885959,rtl-stop-reset-mends.rst
base: kept-wire route of the ECO,ECO detailed route,18babaa eco_route.tcl with ECO_ROUTE_KEEP_WIRES=1 ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=8),-0.958,-3.689,-1.210,531,"0 markers after 28 passes (6,424 s); 28 antenna nets; clock spoke 6 detoured to 6,500 um",885959,rtl-stop-reset-mends.rst
strip revision: kept-wire route of the ECO,ECO detailed route,18babaa eco_route.tcl with ECO_ROUTE_KEEP_WIRES=1 ROUTE_KEEP_EXTENSIONS=1 (NUM_THREADS=7),not read,not read,not read,708,"18,171 ... 4,687 markers after 7 passes; running at the stop",885959,rtl-stop-reset-mends.rst
base: sign-off of the ECO route with the detoured spoke,final stage and whole signoff run,18babaa (NUM_THREADS=8; -j 8 --record),-0.988,not read,-1.238,531,"SIGNOFF FAIL: routing and lvs clean (pending rows left), clocks port skew 1.380 ns; 28 antenna nets; 363 slew pins at slow",885959,rtl-stop-reset-mends.rst
base: detoured clock nets routed again in the route stage's guides,ECO clock stage,this commit's eco_clock.tcl (NUM_THREADS=8),-0.232,-1.834,-0.025,531,"2 of 1,869 clock nets; 0 markers after 6 passes (775 s); 352 slew pins",885959,rtl-stop-reset-mends.rst
base: sign-off of the ECO layout with the clock nets routed again,final stage and whole signoff run,this commit (NUM_THREADS=8; -j 8 --record),-0.253,not read,-0.029,531,"SIGNOFF OPEN: 26 checks pass (routing, lvs, drc, clocks among them); 28 antenna nets; 360 slew and 6 capacitance pins at slow; own clock check 0.655 ns skew",885959,rtl-stop-reset-mends.rst
base: flow of the RTL with the stop and reset mends from synthesis to the global route stage on a new machine,global route,b4a86b4 (NUM_THREADS=14 to placement; 11),-0.547,-24.843,0.026,531,"474 slew pins; every figure equals the record of c0a6b0e",885959,eco-second-round.rst
strip revision: flow of the RTL with the stop and reset mends to the global route stage on a new machine,global route,b4a86b4 (NUM_THREADS=4),-0.731,-23.883,0.018,708,"496 slew pins; every figure equals the record of c0a6b0e",885959,eco-second-round.rst
base: detailed route of the RTL with the stop and reset mends to its 13th pass,detailed route,b4a86b4 route stage with ROUTE_SNAPSHOTS=1 (NUM_THREADS=11),not read,not read,not read,531,"78,158 ... 390 markers after 13 passes (2 h 10 min), the markers of the 8- and 14-thread routes; stopped by hand",885959,eco-second-round.rst
base: the 13th pass's route taken through the route stage,detailed route (two passes),b4a86b4 route stage with ROUTE_RESUME ROUTE_KEEP_EXTENSIONS=1 ROUTE_STUDY=1 (NUM_THREADS=11),-0.547,-25.166,0.026,531,"one DRT-1231 mended by the retry; 401 and 391 markers; 211 antenna nets; 469 slew pins (global-route estimate); no pin swap",885959,eco-second-round.rst
base: ECO of the 391-marker route,ECO repairs,b4a86b4 eco.tcl with the defaults of 10a0b32 (NUM_THREADS=11),-0.569,-6.902,not read,531,"23 balance buffers (expected skew 0.513 ns), 163 hold buffers, 1,110 diodes; 2,104 cells and 2,336 nets to route",885959,eco-second-round.rst
base: kept-wire route of the ECO of the 391-marker route,ECO detailed route,b4a86b4 eco_route.tcl with the defaults of 10a0b32 and ECO_ROUTE_SNAPSHOTS=1 (NUM_THREADS=11),-0.952,-1.565,-1.222,531,"0 markers after 28 passes (5,959 s with the repairs); hold figure at the slow corner; 27 antenna nets; 322 slew and 7 capacitance pins; the stage's own extraction",885959,eco-second-round.rst
strip revision: detailed route of the RTL with the stop and reset mends on a new machine,detailed route,b4a86b4 route stage with ROUTE_SNAPSHOTS=1 (NUM_THREADS=4),not read,not read,not read,708,"78,753 ... 3,422 markers after 10 passes; running at the stop, not finished",885959,eco-second-round.rst
base: the detoured trunk port net of the ECO of the 391-marker route routed again,ECO clock stage,b4a86b4 eco_clock.tcl (NUM_THREADS=11),-0.018,-0.020,not read,531,"clknet_trunk_port_clk, 171.8 um on the route stage and 783.3 um after the ECO; 0 markers after 5 passes (766 s); 319 slew and 7 capacitance pins",885959,eco-second-round.rst
