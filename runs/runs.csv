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
respin30-run1,working tree before 4629162,lanecodec,ECO,-11.6,,10.3,,,,partitions 2.88 um higher with strip spares; SRAMs' clock lead given to placement; ECO margins 16 / 10 ps and PHY inputs 20 ps
respin30-run2,working tree before 4629162,lanecodec,ECO,11.8,,11.6,,,,as run 1 without the clock lead at placement; phy_tx2 outputs took four hold cells each under the 10 ps hold margin
respin30-run3,working tree before 4629162,lanecodec,global route,,,,,,,release 2.1's strip with the clock lead; global route failed in channel 0's strip
respin30-run4,working tree before 4629162,lanecodec,ECO,6.1,,6.2,,,,as run 2 with hold margin 5 ps and PHY inputs 22 ps
respin30-run5,working tree before 4629162,lanecodec,ECO,-9.5,,7.0,,,,as run 4 with setup margin 20 ps at placement and tree
respin30-run6,working tree before 4629162,lanecodec,ECO,,,,,,,as run 4 with the tree builder's own useful skew (15 ps); flow figures the same as run 4
respin30-run7,working tree before 4629162,lanecodec,ECO,8.3,,8.8,,,,as run 4 with BUFx4f on the decode inputs and the RETRY_LIMIT offer's RTL
respin30-run8,working tree before 4629162,lanecodec,ECO,15.5,,5.1,,,,as run 7 with a clock buffer before the port capture registers; sign-off slack +14.7 / -3.3 ps
respin30-run9,working tree before 4629162,lanecodec,ECO,16.2,,10.5,,,,as run 8 with placement keeping no repair buffers
respin30-run10,working tree before 4629162,lanecodec,ECO,16.6,,10.2,,,,as run 8 with the partitions 1.728 um higher (4.8 um)
respin30-run11,working tree before 4629162,lanecodec,ECO,16.0,,11.4,,,,as runs 10 and 9 with delay cells on the write data and tag under 20 ps; sign-off slack +9.8 / +0.7 ps
respin30-run12,working tree before 4629162,lanecodec,ECO,6.6,,7.9,,,,as run 11 with the scheduler inputs' shift hold timed against 15 ps less input delay; taken out
respin30-run13,4656e20,lanecodec,ECO,18.6,,10.5,,,,first release run: as run 11 without a capture buffer on fifo_count; setup margin 18 ps; PHY inputs under 24 ps; sign-off slack +8.3 / +2.9 ps; electrical check failed on the test mode net's slew (0.83 ns)
respin30-run14,working tree after 4656e20,lanecodec,ECO,17.7,,10.3,,,,ECO alone on run 13's routed top with slew and long-wire repair on the routed wires in each round; sign-off slack +15.5 / +8.5 ps
release30,417ebb8,lanecodec_chan,final,39.9,,8.4,,,3097.2,release 3.0's release run; SIGNOFF PASS (27 checks); layout byte for byte release 2.1's
release30,417ebb8,lanecodec,final,15.5,,8.5,473,0,6847.1,release 3.0's release run; SIGNOFF PASS (29 checks); make signoff failed on dfi_clk insertion in shift (605.9 ps) and flat hold at FF in shift (+4.5 ps)
lane-order-A,release 3.0's flow (study),lanecodec,ECO,5.9,,,498,,,rx_cap registers and PHY port buffers placed in lane order by script; receive lanes 1.23 to 4.81 max/min
lane-order-B,release 3.0's flow (study),lanecodec,ECO,7.9,,,,,,as A with rx_cap delay cells at global route
lane-order-C,release 3.0's flow (study),lanecodec,ECO,6.8,,,498,,,as B with the scheduler delay cells back in the ECO; receive lanes 1.23 to 1.78 and transmit lanes 1.07 to 2.17 max/min; dropped
closure31-run1,4ecb070,lanecodec,final,15.4,,6.6,465,,,derated partition views; scan_clk way; port budgets at each corner; delay-cell thresholds of 10 ps; flat hold +8.7 ps; dfi_clk insertion in shift 538.6 ps at SS; 45851 routed cells
release31,98c6ccc,lanecodec_chan,final,39.9,,8.4,,,3097.2,release 3.1's release run; SIGNOFF PASS (27 checks); DEF and LEF byte for byte release 2.1's
release31,98c6ccc,lanecodec,final,15.4,,6.6,465,,6842.1,release 3.1's release run (the flow of closure31-run1); SIGNOFF PASS (29 checks); make signoff failed on check-handoff (2 of 597 figures at sch_rd1_ready)
closure32-run1,ed731b1,lanecodec,ECO,9.1,,8.9,,,,no full adders at the top and the port-register group; worst setup sch_rrq1_ready to a clock gate in u_rd_out1 through a 34 ps delay cell
closure32-run2,working tree before 793bb7e,lanecodec,ECO,6.8,,9.1,,,,delay cells on paths under the setup margin taken out where hold keeps its margin in every ECO round; did not converge
closure32-run3,working tree before 793bb7e,lanecodec,ECO,9.2,,8.8,,,,as run 2 in the first ECO round only with 10 ps to spare
closure32-run4,working tree before 793bb7e,lanecodec,ECO,10.8,,9.0,,,,delay cells free to setup repair
closure32-run5,working tree before 793bb7e,lanecodec,ECO,8.8,,10.1,,,,ECO hold repair pads only ends under its margin of 10 ps; the new port group's cells then broke setup (-14.3 ps)
closure32-run6,working tree before 793bb7e,lanecodec,ECO,10.5,,10.2,,,,the tree's hold repair likewise; port delay cells that would break setup stay out; sign-off slack +9.4 / +6.4 ps
closure32-run7,working tree before 793bb7e,lanecodec,ECO,10.5,,10.2,,,,a delay cell on a setup path's trunk moves in front of the endpoints that need it (at most 4)
closure32-run8,793bb7e,lanecodec,ECO,18.0,,10.2,,,,as run 7 with at most 10 endpoints; sign-off slack +15.6 / +6.4 ps
release32,2454cbb,lanecodec_chan,final,39.9,,8.4,,,3097.2,release 3.2's release run; SIGNOFF PASS (27 checks); DEF and LEF byte for byte release 3.1's
release32,2454cbb,lanecodec,final,15.6,,6.4,,,6672.4,release 3.2's release run; SIGNOFF PASS (29 checks; goals 6 of 6); every project measurement passed; make signoff exit 0
eco3-attempt1,working tree before 917fc0a,lanecodec_chan,metal ECO,-26.8,-26.8,8.7,,4175,3097.2,inverters at the D pins of group0_crc; the trees' last full adders drove the spares' wire (bit 0 -26.8 ps; bit 4 +2.5 ps); the router's 4175 violations lay between held port wires and the blockages of the view's open area
eco3-attempt2,working tree before 917fc0a,lanecodec_chan,metal ECO,30.4,0,8.7,,0,3097.2,each transmit bit a change of its own; two changes edited one net and left an inverter driving nothing
eco3-attempt3,working tree before 917fc0a,lanecodec_chan,metal ECO,30.7,0,8.7,,0,3097.2,check-eco-function: group0_crc[5] and [7] differ; spare reach 21.2 um against 18; LEF differs in the supply pins' order
eco3-attempt4,917fc0a,lanecodec_chan,metal ECO,30.7,0,8.7,,0,3097.2,12 inverters in 12 clusters; every measurement passed; sign-off test +39.8 / +8.4 ps
release33,435b91a,lanecodec_chan_eco3,final,39.8,,8.4,,,3097.2,release 3.3's release run; ECO 3 in metal on release 3.2's partition (12 spares; 36 nets); SIGNOFF PASS (28 checks; 29 with --release at db40c5b); LEF byte for byte release 3.2's
release33,435b91a,lanecodec_eco3,final,15.6,,6.4,,,6672.4,release 3.3's release run; release 3.2's top (DEF byte for byte) over the ECO'd partition; SIGNOFF PASS (30 checks; 31 with --release at db40c5b); every project measurement passed; make signoff exit 0
trial40,30bf34b,lanecodec_chan,final,36.8,,8.9,,,3128.3,first run of the 4.0 sources; SIGNOFF FAIL on electrical: ten SE pins of u_cfg_sync at 351 ps of slew behind one INVx1 of the scan_en tree
trial40,30bf34b,lanecodec,final,-4.0,,6.7,,,6683.5,SIGNOFF FAIL on slack: sch_wrp3_ready to u_replay3's tag SRAM enable through a delay cell on the trunk; the flow's ECO ended at +2.5 ps
trial40b,1ef3b5d,lanecodec_chan,final,36.8,,9.7,,,3147.2,electrical failed as before: the routed repair of slew saw no slew on case-analysis nets
trial40b,1ef3b5d,lanecodec,final,12.3,,5.2,,,6645.7,hold repair with 18 ps of setup margin; every top check passed; levels failed on the partition
release40,3dc1acb,lanecodec_chan,final,36.8,,9.7,,,3147.3,slew repair with the case analysis off; SIGNOFF PASS (27 checks); figures not committed
release40,3dc1acb,lanecodec,final,1.3,,7.3,,,6687.2,SIGNOFF FAIL on goals: sch_rrq0_ready to u_rd_out0's clock gate enables (+1.3 ps); every other check passed
release40b,514ee48,lanecodec,eco,6.1,,10.1,,,,SLVT strong port buffers alone; stopped after the flow's routed ECO ended at +6.1 ps (u_rd_out1.fifo_count and u_rd_out0's gate enables)
release40c,f57aeb6,lanecodec_chan,final,36.8,,9.7,,,3147.3,release 4.0's release run; SIGNOFF PASS (27 checks); DEF byte for byte release40's
release40c,f57aeb6,lanecodec,final,21.2,,5.8,,,6710.2,release 4.0's release run; SLVT clock gates and port buffers; SIGNOFF PASS (29 checks; goals 6 of 6); every project measurement passed; make signoff exit 0
