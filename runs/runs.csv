run,date,design,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,cells,utilization_pct,sram_to_operand_ps,record
s1,2026-12-19,stand-in of 13282 cells (not committed),5_place,73.1,0.0,,0.0995,,2226.9,13806,41.7,509.5,placement.rst
r1,2026-12-19,first RTL synthesis 25140 cells,5_place,55.5,0.0,,,,4290.0,25916,44.3,500.2,placement.rst
r3,2026-12-19,RTL,5_place,81.7,0.0,,0.0945,,4284.2,25838,47.8,487.1,placement.rst
r4,2026-12-19,RTL,5_place,18.7,0.0,,,,4283.6,26117,47.8,502.7,placement.rst
r5,2026-12-19,RTL,5_place,74.7,0.0,,0.0931,,4379.5,26873,48.0,503.4,placement.rst
r6,2026-12-19,RTL 25507 cells,5_place,52.4,0.0,,0.0918,,4416.4,27142,48.0,512.7,placement.rst
r7,2026-12-19,RTL 25507 cells (clean rebuild of r6),5_place,52.4,0.0,,0.0918,,4416.4,27142,48.0,512.7,placement.rst
r8,2026-12-19,RTL,6_cts (SRAM clock buffer at the pin),29.4,0.0,5.5,,,4842.6,30512,48.58,469.0,routing.rst
r9,2026-12-19,RTL,6_cts (SRAM taps higher in the tree),4.0,0.0,6.2,,,4964.0,31736,48.74,402.8,routing.rst
r10,2026-12-19,RTL,6_cts (timed SRAM clock repeaters),19.2,0.0,6.8,,,4857.5,30838,48.60,491.1,routing.rst
r11,2026-12-20,RTL,9_finish,47.0,0.0,7.0,0,0,5073.9,32912,48.89,542.1,routing.rst
r12,2026-12-20,RTL of 2c60377,9_finish (rst_n buffer; SPEF read back),39.9,0.0,6.1,0,0,5070.7,33008,48.89,517.4,routing.rst
r13,2026-12-20,RTL of 2c60377,9_finish (grid stacks of four cut columns),45.0,0.0,8.5,0,0,4930.4,31795,48.70,524.7,routing.rst
r14,2026-12-20,RTL of 2c60377 (flow 2ebbeb0),9_finish (SRAM clock trim in the ECO),45.0,0.0,8.5,0,0,4935.2,31849,48.70,516.2,routing.rst
s5,2026-12-20,r14 whole sign-off with --record,sign-off,51.2,0.0,7.3,0,0,4935.2,31849,48.70,516.6,routing.rst
ci1,2026-12-20,commit 7a0420f from a clean clone (CI),5_place,48.2,0.0,,,,4418.8,27151,48.00,529.0,placement.rst
r15,2026-12-20,frozen RTL of 2c60377 with the frozen outline (clean clone),9_finish,22.7,0.0,8.4,0,0,4908.6,31954,46.85,466.5,freeze.rst
s6,2026-12-20,r15 whole sign-off with --record (make signoff from a clean clone),sign-off,37.0,0.0,8.2,0,0,4908.6,31954,46.85,466.9,freeze.rst
r16,2026-12-20,frozen RTL with the M8 and M9 grid g2 (closure run c),9_finish,44.8,0.0,6.7,0,0,5083.6,33318,46.96,489.9,closure.rst
r17,2026-12-20,r16 with stub rows in the M8 bands (closure run e),9_finish,32.6,0.0,5.3,0,0,4915.6,31708,46.74,509.8,closure.rst
r18,2026-12-20,RTL of b78cfb8 (no unknowns) with grid g2 and stub rows,9_finish,40.8,0.0,8.8,0,0,4931.6,31631,46.76,519.3,closure.rst
s7,2026-12-20,r18 whole sign-off in the checkout,sign-off,47.4,0.0,8.5,0,0,4931.6,31631,46.76,519.3,closure.rst
ci2,2026-12-20,commit 3d4fd45 from a clean clone (CI; 7 min 26 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,closure.rst
s8,2026-12-20,make signoff --record from a clean checkout of 3d4fd45,sign-off,47.4,0.0,8.5,0,0,4931.6,31631,46.76,519.3,closure.rst
s9,2026-12-20,release 1.0: make signoff --record from a clean checkout of 5796171 (41 min),sign-off,47.4,0.0,8.5,0,0,4931.6,31631,46.76,519.3,release_1_0.rst
ci3,2026-12-20,commit 818c672 from a clean clone (CI; 6 min 14 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_0.rst
e1,2026-12-20,ECO 1 stage: repair resized 1.0 cells (failed legalization),eco_place,,,,,,,,,,eco1.rst
e2,2026-12-20,ECO 1 stage: estimates on all nets and padded hold (846 cells added),eco_route,,,,,0,,,,,eco1.rst
e3,2026-12-20,ECO 1 stage: 284 cells added; chains unbalanced (floorplan check failed),eco_route,40.6,0.0,3.9,,0,4975.3,31915,46.82,,eco1.rst
e4,2026-12-20,ECO 1 stage: balanced chains and a second hold round; sign-off t1,sign-off,47.1,0.0,3.0,,0,4977.3,31936,46.82,,eco1.rst
e5,2026-12-20,ECO 1 stage: 10 ps hold on new paths; sign-off t2,sign-off,47.1,0.0,8.5,,0,4977.9,31944,46.82,519.0,eco1.rst
ci4,2026-12-20,commit 8de1bbd from a clean clone (CI with the ECO's bench; 6 min 32 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_1.rst
s10,2026-12-20,trial of release 1.1: make signoff --record from a clean checkout of caf9fb9 (54 min),sign-off,47.1,0.0,8.5,0,0,4977.9,31944,46.82,519.3,release_1_1.rst
s11,2026-12-20,release 1.1: make signoff --record from a clean checkout of 7e17b4d (55 min),sign-off,47.1,0.0,8.5,0,0,4977.9,31944,46.82,519.3,release_1_1.rst
ci5,2026-12-20,commit 7ac373d (release 1.1 record) from a clean clone (CI; 5 min 58 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_1.rst
e6,2026-12-20,ECO 2 stage: 605 spare and tie cells; tie nets named as their cells (sign-off t3 could not read the netlist),eco_route,40.5,0.0,8.8,,0,5060.0,32549,46.93,519.0,eco2.rst
e7,2026-12-20,ECO 2 stage: tie nets renamed; sign-off t4 (30 passed; no record row yet) and t5 (frozen and faults),sign-off,47.1,0.0,8.5,,0,5060.0,32549,46.93,519.0,eco2.rst
s12,2026-12-20,trial of release 1.2: make signoff --record from a clean checkout of 9218300; stopped in the 1.1 sign-off (1.2 manifest lacked the spare list),checks,,,,,,5060.0,32549,46.93,519.3,eco2.rst
s13,2026-12-20,release 1.2: make signoff --record from a clean checkout of c1160e1 (66 min),sign-off,47.1,0.0,8.5,0,0,5060.0,32549,46.93,519.3,release_1_2.rst
ci6,2026-12-20,commit f3f26aa (release 1.2 record) from a clean clone (CI; 5 min 39 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_2.rst
e8,2026-12-20,ECO 3 stage trial: 18 spares wired from the map; 48 nets routed again and no other net,eco_route,40.5,0.0,8.8,,0,5060.0,32549,46.93,519.0,eco3.rst
e9,2026-12-20,ECO 3 stage with M6 and M7 capacity at 0 (scratch; the fix still used them and moved two more nets),eco_route,40.5,0.0,8.8,,0,5060.0,32549,46.93,,eco3.rst
t6,2026-12-20,sign-off of e8 without bench and faults: 23 passed; design failed (13 bench runs against at most 12),sign-off,47.1,0.0,8.5,,0,5060.0,32549,46.93,,eco3.rst
e10,2026-12-20,ECO 3 stage as committed in 5f1fd01 (net table and path report); same layout as e8,eco_route,40.5,0.0,8.8,,0,5060.0,32549,46.93,519.0,eco3.rst
t7,2026-12-20,whole sign-off of the ECO 3 configuration at 5d1ce6f: 30 passed; record failed (no row yet),sign-off,47.1,0.0,8.5,0,0,5060.0,32549,46.93,519.3,eco3.rst
ci7,2026-12-20,commit 9693faf (release 1.3 commit) from a clean clone (CI; 6 min 38 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_3.rst
s14,2026-12-20,release 1.3: make signoff --record from a clean checkout of 9693faf (101 min),sign-off,47.1,0.0,8.5,0,0,5060.0,32549,46.93,519.3,release_1_3.rst
ci8,2026-12-20,commit f8caed6 (release 1.3 record) from a clean clone (CI; 7 min 6 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_1_3.rst
g0,2026-12-20,1.25 GHz grade base measurement: the 1.3 patched RTL through the 1.0 flow at 800 ps; no spares; pins by the pin placer,9_finish,23.9,0.0,6.8,0,0,5328.2,35599,47.28,362.1,grade_1g25.rst
g1,2026-12-20,1.25 GHz grade attempt 1: g0 with the spare stage (flow.patch at 0ff5e64 and cd7c22e),9_finish,24.9,0.0,6.7,0,0,5413.4,36237,47.39,366.4,grade_1g25.rst
gs1,2026-12-20,whole sign-off of g1: 29 passed; frozen (130 pins moved) and record (no row yet) failed,sign-off,30.4,0.0,6.6,0,0,5413.4,36237,47.39,366.4,grade_1g25.rst
g2,2026-12-20,1.25 GHz grade attempt 2: pins from the 1.3 DEF (a51e219),9_finish,24.7,0.0,6.0,0,0,5270.2,35131,47.20,381.4,grade_1g25.rst
gs2,2026-12-20,whole sign-off of g2: 29 passed; ir (VSS 3.28% at a channel row end) and record failed,sign-off,35.3,0.0,6.1,0,0,5270.2,35131,47.20,381.4,grade_1g25.rst
g3,2026-12-20,1.25 GHz grade attempt 3: channel tops kept within 5 um of a supply stack (2b3a15c),9_finish,26.6,0.0,7.1,0,0,5269.0,34513,47.20,362.7,grade_1g25.rst
t8,2026-12-20,sign-off slack power and ir of g3: drop 1.81% VDD and 1.86% VSS; power 76.6 mW,sign-off,30.5,0.0,7.1,,,5269.0,34513,47.20,362.7,grade_1g25.rst
ci9,2026-12-20,commit a3c26f7 from a clean clone (CI with the grade; 14 min 13 s beside a sign-off),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,grade_1g25.rst
gs3,2026-12-20,whole sign-off of g3: 30 passed; record failed (no row yet),sign-off,30.5,0.0,7.1,0,0,5269.0,34513,47.20,366.1,grade_1g25.rst
ci10,2026-12-20,commit 377fc9d (release 2.0 commit) from a clean clone (CI; 12 min 54 s beside the release run),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_2_0.rst
s15,2026-12-20,release 2.0: make signoff --record from a clean checkout of 377fc9d (120 min); 1.0 to 1.2 PASS; the 1.3 and 2.0 sign-offs failed on a full disk,sign-off,30.5,0.0,7.1,0,0,5269.0,34513,47.20,366.1,release_2_0.rst
s15b,2026-12-20,the 1.3 and 2.0 sign-offs of s15 run again in the same checkout and build once the disk was cleared: both PASS,sign-off,30.5,0.0,7.1,0,0,5269.0,34513,47.20,366.1,release_2_0.rst
ci11,2026-12-20,commit 2e12521 (release 2.0 record) from a clean clone (CI; 13 min 45 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_2_0.rst
c0,2026-12-21,compact base: the 1.3 RTL through the 1.0 flow with the 1.0 floorplan fitted into 304.56 x 203.04 um (compact/base.patch; f6b15c6),7_global_route,18.7,0.0,2.6,0,,5371.5,36408,60.38,517.7,compact.rst
c1,2026-12-21,compact attempt 1: channels set on the M9 straps; pins from the table; spare islands (uncommitted state before f6b15c6),9_finish,27.4,0.0,7.4,0,0,5354.3,36456,60.35,504.1,compact.rst
cs1,2026-12-21,whole sign-off of c1: 30 passed; record failed; VSS drop 2.87% at the east edge; project grid check failed,sign-off,35.1,0.0,7.2,0,0,5354.3,36456,60.35,,compact.rst
c2,2026-12-21,compact attempt 2: M8 bridges reach over the outermost M9 straps (f6b15c6),9_finish,27.4,0.0,7.4,0,0,5354.3,36456,60.35,504.1,compact.rst
cs2,2026-12-21,whole sign-off of c2: 30 passed; record failed (no row yet); drop 1.53% VDD and 1.63% VSS,sign-off,35.1,0.0,7.2,0,0,5354.3,36456,60.35,,compact.rst
c3,2026-12-21,compact attempt 3: lane strip of SRAM 0 on a strap; third channel's spare island lower (5b01386),9_finish,16.3,0.0,5.4,0,0,5543.4,38429,60.67,437.7,compact.rst
cs3,2026-12-21,whole sign-off of c3: 29 passed; slack failed (hold -2.5 ps from scan_in[2] at FF) and record,sign-off,17.8,0.0,-2.5,0,0,5543.4,38429,60.67,,compact.rst
c4,2026-12-21,compact attempt 4: input ports' hold repaired with 15 ps more margin on the routed block (6f56a31),9_finish,16.3,0.0,5.4,0,0,5549.0,38499,60.67,437.7,compact.rst
cs4,2026-12-21,whole sign-off of c4: 30 passed; record failed (no row yet); drop 1.15% VDD and 1.65% VSS; power 65.4 mW,sign-off,17.8,0.0,4.6,0,0,5549.0,38499,60.67,438.1,compact.rst
ci12,2026-12-21,commit 6f56a31 (release 3.0 commit) from a clean clone (CI; 16 min 20 s beside the release run),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_3_0.rst
s16,2026-12-21,release 3.0: make signoff --record from a clean checkout of 6f56a31 (172 min 35 s); all six sign-offs PASS in one run,sign-off,17.8,0.0,4.6,0,0,5549.0,38499,60.67,438.1,release_3_0.rst
ci13,2026-12-21,commit 0df0f8e (release 3.0 record) from a clean clone (CI; 17 min 26 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_3_0.rst
l1,2026-12-21,low-power attempt 1: SRAM clocks gated at the chain heads on release 3.0's floorplan (92f727f),9_finish,-0.1,-0.1,7.8,0,0,5619.5,38886,60.79,480.8,lp.rst
l1s,2026-12-21,sign-off of l1 (slack; clocks; electrical; power): setup +12.4 ps; skew 98.3 ps; port registers 45.2 ps; 62.14 mW sustained and 51.22 mW at the sensor's rate,sign-off,12.4,0.0,7.8,0,,5619.5,38886,60.79,,lp.rst
l2,2026-12-21,low-power attempt 2: l1 with the tree's early leaves balanced (uncommitted),9_finish,5.9,0.0,7.2,0,0,,38008,,,lp.rst
l3,2026-12-21,low-power attempt 3: l2 without the side regions of the weight unit; peak stage and egress (uncommitted),9_finish,42.4,0.0,7.0,0,0,,35149,,,lp.rst
l3s,2026-12-21,sign-off of l3 (slack; clocks; electrical; power): setup +47.5 ps; skew 51.8 ps; port registers 18.2 ps; 60.88 mW; the project's SRAM clock check failed (repair buffer in SRAM 5's chain),sign-off,47.5,0.0,7.6,0,,,35149,,,lp.rst
l4,2026-12-21,low-power attempt 4: ICGx3 gates; the chains' nets kept from repair; up to six repeaters (de45a05),9_finish,46.0,0.0,7.5,0,0,5227.5,34922,60.14,502.3,lp.rst
ls1,2026-12-21,whole sign-off of l4: 30 passed; record failed (no row yet); skew 43.0 ps; drop 1.08% VDD and 1.54% VSS; 60.89 mW sustained and 50.25 mW at the sensor's rate,sign-off,52.6,0.0,5.2,0,0,5227.5,34922,60.14,502.3,lp.rst
ci14a,2026-12-21,commit 9a56be9 from a clean clone (CI; stopped after 12 min 22 s at the grade's flow: its tree did not link lp/ so its make could not read the Makefile),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_3_1.rst
ci14,2026-12-21,commit e9d09c1 (release 3.1 commit) from a clean clone (CI; 20 min 1 s beside the release run),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_3_1.rst
ci15,2026-12-21,commit fc3706b (release 3.1 record) from a clean clone (CI; 18 min 53 s),5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_3_1.rst
s17,2026-12-21,release 3.1: make signoff --record from a clean checkout of e9d09c1 (197 min 56 s); all seven sign-offs PASS in one run; power targets pass on the sensor-rate run,sign-off,52.6,0.0,5.2,0,0,5227.5,34922,60.14,506.9,release_3_1.rst
wt1,2026-12-21,wide-memory attempt 1: the plan's floorplan with regions for the lanes only (RTL 0ef276f; uncommitted scripts); global route stopped (GRT-0116 at channel 0's south end),6_cts,18.1,0.0,5.2,,,,43159,,445.6,wide.rst
wt2,2026-12-21,wide-memory attempt 2: regions by data flow (configuration; weight unit and accumulate between the clusters; row registers with their lanes); skew 165 ps by the builder (uncommitted scripts),7_global_route,0.7,0.0,-20.3,0,,7266.8,47678,62.68,554.2,wide.rst
wt3,2026-12-21,wide-memory attempt 3: regions dropped after global placement; SRAM clocks 60 ps ahead of their input registers (uncommitted scripts),7_global_route,27.4,0.0,7.3,0,,6530.4,39314,61.12,568.6,wide.rst
wf1,2026-12-21,wide-memory full pass 1 on wt3: detailed route stopped (2076 pins of the lower SRAMs without access; uncommitted scripts),7_global_route,27.4,0.0,7.3,0,,6530.4,39314,61.12,568.6,wide.rst
wf2,2026-12-21,wide-memory full pass 2: lower SRAMs on the M4 tracks; 14 VDD-VSS shorts on M8 over the lower SRAMs' top edge (uncommitted scripts),9_finish,42.0,0.0,8.0,0,14,6478.6,39591,61.02,577.8,wide.rst
wf3,2026-12-21,wide-memory full pass 3: M8 straps clear of the SRAM edges; three spare types 84.7 to 84.9 um from cells (uncommitted scripts),9_finish,37.5,0.0,7.1,0,0,,,,,wide.rst
wf4,2026-12-21,wide-memory full pass 4: spare islands moved (scripts of 58941ba; RTL 0ef276f); read path halves +663.0 and +585.1 ps,9_finish,39.1,0.0,7.0,0,0,6723.9,42048,61.54,585.1,wide.rst
ws1,2026-12-21,whole sign-off of wf4: 28 passed; failed ir (VSS 3.26% at the west strip's bottom) and record (no row yet); skew 29.1 ps; drop 1.69% VDD; 41.57 mW sustained,sign-off,51.5,0.0,6.9,0,0,6723.9,42048,61.54,585.1,wide.rst
ci16,2026-12-21,commit 6b91500 from a clean clone (CI with the wide-memory derivative; 23 min 37 s; the seven benches two at a time); the derivative placed at +49.5 ps as in wf4,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,wide.rst
wf5,2026-12-21,wide-memory full pass 5: both delay lines between the clusters (scripts of 9daeb35; RTL 0ef276f); read path halves +666.5 and +568.7 ps,9_finish,25.1,0.0,8.9,0,0,6663.8,41053,61.42,568.7,wide.rst
ws2,2026-12-21,whole sign-off of wf5: 29 passed; record open (no row until the release run); skew 34.0 ps; drop 1.90% VDD and 2.14% VSS; 41.65 mW sustained,sign-off,26.7,0.0,8.7,0,0,6663.8,41053,61.42,568.7,wide.rst
ci17,2026-12-21,commit 3df746f from a clean clone (CI; 20 min 53 s alone); the derivative placed at +48.9 ps as in wf5,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,wide.rst
wa1,2026-12-21,trial: accumulate array regrouped by cluster (lanes 0-3; 4-7; 8 and 9) on the frozen RTL (not committed); routed wire 506705 um; 42.06 mW sustained (power check alone); not taken,9_finish,42.6,0.0,10.1,0,0,6769.2,43090,61.64,589.3,release_4_0.rst
wh1,2026-12-21,trial: scan chains ordered by clock leaf at the tree stage; 3587 hold buffers (wf5: 6540); sign-off slack/power/clocks alone: +29.7 ps; 41.56 mW; taken as wf6,9_finish,28.1,0.0,8.9,0,0,6428.5,38078,60.92,560.7,release_4_0.rst
wh2,2026-12-21,trial: wh1 with no setup margin at global route; 3758 hold buffers; not signed off; not taken,9_finish,32.0,0.0,8.9,0,0,6441.7,38249,60.95,542.8,release_4_0.rst
wh3,2026-12-21,trial: wh1 with no hold padding in any repair; 1443 hold buffers; sign-off hold +1.8 ps and setup +22.2 ps; not taken,9_finish,20.4,0.0,5.1,0,0,6244.3,35927,60.53,581.9,release_4_0.rst
wh4,2026-12-21,trial: wh1 with no hold padding at the tree stage and global route; 2881 hold buffers; sign-off setup +22.1 ps; not taken,9_finish,20.3,0.0,9.4,0,0,6354.1,37365,60.76,582.0,release_4_0.rst
wf6,2026-12-21,wide-memory layout of record: wf5 with the scan chains ordered by clock leaf (flow of bde396e; RTL 0ef276f); bit for bit wh1,9_finish,28.1,0.0,8.9,0,0,6428.5,38078,60.92,560.7,release_4_0.rst
ws3,2026-12-21,whole sign-off of wf6: 29 passed; record open (no row until the release run); skew 29.9 ps; port registers 12.8 ps; drop 1.90% VDD and 2.13% VSS; 41.56 mW sustained; wire 522744 um,sign-off,29.7,0.0,8.7,0,0,6428.5,38078,60.92,560.6,release_4_0.rst
wp6,2026-12-21,sign-off's power check alone on wf6 with the sensor-rate workload: 36.73 mW (3.1: 50.245 mW; ceiling 40.0 mW),sign-off,,,,,,6428.5,38078,60.92,,release_4_0.rst
ci18,2026-12-21,commit 91cd01b from a clean clone (CI with the tool layer's SRAM setting; 23 min 22 s; alone but for a document reading); every level placed as in ci17; the derivative at +48.9 ps,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_4_0.rst
s18,2026-12-21,release 4.0: make signoff SIGNOFF_ARGS=--record in a clean checkout of c902cb8; eight levels SIGNOFF PASS in 230 min 16 s; the derivative bit for bit wf6 with the figures of ws3; 41.56 and 36.73 mW against the 45.0 and 40.0 mW ceilings,sign-off,29.7,0.0,8.7,0,0,6428.5,38078,60.92,560.6,release_4_0.rst
ci19,2026-12-21,record commit 66c462b from a clean clone (CI; 20 min 42 s alone); every level placed as in ci18,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,release_4_0.rst
fs1,2026-12-22,four-state run with three mid-frame scan shifts and resets on every level's RTL: at 4317a73 604 lane assertion failures on each (and checker count errors on 3.1 and 4.0; 27 and 27 accumulate failures on 4.0); at beeaa79 all pass with 4691 cycles and 1930 words equal to the first run,simulation,,,,,,,,,,scan_assertions.rst
ci20,2026-12-22,commit 6faa15d from a clean clone (CI; 23 min 47 s beside s19); every level placed as in ci19,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,scan_assertions.rst
s19,2026-12-22,make signoff SIGNOFF_ARGS=--record in a clean checkout of beeaa79; all project checks passed and the first seven levels SIGNOFF PASS; machine shut down during the wide-memory derivative's sign-off (no verdict on it and no power checks),sign-off,,,,,,,,,,scan_assertions.rst
s20,2026-12-22,make signoff SIGNOFF_ARGS=--record in a clean checkout of 6faa15d on a second machine; eight levels SIGNOFF PASS in 163 min with s18's summary lines; 41.56 and 36.73 mW; reports lost with the machine,sign-off,29.7,0.0,8.7,0,0,6428.5,38078,60.92,560.6,scan_assertions.rst
s21,2026-12-22,make signoff SIGNOFF_ARGS=--record in a clean checkout of 6faa15d; eight levels SIGNOFF PASS in 163 min 15 s with s18's summary lines and figures; runs/signoff.csv unchanged; routed pictures equal to the releases'; 41.56 and 36.73 mW,sign-off,29.7,0.0,8.7,0,0,6428.5,38078,60.92,560.6,scan_assertions.rst
ci21,2026-12-22,commit afe5129 from a clean clone (CI; 21 min 42 s beside s21); every level placed as in ci20,5_place,54.8,0.0,,,,4403.7,26779,46.07,529.7,scan_assertions.rst
