run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-01,synth,138.4,0.0,,,,24602,113105,LANES 2; no wires; area with macros
synth-01-lanes4,synth,94.8,0.0,,,,47116,211388,LANES 4; no wires; area with macros
gpl-scan-enable-before,gpl,-1784.3,-5080343.5,,,,26221,,scan_en setup timed at 909 ps; stopped in placement repair
gpl-scan-enable-after,place,0.1,0.0,-10.5,0,,26118,,routability mode on
gpl-routability-off,place,0.4,0.0,-7.9,0,,26118,,routability mode off
place-01,place,1.4,0.0,-9.2,0,,26136,121153,cells with taps and macros; ideal clock
cts-01,cts,0.0,0.0,11.8,,,,,trial build; tree trial g and repair at SS and FF; placement parasitics
grt-01,grt,-6.4,-38.0,-3.7,0,,,,trial build; trunk rule on the 23 H-tree nets; after repair
final-01,final,-45.8,-1177,4.7,0,188,,124912,flow of 2c97b16; extracted; SIGNOFF FAIL on rtl routing drc slack clocks electrical record
final-02,final,-17.5,-79,-17.0,0,0,27159,125831,RTL 33506a6 flow 3c592fe; extracted; SIGNOFF FAIL on slack and clocks; 26 checks pass
final-03,final,-10.7,-66.6,-1.1,0,0,27314,125891,RTL 33506a6 flow d283fdd; extracted; SIGNOFF FAIL on electrical (43 pins over slew at SS); slack and clocks open; 25 checks pass
final-04,eco,5.3,0.0,9.9,0,0,27289,125822,RTL 33506a6 flow 63d3ca1 ECO 12f43a7; extracted; SIGNOFF OPEN on electrical (27 pins over slew at FF); 27 checks pass
hold-01,cts_repair,0.0,0.0,12.3,,,26725,125070,final-04 placement; chains restitched by leaf cluster after the tree; 1654 hold buffers (6251 before); placement parasitics
final-05a,grt,-46.5,-2359.2,,0,,,115662,RTL 73f7cfc flow 7e54345 (fanout bound 32); clean clone; stopped in global route repair; -547.9 ps before repair
final-05,grt,-27.2,-538.9,-131.2,0,,,114823,RTL 73f7cfc flow dc3858a; clean clone; stopped in global route hold repair; -476.8 ps before repair; cells at placement
eco-03,eco,7.2,0.0,6.7,0,0,,125822,final-04 final database (RTL 33506a6 flow 63d3ca1) with the ECO stage of 2db8e1f; 206 nets rerouted; SIGNOFF PASS 27 checks
final-06,grt,-103.0,-1263.2,15.0,0,,,,RTL 73f7cfc flow 17523e9; make at 8 threads; setup +3.6 ps before the reroute after repair
final-06-a,grt,0.0,0.0,14.9,0,,26836,,final-06 cts_repair with grt.tcl of the next commit (wire bound 60 um and repair rounds); 6 threads outside make; preview
final-07,final,-10.1,-70.7,-8.4,0,0,26822,,RTL 73f7cfc flow f9fec9e; make signoff at 8 threads in a clean clone; grt met in 2 rounds (+9.0 / +15.0); latest clock arrival 363.9 ps
final-07-eco1,eco,-58.1,-928.0,-69.1,0,,26836,,ECO of f9fec9e on final-07; late clusters' copies with the trunk rule routed over 236 and 202 um; arrival 416.3 ps; stopped
final-07-eco2,eco,-58.0,-974.1,-7.1,0,,,,ECO of 514eb75; new nets without parasitics; 183 ps hold buffer on a setup path; arrival 371.8 ps; stopped
final-07-eco3,eco,-13.5,-42.8,-7.3,0,,,,ECO of 3e4c944; placement estimate for new nets; 14 copies loading three gates; arrival 371.7 ps; stopped
final-07-eco4,eco,3.8,0.0,-5.1,0,,,,ECO of b5b800f; one copy a driver; hold setup margin 40; insertion delay 354.0 ps at SS (limit 350); hold row_2 to history lane 1
final-08,final,-2.2,-4.0,1.7,0,0,26796,,RTL 73f7cfc flow bf04c34 (trunk kept above the leaf buffers; clock wires estimated at minimum width); make signoff at 8 threads in a clean clone; grt met in 1 round (+6.9 / +14.9); latest clock arrival 342.7 ps
final-08-eco1,eco,10.6,0.0,8.7,0,0,26797,121089,ECO of bf04c34 on final-08; insertion delay 317.8 ps at SS; SIGNOFF FAIL on electrical alone (6 pins of one 57-load net at 321.9 ps at FF)
final-08-eco2,eco,-1.6,-1.6,8.7,0,,,,ECO of e087a11 on final-08; three drivers resized for slew over 300 ps; two rerouted nets at 341.5 and 326.4 ps; stopped before sign-off
final-08-eco3,eco,10.1,0.0,8.7,0,0,26797,121089,ECO of 41fcb33 on final-08; one driver resized (net over 320 ps); insertion delay 317.8 ps at SS; make signoff PASS; SIGNOFF PASS 27 checks
synth-02,synth,,,,,,,112567,sort after splitnets; three runs give one netlist
final-09,final,-7.6,-83.3,7.7,0,0,26790,,make signoff of 09c4069 from an empty build in a clean clone; netlist of the unsorted order (112,567 cells); ECO stage killed for memory beside another run
final-10,final,7.1,0.0,5.6,0,0,26895,,make signoff of 31a4da7 from an empty build in a clean clone; netlist 113,836 cells; grt met in 2 repair rounds
final-10,eco,9.4,0.0,2.5,0,0,,122360,ECO of 31a4da7 on final-10; SIGNOFF PASS 28 checks; make signoff FAIL on insertion delay (352.5 ps at SS)
final-10b,eco,9.4,0.0,2.5,0,0,26895,122360,ECO of 6baa4ec on final-10's stages; late clusters' copy at their centre; insertion delay 333.2 ps at SS; make signoff PASS; SIGNOFF PASS 28 checks; --release PASS
final-11,eco,9.4,0.0,2.5,0,0,26895,122360,make signoff of 3267e1e from an empty build in a clean clone; 14 of 14 steps PASS; SIGNOFF PASS 28 checks; every stage database byte-equal to final-10b
release-1.0,eco,9.4,0.0,2.5,0,0,26895,122360,signoff run --release at 3267e1e on final-11's database; SIGNOFF PASS 29 checks
power-10,eco,9.4,0.0,2.5,0,0,26895,122360,release 1.0's database (final-11) with power on each load's own window; idle 1.178 mW; full 34.674 mW; quarter 34.03%
final-12,eco,-11.8,,,0,,,120813,22d94f1 with leakage recovery inside the ECO; trial sign-off of timing fails setup at SS; idle 0.499 mW
final-13,eco,9.9,0.0,2.5,0,0,,120813,make signoff from an empty build of 22d94f1 moved to 8886b62 before the ECO; SIGNOFF PASS 27 checks; 13 of 14 steps; idle 0.639 mW over 0.589 mW
final-14,recover,9.9,0.0,2.5,0,0,26639,120813,synthesis to ECO from an empty build of 629dae4; recovery and later at 135a0cd; SIGNOFF PASS 28 checks; make signoff 14 of 14; idle 0.503 mW
final-16,recover,9.9,0.0,2.5,0,0,,120813,make signoff from an empty build of dc5ce7d on a new machine; every stage database byte-equal to final-14's; make signoff PASS 14 of 14 with SIGNOFF PASS 28 checks in 20220 s; release run not ended
trunk-16,grt,9.8,0.0,15.0,0,,,,ALWAYS_ON_TRUNK=1 on final-16's placed database; one shared always-on chain; chains 157.1 uW against 238.1 at SS at the tree stage; not routed
release-1.1,recover,9.9,0.0,2.5,0,0,,120813,release run at 9995ca0 on final-16's recovery database: SIGNOFF PASS 29 checks in 3402 s; record 19 of 19; mutants 26 of 30 (extra benches not counted)
trunk-16r,final,0.0,,0.9,0,0,,,trunk-16 routed to the final stage by hand (drt and finish at 8 threads); idle window standard cells 0.525 mW against 0.638 on final-16's final stage; chains 0.058 against 0.159 mW; no ECO or sign-off
final-17,recover,,,,,,,,make signoff RELEASE=1 from an empty build of 9995ca0; every stage database byte-equal to final-14's; sign-off and project steps not ended at this commit
final-18,recover,-10.2,-58.1,-18.5,0,0,15578,121221,make recover from an empty build of 8d7c6f9 (one-cycle reset mend) in 8038 s; whole sign-off FAIL (slack and record); an ECO copy 48.4 um from lane 0 window gate made its clusters later; latest arrival 388.0 ps at SS; idle 0.502 mW; SLVT 12.05%, gated 99.35%
eco-18a,eco,8.3,0.0,-2.8,0,,,,trial on final-18 final database: ECO with no driver copies (ceiling lifted, not committed); hold -2.8 ps on lane 0 window[87]; latest arrival 392.0 ps at SS; no recovery or sign-off
final-19a,grt,-1030.1,-81128.0,-220.0,0,,,,stopped in global route repair: tree at c38982a with the trunk rule on 50 gate-buffer nets; global route laid them and nearby data nets at up to 80 fF; figures before repair
eco-19a,recover,2.5,0.0,7.4,0,,,,ECO at 0b0aba9 on final-19's final database: a split of lane 0 stage 1's two-cluster buffer took its late cluster from 342.9 to 355.1 ps; latest arrival 355.1 ps at SS after the ECO; no sign-off
final-19,recover,0.4,0.0,10.9,0,0,15513,120736,flow 0920981 to the final stage (-3.6 / +10.4 ps; latest arrival 353.3 ps at SS) and ECO and recovery at cb2e954; whole sign-off SIGNOFF PASS (28 checks) with --record; make signoff PASS 14 of 14; latest arrival 343.4 ps at SS; idle 0.484 mW; SLVT 11.13%, gated 99.35%
final-20,recover,0.4,0.0,10.9,0,0,15513,120736,make signoff NUM_THREADS=8 from an empty build/ and HOME in a clean clone of b26eead: PASS 14 of 14 in 9826 s; whole sign-off SIGNOFF PASS (28 checks); every stage database byte-equal to final-19's
