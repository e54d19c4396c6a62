run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
bank-place-1,l2s_bank,"RTL with 8 scan chains",placed (SS estimate),110.4,0.0,22.9,,,5437.8,48.34,36261,bank-place-1.rst
bank-place-2,l2s_bank,"RTL with 16 scan chains",placed (SS estimate),74.0,0.0,22.8,,,5426.1,48.31,35930,bank-place-2.rst
slice-place-1,l2s_slice,"slice RTL with 96 scan ports, pins at two tracks",placed (SS estimate),-424.0,-3345.3,-6.5,"147,112 tracks over 115%",,9839.2,71.69,74995,slice-place-1.rst
slice-place-2,l2s_slice,"pins spread, port registers held in the strips",placed (SS estimate),-130.5,-1657.0,5.5,"10,004 tracks over 115%",,9763.7,71.66,74362,slice-place-1.rst
bank-place-3,l2s_bank,"as bank-place-2, fanout limit of 24 in repair",placed (SS estimate),74.2,0.0,22.8,"196 tracks over 115%",,5439.9,48.34,36381,bank-place-3.rst
slice-place-3,l2s_slice,"as slice-place-2, fanout limit of 24, bank-place-3 abstract",placed (SS estimate),-171.6,-2317.2,6.7,"19,204 tracks over 115%",,9967.6,71.75,75057,bank-place-3.rst
bank-place-4,l2s_bank,"as bank-place-3, a buffer on every port",placed (SS estimate),87.1,0.0,41.2,,,5536.1,48.59,37632,bank-place-4.rst
slice-place-4,l2s_slice,"port buffers held in the strips, each port's control pins between its data halves",placed (SS estimate),-371.3,-6702.7,24.5,"18,894 tracks over 115%",,9727.3,71.65,74494,bank-place-4.rst
bank-place-5,l2s_bank,"RTL of 23 December 04:08 (27,863 cells), the team's SDC",placed (SS estimate),50.1,0.0,34.6,"30 tracks over 115%",,5623.2,48.82,38038,bank-place-5.rst
slice-place-5,l2s_slice,"RTL and SDC of 23 December 04:25 (96 scan ports timed, banks derated 10%)",placed (SS estimate),-1339.6,-55719.0,25.6,"8,712 tracks over 115%",,9806.0,71.68,73968,bank-place-5.rst
bank-place-6,l2s_bank,"as bank-place-5, timing repair keeps logic and pin order",placed (SS estimate),74.0,0.0,30.1,,,5624.2,48.82,38252,bank-place-6.rst
slice-place-6,l2s_slice,"as slice-place-5, timing repair keeps logic and pin order",placed (SS estimate),-1341.2,-54476.1,31.2,"9,225 tracks over 115%",,9604.1,71.60,73992,bank-place-6.rst
bank-place-7,l2s_bank,"core grown to 249.372 x 166.05 um, RTL of 05:46 (28,118 cells)",placed (SS estimate),93.2,0.0,36.3,"0% of the die over 100%",,5645.4,45.09,38515,bank-place-7.rst
slice-place-7,l2s_slice,"on the bank-place-7 abstract",placed (SS estimate),-1330.5,-50643.6,24.4,"2,550 tracks over 115%",,9679.7,72.18,74848,bank-place-7.rst
bank-route-1-placed,l2s_bank,"core 249.372 x 166.05 um, netlist of 05:37 (27,932 cells)",placed (SS estimate),65.5,0.0,31.2,"39 tracks over 115%",,5632.6,45.06,38421,bank-route-1.rst
bank-cts-1,l2s_bank,"as bank-route-1-placed, tree with a branch for each macro clock pin",clock tree (SS and FF estimate),43.4,0.0,8.0,,,5980.8,45.90,41811,bank-route-1.rst
bank-grt-1,l2s_bank,"as bank-cts-1, global route on M2 to M6",global route (SS and FF estimate),58.9,0.0,9.6,"no edge short of tracks, 2 over the adjusted capacity",,6113.5,46.22,43150,bank-route-1.rst
bank-route-1,l2s_bank,"as bank-grt-1, routed and filled",routed (extracted SS and FF),75.7,0.0,7.9,,0,6113.5,46.22,43150,bank-route-1.rst
slice-congestion-base,l2s_slice,"netlist of 06:00, settings as committed",placed (SS estimate),-199.5,-243.3,,"estimate: 28,091 tracks over 100%",,,,,slice-congestion-1.rst
slice-congestion-north2,l2s_slice,"as slice-congestion-base, upstream pins at two tracks",placed (SS estimate),-816.6,-133703.9,,"estimate: 51,350 tracks over 100%",,,,,slice-congestion-1.rst
slice-congestion-ctrl-end,l2s_slice,"as slice-congestion-base, control pins after the data",placed (SS estimate),-517.5,-399914.3,,"estimate: 44,975 tracks over 100%",,,,,slice-congestion-1.rst
slice-congestion-swapped,l2s_slice,"as slice-congestion-base, merge buffer east and writeback west",placed (SS estimate),-920.7,-544267.9,,"estimate: 46,005 tracks over 100%",,,,,slice-congestion-1.rst
slice-congestion-one-end,l2s_slice,"as slice-congestion-base, both buffers west",placed (SS estimate),-588.8,-190424.5,,"estimate: 52,692 tracks over 100%",,,,,slice-congestion-1.rst
bank-signoff-1,l2s_bank,"bank-route-1, whole sign-off",sign-off (extracted SS TT FF),105.8,0.0,6.9,,0,5933.1,46.22,36964,bank-signoff-1.rst
bank-scan-enable-1,l2s_bank,"as bank-route-1 on the committed netlist, slew repair with the scan enable's case ports and a 20% margin",routed (extracted SS and FF),42.7,0.0,9.1,,0,,,,bank-route-2.rst
bank-cts-2,l2s_bank,"committed netlist of 28,118 cells, slew repair with the scan enable's case lifted",clock tree (SS and FF estimate),45.3,0.0,8.0,,,5912.3,45.74,41041,bank-route-2.rst
bank-grt-2,l2s_bank,"as bank-cts-2, global route on M2 to M6",global route (SS and FF estimate),53.7,0.0,9.2,"no overflow",,6027.3,46.01,42559,bank-route-2.rst
bank-route-2,l2s_bank,"as bank-grt-2, routed and filled",routed (extracted SS and FF),66.2,0.0,7.8,,0,6027.3,46.01,42559,bank-route-2.rst
slice-place-8,l2s_slice,"RTL of 23 December 05:43 (51,053 cells), flow as handed over",placed (SS estimate),-339.2,-2031.0,29.0,"5,933 tracks over 115%",,12174.8,73.16,85439,slice-place-8.rst
slice-place-9,l2s_slice,"as slice-place-8, swapped scan flops kept in their strips",placed (SS estimate),-1081.1,-1027524.5,18.9,"1,021,326 tracks over 115%",,13307.4,73.60,96924,slice-place-8.rst
slice-place-10,l2s_slice,"strips take logic that only feeds or only listens to them, new cells in a strip join it",placed (SS estimate),-881.5,-587141.1,19.2,"32,526 tracks over 115%",,12720.9,73.37,91408,slice-place-8.rst
slice-place-11,l2s_slice,"legalized after global placement, only repair buffers join a strip",placed (SS estimate),-814.0,-228514.0,18.8,"126,900 tracks over 115%",,12814.6,73.41,90895,slice-place-8.rst
slice-place-12,l2s_slice,"as slice-place-11, strips that admit other cells (taken back)",placed (SS estimate),-969.0,-781296.0,19.4,"176,248 tracks over 115%",,12793.3,73.40,90826,slice-place-8.rst
slice-place-13,l2s_slice,"a buffer at each bank edge on every crossing net, estimates on M4, M6 and M7",placed (SS estimate),66.2,0.0,19.4,"24,174 tracks over 115%",,13071.9,73.51,96259,slice-place-13.rst
slice-place-14,l2s_slice,"placement buffers removed before the crossings",placed (SS estimate),-6.3,-6.3,19.6,"8,578 tracks over 115%",,12294.2,73.20,86448,slice-place-13.rst
slice-place-15,l2s_slice,"as slice-place-14, density 0.45 (taken back)",placed (SS estimate),25.6,0.0,20.5,"no pin access for the writeback buffer",,12283.4,73.20,86723,slice-place-13.rst
slice-place-16,l2s_slice,"as slice-place-14, routability-driven global placement",placed (SS estimate),70.9,0.0,19.4,"778 tracks over 115%",,12235.2,73.18,86501,slice-place-13.rst
slice-place-17,l2s_slice,"as slice-place-16, crossings land 5.4 um inside the spine (taken back)",placed (SS estimate),42.9,0.0,19.2,"no pin access for the buffer macros",,12327.1,73.22,86230,slice-place-13.rst
slice-place-18,l2s_slice,"as slice-place-16, crossings land 10.8 um inside the spine",placed (SS estimate),85.1,0.0,19.1,"2,587 tracks over 115%",,12376.6,73.24,86277,slice-place-13.rst
bank-signoff-2,l2s_bank,"bank-route-2, whole sign-off",sign-off (extracted SS TT FF),80.1,0.0,7.8,,0,5846.9,46.01,,bank-signoff-2.rst
slice-place-19a,l2s_slice,"baseline RTL placed again in the current flow",placed (SS estimate),101.4,0.0,,,,,,,slice-place-19.rst
slice-place-19b,l2s_slice,"registered head requests and arbiter copies (reverted)",placed (SS estimate),-12.7,-19.5,,,,,,,slice-place-19.rst
slice-place-19c,l2s_slice,"registered head requests without arbiter copies (reverted)",placed (SS estimate),61.6,0.0,,,,,,,slice-place-19.rst
slice-route-1-placed,l2s_slice,"committed netlist of 06:51 (50,292 cells), routed bank abstract, buffer macros 0.81 um higher",placed (SS estimate),-24.6,-42.8,20.5,routable,,12358.1,73.23,83340,slice-route-1.rst
slice-cts-1,l2s_slice,"as slice-route-1-placed, banks balanced by their views' insertion, strips' fences opened",clock tree (SS and FF estimate),37.5,0.0,8.0,,,,73.8,99241,slice-route-1.rst
slice-grt-1,l2s_slice,"as slice-cts-1, global route on M2 to M7, adjustments 0.1 to 0.15",global route (SS and FF estimate),-18.2,-43.7,9.1,"401 tracks",,,74.2,112453,slice-route-1.rst
slice-route-1,l2s_slice,"as slice-grt-1, routed and filled; extraction refused on 287 shorts",routed (not extracted),,,,,998,,74.2,112453,slice-route-1.rst
slice-grt-2,l2s_slice,"netlist of 07:09 (51,392 cells, head requests registered), no layer adjustments",global route (SS and FF estimate),-339.8,-2852.2,8.5,"2 tracks",,,,119277,slice-route-1.rst
bank-signoff-3,l2s_bank,"bank rebuilt with the state macro's own M5 straps, whole sign-off",sign-off (extracted SS TT FF),75.9,0.0,6.5,"no overflow",0,5966.8,46.30,37639,bank-signoff-3.rst
slice-signoff-1,l2s_slice,"slice-route-1 layout with shorts, whole sign-off stopped during its IR step",sign-off (extracted SS TT FF),74.5,0.0,6.8,,"drc 5 rules, lvs 135 shorts",,74.2,,slice-signoff-1.rst
slice-flat-1,l2s_slice,"flat timing of both levels on slice-signoff-1 and bank-signoff-3 data",flat timing (extracted SS FF),75.8,0.0,6.4,,,,,,slice-flat-1.rst
bank-signoff-4,l2s_bank,"bank rebuilt from an empty build folder, whole sign-off",sign-off (extracted SS TT FF),75.9,0.0,6.5,"no overflow",0,5966.8,46.30,37639,bank-signoff-4.rst
slice-route-2,l2s_slice,"netlist of RTL 1517ea4 (50,358 cells), M6 grid, crossing tracks, banks hung by view latency",routed after the ECO stage (router extraction SS FF),82.9,0.0,8.8,"42 edges over adjusted capacity, all with free tracks","214 router markers, 0 after 14_fix",,,100968,slice-route-2.rst
slice-route-3b,l2s_slice,"as slice-route-2 with BUFx24 crossing launch buffers and the ECO check on wires",routed after the ECO stage (router extraction SS FF),45.6,0.0,4.2,,0,,,,slice-route-3.rst
slice-route-3c,l2s_slice,"as slice-route-3b with the crossing buffers held in place, stopped at global route",global route (SS and FF estimate),-394.2,-47115.6,-12.8,,,,,,slice-route-3.rst
slice-signoff-2,l2s_slice,"slice-route-2 layout, whole sign-off in both modes",sign-off (extracted SS TT FF),54.3,0.0,9.1,"no overflow",0,14132.7,74.02,100968,slice-signoff-2.rst
slice-flat-2,l2s_slice,"flat timing of both levels on slice-signoff-2 and bank-signoff-4 data",flat timing (extracted SS FF),54.3,0.0,6.5,,,,,,slice-flat-2.rst
make-signoff-1,both,"make signoff from a clean clone of 2bb0dcf, stopped at the top's sign-off",to GDS and the bank's sign-off,,,,,,,,,make-signoff-1.rst
slice-route-4,l2s_slice,"HB delay cells for hold, setup repair holding cells in place, BUFx24 crossings, decap fill",routed (router's extraction SS FF),11.8,0.0,7.1,"261 gcell edges over adjusted capacity, all with free tracks",0,,,101609,slice-route-4.rst
slice-route-4-check,l2s_slice,"slice-route-4 before the ECO stage's setup round, sign-off slack and electrical",sign-off (extracted SS TT FF),6.6,0.0,3.2,,,,,,slice-route-4.rst
make-signoff-2,both,"make signoff from a clean clone of c70477c, every step to its end",sign-off (extracted SS TT FF) and own checks,6.6,0.0,3.2,,0,14651.9,,,make-signoff-2.rst
eco-bank-1,l2s_bank,"ECO 1 patch in the signed-off bank of make-signoff-2",sign-off (extracted SS TT FF),45.7,0.0,6.6,,0,5979.1,46.33,,eco-bank-1.rst
eco-slice-1,l2s_slice,"ECO 2 patch in the signed-off top of make-signoff-2, with the ECO bank",sign-off (extracted SS TT FF),-172.0,-515.1,,,0,14681,,,eco-slice-1.rst
eco-slice-2,l2s_slice,"ECO 2 with the registered flag event in the top of make-signoff-2, with the relaid ECO bank",sign-off (extracted SS TT FF),6.6,0.0,3.2,,0,14663,,,eco-slice-2.rst
release-1.0,both,"SIGNOFF_RELEASE=1 make signoff from a clean clone of 1bf423b, every step to its end",sign-off --release (extracted SS TT FF) and own checks,6.6,0.0,3.2,,0,14651.9,,,release-1.0.rst
eco-slice-3,l2s_slice,"ECO 2 with its AHB inputs read behind port buffers, on the base of make-signoff-2; sign-off electrical, slack, goals and frozen only",sign-off --only (extracted SS TT FF),6.6,0.0,3.2,,0,,,,eco-slice-3.rst
slice-route-5,l2s_slice,"trial A: release-1.0's top with a free track beside each crossing's assigned track",sign-off --only electrical and slack (extracted SS TT FF),-5.7,,8.6,,,,,,slice-route-5.rst
slice-route-5,l2s_slice,"trial C: release-1.0's route with wide M7 spacing on the 252 crossings of largest RC, routed again",sign-off --only electrical and slack (extracted SS TT FF),24.1,0.0,3.1,,,,,,slice-route-5.rst
slice-route-5,l2s_slice,"trial D: release-1.0's route with wide M7 spacing on the 60 crossings of largest RC, routed again; router figures only",routed (router extraction),17.7,0.0,7.1,,0,,,,slice-route-5.rst
release-1.1,both,"SIGNOFF_RELEASE=1 make signoff from a clean clone of 2fe414c, every step to its end",sign-off --release (extracted SS TT FF) and own checks,6.6,0.0,3.2,,0,14663,,,release-1.1.rst
slice-route-6,l2s_slice,"trial G: release-1.1's top with every crossing routed first, at most its span and 5 um",sign-off --only electrical and slack (extracted SS TT FF),12.9,0.0,2.4,0,0,,,,slice-route-6.rst
slice-route-6,l2s_slice,"trial V-b: G with the north crossings' buffers put back over their tracks and fixed after repair",sign-off --only electrical and slack (extracted SS TT FF),35.0,0.0,7.5,0,0,,,,slice-route-6.rst
make-signoff-3,both,"SIGNOFF_RECORD=--record make signoff from a clean clone of 113550b; the ECO top sign-off stopped (see eco-slice-4)",sign-off --record (extracted SS TT FF) and own checks,35.0,0.0,7.5,0,0,14688.7,,,make-signoff-3.rst
eco-slice-4,l2s_slice,"ECO 2 read behind the crossings' landing buffers (a2fb089), on the base of make-signoff-3",sign-off --record (extracted SS TT FF) and own checks,34.7,0.0,7.6,0,0,14699.4,,,eco-slice-4.rst
slice-route-7,l2s_slice,"trial S0: make-signoff-3's routed top, 24 south launch buffers put under their runs in the ECO stage, every cell free to make room",ECO stage detailed route (stopped after 5 min),,,,,2037,,,,slice-route-7.rst
slice-route-7,l2s_slice,"trial S1: as S0 with only plain logic free to make room (taken into the flow, 977a144)",sign-off --only electrical and slack (extracted SS TT FF),36.1,0.0,7.5,0,0,,,,slice-route-7.rst
release-1.2,both,"SIGNOFF_RELEASE=1 make signoff from a clean clone of aa3facd, every step to its end (38 passed, 0 failed)",sign-off --release (extracted SS TT FF) and own checks,36.1,0.0,7.5,0,0,14688.7,,,release-1.2.rst
slice-route-8,l2s_slice,"trial L40: release-1.2's routed top, a tree buffer ahead of each clock leaf more than 40 ps before the registers' mean (4 leaves)",sign-off --only electrical and slack (extracted SS TT FF),35.0,0.0,5.1,0,0,,,102907,slice-route-8.rst
slice-route-8,l2s_slice,"trial L45: as L40 at 45 ps (2 leaves; taken into the flow)",sign-off --only electrical and slack (extracted SS TT FF),34.7,0.0,7.5,0,0,,,102905,slice-route-8.rst
release-1.3,both,"SIGNOFF_RELEASE=1 make signoff from a clean clone of a47deaf, every step to its end (38 passed, 0 failed)",sign-off --release (extracted SS TT FF) and own checks,34.7,0.0,7.5,0,0,14689.2,,,release-1.3.rst
slice-place-20,l2s_slice,"trial: commit a29f0db's RTL with one fenced north strip per upstream port (overflow 1 / 0 / 5; one strip: 15 / 5 / 5,858)",tree and global route (SS estimate),29.9,0.0,8.1,5,,,,91707,slice-place-20.rst
slice-place-20,l2s_slice,"trial: as above with the south strip 7.56 um deep (0 crossing buffers off their side; 5.4 um: 751)",routed (flow's extraction),11.5,0.0,3.3,2,0,,,,slice-place-20.rst
make-signoff-4,both,"SIGNOFF_RECORD=--record make signoff steps on 9193f17 (ECO top on c9ae490): both banks SIGNOFF PASS, base top SIGNOFF FAIL on the die area goal alone",sign-off --record (extracted SS TT FF) and own checks,13.1,0.0,3.7,0,0,15100.5,,107453,make-signoff-4.rst
slice-place-21,l2s_slice,"trial rows 3: RTL of 242d0f0, 5.4 um south strip with rows up to the south banks, die 504.36 um (c0d4d11); sign-off stopped after failing IR drop 19.4%",routed (flow's extraction),42.0,0.0,9.5,9,0,,,,slice-place-21.rst
slice-place-21,l2s_slice,"trial: rows 4 grid (no supply-grid halo in y at the south banks), crossing buffers held through the shift-mode hold repair; one pair of north crossings on one M7 track",global route (SS estimate) and routed,-7.7,-7.7,9.2,8,153,,,,slice-place-21.rst
make-signoff-5,both,"steps of make signoff by hand on 8cfa31a's flow (RTL of 242d0f0): top in the frozen outline SIGNOFF FAIL on levels alone (bank report predated two top RTL files); both banks then SIGNOFF PASS; ECO top's sign-off stopped unfinished",sign-off --record (extracted SS TT FF) and own checks,38.1,0.0,4.8,0,0,15033.7,,97833,make-signoff-5.rst
release-1.4,both,"SIGNOFF_RELEASE=1 make signoff from a clean clone of e8216ae, every step to its end (38 passed, 0 failed)",sign-off --release (extracted SS TT FF) and own checks,38.1,0.0,4.8,0,0,15033.7,,106456,release-1.4.rst
