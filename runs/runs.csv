run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
first-synthesis,a437e04,lanecodec_chan,placement,53.1,0,15.8,,,2349.8,L-shaped partition; EB_DEPTH 5; ideal clocks
l-shape-top,a998c5f,lanecodec,placement,47.3,0,,,,10274.5,stand-in replay; check_placement failed on the SRAM in the notch (DPL-9520)
rectangle-study,a998c5f,lanecodec,placement,-21.8,-290.7,,,,,partition 70.848 x 70.74; band 17.7 um
eb-depth-6,ca98312,lanecodec_chan,placement,47.8,0,16.6,,,2461.7,L-shaped partition; EB_DEPTH 6
column-floorplan,038c0ac,lanecodec_chan,placement,44.0,0,18.3,,,2456.6,78.624 x 68.85 um rectangle
column-floorplan,038c0ac,lanecodec,placement,53.1,0,17.3,,,4049.9,473.904 x 94.77 um; SRAM columns; area without SRAMs
first-route,working tree after 9b727a7,lanecodec_chan,routed,30.9,0,6.3,0,0,3127,sign-off timing/layout/logic groups; drc and lvs pass; IR pass
first-route,working tree after 9b727a7,lanecodec,routed,,,-6.2,0,2344,,hold miss in shift at FF on phy_rx0 into rx_cap; 2344 end-of-line keep-out markers at the partition edges; IR 6.1%
whole-signoff,c6c93de,lanecodec_chan,final,41.6,0,6.5,0,0,3035.2,SIGNOFF PASS; IR 0.34%; hold cells 3.4%
whole-signoff,c6c93de,lanecodec,final,-0.4,-0.4,3.5,314,692,7140.4,SIGNOFF FAIL: slack (setup -0.43 ps), routing (692 EOL markers), lvs (3 shorts), IR 4.3%; hold cells 11.3%
view-study,working tree after ceb0a32,lanecodec,routed,,,,,77,,pin metal joined to the pins in the partition view: 1126 pins reached through vias in the pin margins; router ended with 77 shorts on M6 and M7
rx-cap-branch-120,working tree after d9c8a8f,lanecodec,global route,,,,,,,rx_cap test-clock branch 120 ps ahead: about 1000 more hold cells; global route failed (GRT-0116) twice
whole-signoff,30af14d,lanecodec_chan,final,41.6,0,6.5,0,0,3035.2,SIGNOFF PASS; IR 0.34%; hold cells 3.29%
whole-signoff,30af14d,lanecodec,final,3.3,0,6.1,0,0,6850.5,SIGNOFF PASS; IR 1.40% VDD 1.24% VSS; hold cells 6.32%; scan_clk skew in shift 142.8 ps (open)
shift-hold-cut,working tree after 58e5bbd,lanecodec,final,6.1,0,4.3,0,0,6746.5,PHY inputs' hold cut in shift and rx_cap branch 100 ps ahead: scan_clk skew in shift 102.6 ps at SS; sign-off constrained failed (port_hold); dropped
eco1-random-cuts,9e58334,lanecodec,final,9.8,0,5.1,0,0,6836.6,functional ECO with cuts by random signatures: 8 cells in; sign-off equiv/rtl failed on the 8 retry-limit registers and gatesim on 2 runs
eco1,a09814d,lanecodec,final,7.2,0,2.6,0,0,6837.2,functional ECO with proved cuts: SIGNOFF PASS (30 checks); 16 cells added 12 removed 78 nets rerouted; flat setup +3.0 ps
spares-partition,2b2fd28,lanecodec_chan,final,39.9,0,8.4,,0,3097.2,25 spare clusters; sign-off slack and every other check passed; record failed on the new cell area only
spares-top-strip5,3e5d5a6,lanecodec,detailed route,,,,1315,7,,79 clusters with 5 in each strip under the row; router stopped at 64 iterations with 7 M7 shorts over partition 0; ECO extraction refused the layout (RCX-0577)
spares-top-strip1-low,3e5d5a6 (study),lanecodec,global route,,,,,,,strip clusters in the lowest row alone; GRT-0116 at x 61 to 80 um in channel 0
spares-top-strip3,3e5d5a6 (study),lanecodec,global route,,,,1736,,,3 strip clusters per channel under the partition; GRT-0116
spares-top-nostrip,3e5d5a6 (study),lanecodec,detailed route,,,,903,0,,no strip clusters (59); routed clean in 8 iterations
lever-skew25,d621bdd (study),lanecodec,tree,,,,,,,tree skew limit 25 instead of 40: the same tree (CTS-0911); dropped
lever-rvt-leaves,d621bdd (study),lanecodec,final,2.9,0,3.2,877,0,,RVT buffer on the 28 leaves of u_cfg_dec: +14.1 ps routed against -0.4 but +2.9 after the ECO against +7.3; dropped
spares-top,d621bdd,lanecodec,final,5.8,0,-5.1,969,0,6885.5,59 clusters; sign-off hold failed at FF in shift on 21 PHY inputs into u_rx_cap0; correlation: flow 11.1 ps optimistic there
spares-top-hold12,61a67f8,lanecodec,ECO,-222.7,-1233.9,6.3,,,,ECO hold margin 12 ps on every path; second round stopped on a dont_touch port buffer (RSZ-3017)
spares-top-portcells,b9c7714,lanecodec,ECO,-223.6,-1520.6,5.5,,0,,68 delay cells on the rx_cap inputs under 12 ps; placed far from their flops in channel 0's strip
spares-top-lead280,55a400c,lanecodec,final,3.0,0,-1.1,,0,,rx_cap shift branch 280 ps ahead; sign-off slack only: 2 endpoints 1.1 ps short of hold
spares-top-final,3cd5488,lanecodec,final,3.0,0,0.2,,0,,16 delay cells on the rx_cap inputs still under 12 ps; sign-off slack only: passed
