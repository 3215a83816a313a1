run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
probe_rotated_bank,9a7a20f,detailed route (gate failed),no timed path,no timed path,no timed path,not reported,1111,2751.9 (one macro),flat bank: router violations at every M4 pin
ll_port_trial,aa12723,global placement,-0.234,-71.960,+0.009 (ideal clocks),0 (global route in the report),not routed,9302.9,57725 cells; 53.4% utilization
stadel_ll_trial,aa12723,global placement,-0.110,-0.274,+0.006 (ideal clocks),0 (global route outside the flow),not routed,7168 own cells,stand-in partition abstract; 40.1% utilization
ll_port_route_dryrun,87c6b37 (working tree),final DEF and GDS; abstract and three timing views,+0.007,0.000,+0.005 (FF),0,0 (router),10233.7,63473 cells; hold buffers 1.64%; CORE_CLK insertion 187.0 ps routed; RTL under rework
stadel_ll_place_routed_abstract,f7df57f,global placement,-1.740,-12202.5,-0.020 (ideal clocks),not run,not routed,10378.9 own cells,routed partition abstract; 42.6% utilization
ll_port_routed,f7df57f,final DEF and GDS; abstract and three timing views,+0.0146 (SS routed),0.000,+0.005 (FF routed),0,0 (router),10004.4,61722 cells; 53.8%; hold buffers 1.21%; CORE_CLK insertion 186.5 ps; SLVT 6.9%
stadel_ll_place_scan,11c4fae,global placement,-0.026,-0.026,-0.007 (ideal clocks),not run,not routed,12225.9 own cells,test clock mux from fixed cells; reset pin at the clock root; top scan flops; 43.0% utilization
ll_port_routed_stitched,5b38469 (working tree),final DEF and GDS; abstract and three timing views,+0.016 (SS routed),0.000,+0.011 (FF routed),0,0 (router),10382.4,66798 cells; stitched 50 chains; hold buffers 4.31%; CORE_CLK insertion 188.9 ps; SLVT 7.1%
stadel_ll_routed,5b38469 (working tree),final DEF and GDS,-0.057 (SS flat),-23.97,-0.035 (FF flat),0,0 (router),14312.2 own cells,hand-built trunk; CORE_CLK insertion 723.7 ps; skew 89.3 ps; hold buffers 12.51%; 43.2% utilization
stadel_ll_rebuilt_9400e10,9400e10,final DEF and GDS,-4.947 (SS flat),-154.3,-0.552 (FF flat),0,0 (router),14106.1 own cells,previous flow rebuilt; chain inputs timed against one core period; CORE_CLK insertion 725.2 ps; hold buffers 11.34% without fast-corner repair after the tree
ll_port_routed_repair,e04f351,final DEF and GDS; abstract and three timing views,+0.0231 (SS routed),0.000,+0.0112 (FF routed),0,0 (router),10532.8,67795 cells; repair at SS and FF and on extracted routes; hold buffers 6.03%; CORE_CLK insertion 184.0 ps; SLVT 9.5%; 56.4% utilization
stadel_ll_routed_trunk,9e5235f,final DEF and GDS,-0.0094 (SS flat),-0.0094,-0.023 (FF flat),0,0 (router),14463.6 own cells,inverter trunk on the 0.16 um rule; chain outputs beside their partitions; CORE_CLK insertion 624.3 ps; hold buffers 17.91%
stadel_ll_hold_margin_10,9e5235f (working tree),detailed route (gate failed),-0.021 (extracted routes),-1.377,-0.023 (extracted routes),0,1 (router),not finished,hold margin 10 ps and delay cells at the route stage; one spacing violation left after the repair on extracted routes; not kept
stadel_ll_gr_hold_trial,f58a62f (working tree),final DEF and GDS,-0.0524 (SS flat),-1.025,-0.034 (FF flat),0,0 (router),13931.5 own cells,tree-stage hold on global routes on the earlier partition; hold buffers 13.04%; flat shift hold -38.8 ps at FF
stadel_ll_routed_gr_hold,e04f351,final DEF and GDS,-0.0135 (SS flat),-2.374,-0.0187 (FF flat),0,0 (router),13912.2 own cells,tree-stage hold on global routes; CORE_CLK insertion 621.3 ps; skew 97.2 ps; hold buffers 13.20%; SLVT 7.9%; 43.1% utilization
ll_port_pcs_tx_hold_trial,dbcf3d4,final DEF and GDS; abstract and three timing views,+0.0059 (SS routed),0.000,+0.0121 (FF routed),0,0 (router),10592.1,pcs_tx_ready hold budget -80 ps: the pin's fast hold fell from 65.1 to -2.0 ps but its slow setup rose from 225 to 275 ps; reverted
stadel_ll_pcs_tx_hold_trial,dbcf3d4,detailed route (gate failed),-0.110 (extracted routes),-117.1,+0.0167 (extracted routes),0,1 (router),not finished,top on the trial partition: setup -139.7 ps on pcs_tx_ready at global route; not kept
stadel_ll_shift_false_path,59ca912,final DEF and GDS,-0.0087 (SS flat),-0.506,-0.0216 (FF flat),0,0 (router),13790.4 own cells,false path to the partitions' functional inputs in shift mode; CORE_CLK insertion 621.5 ps; skew 92.9 ps; RING_CLK skew 105.5 ps; hold buffers 12.48%; old RTL
ll_port_status_fix,a6e7122,final DEF and GDS; abstract and three timing views,+0.0192 (SS routed),0.000,+0.0144 (FF routed),0,0 (router),10671.1,68914 cells; status bit fix; shift-mode repair on extracted routes; hold buffers 6.73%; CORE_CLK insertion 182.8 ps; SLVT 10.7%; 56.8% utilization; SIGNOFF PASS
stadel_ll_status_fix_first,f1d3402,final DEF and GDS,-0.0833 (SS flat),-74.67,-0.0488 (FF flat),0,0 (router),14095.7 own cells,one gated branch left 51.5 ps late; CORE_CLK insertion 678.2 ps; skew 141.1 ps; hold buffers 16.25%; not kept
stadel_ll_status_fix,ec95712,final DEF and GDS,-0.0437 (SS flat),-12.83,-0.0276 (FF flat),0,0 (router),14331.2 own cells,CORE_CLK insertion 641.9 ps; skew 108.6 ps; hold buffers 15.85%; SLVT 7.4%; 43.3% utilization; whole sign-off run
stadel_ll_signoff_ec95712,ec95712,whole sign-off run killed by the machine's memory in its routing check,-0.0687 (SS sign-off func; other corners unfinished),not reported,-0.0288 (TT sign-off func),0,not reached,14331.2 own cells,passed lock size structure design bench coverage gatesim mutants; equiv and rtl open (listed); crossings failed (entries added since)
ll_port_signoff_a6e7122,a6e7122,whole sign-off run: SIGNOFF PASS,+0.0263 (sign-off; every mode and corner),0.000,+0.0118 (sign-off; every mode and corner),0,0 (DRC on 44 windows),10671.1,26 checks passed; 26.2 mW; rebuilt netlist and DEF at ec95712 identical
stadel_ll_signoff_35c0213,ec95712,whole sign-off run stopped after 45 minutes,not reached,not reached,not reached,0,not reached,14331.2 own cells,restarted on the layout of commit 05c45a8; had passed lock size structure design bench gatesim; equiv and rtl open on the chain inputs (held since)
stadel_ll_repeater_cells,05c45a8,final DEF and GDS,-0.0338 (SS flat),-11.56,-0.0283 (FF flat),0,0 (router),14465.8 own cells,delay cells freed for hold repair alone; CORE_CLK insertion 626.7 ps; skew 108.6 ps; hold buffers 16.27%; SLVT 5.3%; 43.3% utilization
stadel_ll_trunk_rule_trial,9af23cd,tree stage (stopped),not routed,not routed,-0.0446 (tree stage; global routes),not routed,not routed,not reported,trunk's wide rule on M4 and M5 too: column taps 432 to 641 ps at SS; 33730 hold buffers in the tree stage; reverted in 533eaf4
stadel_ll_trunk_first,43d0f09,final DEF and GDS,-0.0099 (SS flat),-2.64,-0.0163 (FF flat),0,0 (router),14838.1 own cells,trunk routed alone before hold repair; column taps 452 to 494 ps at SS; CORE_CLK insertion 628.2 ps; skew 93.5 ps; RING_CLK skew 106.1 ps; hold buffers 19.04%; SLVT 8.4%; 43.4% utilization
stadel_ll_signoff_fb4ecaf,05c45a8,whole sign-off run ended by a full disk after 40 minutes,not reached,not reached,not reached,0,not reached,14465.8 own cells,passed lock size structure design equiv rtl crossings bench coverage; mutants errored (no space left on device); restarted on the layout of commit 43d0f09
stadel_ll_signoff_43d0f09,43d0f09,whole sign-off run stopped after 230 minutes in its drc check (353 of 1028 windows),-0.0179 (SS sign-off func; partitions by their views),-1.775,-0.0645 (FF sign-off func),0,not finished,14838.1 own cells,passed 16 checks up to corners; electrical failed on 4 unbuffered ports; slack failed (pcs_tx_ready hold and crossbar inputs setup); ir routing lvs drc and the timing audits unfinished
stadel_ll_port_buffers_held,6a45907 with the trunk fix and port buffers held from repair (not committed),final DEF and GDS,-0.1941 (SS flow extraction),-8.064,+0.0053 (flow extraction),0,0 (router),not measured,port buffers held from repair could not be sized; hold repair put two delay cells ahead of pcs4_tx_ready's buffer; dropped
stadel_ll_strap_clear,d66a775,final DEF and GDS,-0.0261 (SS flat),-2.81,-0.0210 (FF flat),0,0 (router),14612.5 own cells,trunk cells clear of the M7 straps (no wide rule given up; taps 443.7 to 470.5 ps); 14 ports buffered again; CORE_CLK insertion 651.0 ps; skew 112.7 ps; RING_CLK skew 103.0 ps; hold buffers 18.07%
stadel_ll_clock_buffers,a6f617c,final DEF and GDS,-0.0168 (SS flat),-9.67,-0.0116 (FF flat),0,0 (router),14898.4 own cells,BUFx4 left out of the clock buffers; CORE_CLK insertion 609.3 ps; skew 83.5 ps; RING_CLK skew 64.9 ps; bank clocks 15.3 ps off; hold buffers 19.73%; SLVT 7.4%; 43.4% utilization; no wire loop
stadel_ll_trunk_guides,174ea34 with every other net's guides dropped before the trunk stage's detailed route (not committed),hold stage (stopped),not routed,not routed,not routed,0,not routed,not measured,no guide was stored on any other net (0 dropped); the trunk stage's detailed route still laid 2.08 m of wire and the column taps were those of stadel_ll_clock_buffers; stopped and dropped
stadel_ll_signoff_6a45907,43d0f09 (checkout 6a45907),whole sign-off run stopped after 245 minutes in its timing audits,-0.0179 (SS sign-off func; partitions by their views),-1.775,-0.0645 (FF sign-off func),0,42 routing markers in 6 of the routing check's strips,14838.1 own cells,passed 20 checks (drc lvs and ir at 1.65% each rail among them); electrical failed on 4 unbuffered ports; slack failed (pcs_tx_ready hold and crossbar inputs setup); routing clocks sdc constrained exceptions levels goals faults record unfinished
stadel_ll_routing_a6f617c,a6f617c,sign-off routing check alone (--only routing) stopped after 65 minutes in its second pass,not timed,not timed,not timed,0,86 routing markers in the first pass of 15 strips over the whole die,14898.4 own cells,router reports none; 48 end-of-line keep-out 18 metal spacing 11 minimum width 5 end-of-line spacing 4 corner spacing; second pass found 45 more in 10 strips; no verdict
stadel_ll_early_a6f617c,a6f617c stitched placement (checkout a11fd9c),sign-off early run (sdc constrained exceptions),not timed (ideal clocks),not timed,not timed,0,not routed,not measured,constrained failed 2 of 19 items: the receive chains' inputs into u_port<p>/scan_in[47:48] had no bound in func (a false path overrode it) and the ten reset inputs had no input delay in shift
stadel_ll_early_801ca6f,a6f617c stitched placement with the constraints of 801ca6f,sign-off early run (sdc constrained exceptions),not timed (ideal clocks),not timed,not timed,0,not routed,not measured,sdc 30 of 30; constrained 19 of 19; exceptions 3 of 3
ll_port_ready_path,69ba060,partition final and views (six trials),+0.0022 (SS flow),0,+0.0104 (FF flow),0,0 (router),10872.2,budgets 560/-30 ps on pcs_tx_ready and the ready's one selection before the transmit registers; view setup at the pin 94 to 169 ps at SS (was 210 to 285) and hold 14 to 62 ps at FF (was 28 to 84); 71079 cells; hold buffers 6.53%
stadel_ll_ready_path,69ba060,final DEF and GDS,-0.0008 (SS flat),-0.0142,+0.0015 (FF flat),0,0 (router),13735.6 own cells,flat func hold met; shift hold -15.5 ps at SS and -2.3 ps at FF (repaired on global routes only); hold buffers 12.24%; CORE_CLK skew 72.9 ps; insertion 609.6 ps; bank clocks 23.0 ps off
stadel_ll_routed_margins,5a172f3 (content; built before its comment),final DEF and GDS,-0.0003 (SS flat; one endpoint),-0.0003,+0.0150 (FF flat),0,0 (router),13752.2 own cells,routed repair keeps 12 ps of setup and repairs shift hold; flat shift hold +5.3 ps FF and +3.0 ps SS; hold buffers 12.34%; 113934 cells; CORE_CLK skew 72.9 ps; insertion 609.6 ps; bank clocks 23.0 ps off; not judged by the sign-off command
ll_port_signoff_5a172f3,69ba060 RTL (layout from the content of 5a172f3),whole sign-off run (without --record),+0.0006 (sign-off every mode and corner),0,passes,0,drc pass (45 of 224 windows; 21069 markers in 12 rules not judged),10872.2,SIGNOFF FAIL on record alone: runs/signoff.csv holds the previous design's figures (55506 synthesized cells against 54013; setup 0.6 ps against 26.3 ps); 26 checks passed
stadel_ll_early_routed_margins,5a172f3 stitched placement,sign-off early run (sdc constrained exceptions),not timed (ideal clocks),not timed,not timed,0,not routed,not measured,sdc 30 of 30; constrained 19 of 19; exceptions 3 of 3
ll_port_record,3e1dad2 (layout from the content of 5a172f3),whole sign-off run with --record,+0.0006 (sign-off every mode and corner),0,+0.0096,0,drc pass (45 of 224 windows; 21069 markers in 12 rules not judged),10872.2,wrote the current figures to runs/signoff.csv; SIGNOFF FAIL on record alone because the pending row for the stale figures had nothing left under it
ll_port_signoff_952b1cb,952b1cb (layout from the content of 5a172f3),whole sign-off run,+0.0006 (sign-off every mode and corner),0,+0.0096,0,drc pass (45 of 224 windows; 21069 markers in 12 rules not judged),10872.2,SIGNOFF PASS: 27 checks passed; 26.5 mW; IR 0.39%; 55506 synthesized cells; 71079 placed cells
extraction_probe_5a172f3,layouts of ll_port_ready_path and stadel_ll_routed_margins,extraction probe (no layout change),-0.0467 (SS flat on sign-off parasitics),-16.1227,-0.0143 (FF flat on sign-off parasitics),0,not judged,13752.2 own cells (top),openroad with the kit's via resistances equals sign-off's parasitics net for net; the layout tool's extraction ignores cut resistances and read the top's 0.16 um trunk at a fifth of sign-off's resistance; flat func setup -0.3 ps on the flow's extraction against -46.7 ps on sign-off's
stadel_ll_wide_trunk,247849b with the trunk at 0.16 um (trial; stopped after its repair stage),repair on sign-off parasitics,-0.0162 (SS views on sign-off parasitics),-10.1784,-0.0151 (FF),0,0 (router),not measured,same flow as stadel_ll_signoff_parasitics but the plan's wide trunk; hold -29.4 ps on 1662 endpoints before the repair stage; trial dropped
stadel_ll_signoff_parasitics,247849b,final DEF and GDS,-0.0150 (SS views; constraints read before parasitics),-0.1803,+0.0005 (FF),0,0 (router),15547.8 own cells,minimum-width trunk and one repair round on sign-off parasitics; insertion 689.2 ps; hold buffers 22.86%; 136480 cells; bank clocks 36.3 ps off; CORE_CLK skew 74.9 ps
stadel_ll_slack_247849b,247849b,sign-off --only slack electrical (stopped after 4 of 6 timing sessions),+0.0061 (sign-off func SS),0,-0.0083 (sign-off func FF; 453 endpoints),0,not judged,15547.8 own cells,func TT passes; shift SS passes (hold +3.2 ps); shift TT and FF and electrical not judged; no report written
stadel_ll_spef_first,526d6d2,final DEF and GDS,-0.0220 (SS views in the repair stage; 28 endpoints),-0.1928,+0.0000 (FF in the repair stage),0,0 (router),15783.1 own cells,repair stage reads parasitics before constraints; flat func setup -42.6 ps and flat shift hold -14.1 ps at FF from scan_in ports (mean over the whole hierarchy); insertion 689.0 ps; hold buffers 24.02%; 139269 cells
stadel_ll_slack_526d6d2,526d6d2,sign-off --only slack electrical (stopped after the functional mode),-0.0191 (sign-off func SS; 27 endpoints),-0.1497,-0.0018 (sign-off func FF; 2 endpoints),0,not judged,15783.1 own cells,func TT passes; outputs pass; shift and electrical not judged; no report written
stadel_ll_two_rounds,8155ff5,final DEF and GDS,-0.0179 (SS views in the second repair round; 12 endpoints),-0.0558,+0.0012 (FF in the second round),0,0 (router),15881.7 own cells,second repair round on the first round's extraction; flat func setup -42.9 ps at SS (mean over the whole hierarchy) and hold +10.6 ps at FF; flat shift hold -14.1 ps at FF on 7 endpoints from scan_in ports; insertion 688.9 ps; hold buffers 24.39%; 140286 cells; bank clocks 36.4 ps off
stadel_ll_slack_8155ff5,8155ff5,sign-off --only slack electrical,-0.0210 (sign-off func SS; 34 endpoints),-0.1076,-0.0026 (sign-off shift FF; 1 endpoint; func FF -0.0001 on 1),0,not judged,15881.7 own cells,SIGNOFF FAIL: slack open on its rows; electrical fails port_buffers on CORE_RST_N; func TT and shift SS and TT pass
stadel_ll_rest_8155ff5,8155ff5,sign-off --only the other layout checks but drc and routing (stopped after 56 minutes),not timed,not timed,not timed,0,not judged,15881.7 own cells,lock size structure design equiv rtl crossings placement grid pass; macros power ir lvs corners parasitics unfinished; no report written
stadel_ll_schedule_split,7a9b0ac (earlier draft),clock tree (stopped),not timed,not timed,not timed,not reached,not reached,not reached,crossbar capture group by copied leaf buffers moved up once: offsets -58.8 to +42.7 ps (mean +0.7) against -50 ps
stadel_ll_schedule_passes,7a9b0ac (earlier draft),repair on sign-off parasitics round 1 (stopped),-0.0343 (repair timer SS+FF; 1256 endpoints),-22.5869,-0.0006 (repair timer),0,not reached,not reached,copied leaf buffers moved up in three passes: offsets -85.0 to +18.9 ps (mean -22.4)
stadel_ll_schedule_tap_root,7a9b0ac (earlier draft),clock tree (stopped),not timed,not timed,not timed,not reached,not reached,not reached,group tree rooted on the tap net became a sink of the column tree: offsets +114.0 to +160.4 ps
stadel_ll_capture_schedule,5e04353,final DEF and GDS,-0.0205 (sign-off timer probe func SS; 16 endpoints),-0.1267,+0.0023 (sign-off timer probe func FF),0,0 (router),15656.8 own cells,group on its own trees: offsets -66.4 to -38.7 ps (mean -50.8); shift hold +15.0 ps SS and +4.8 ps FF; flat func setup -51.3 ps at SS (8229 endpoints) and hold +5.1 ps at FF; insertion 710.0 ps; hold buffers 22.17%; SLVT 12.37%; 136558 cells; bank clocks 31.2 ps off
stadel_ll_corner_rounds,5e04353 (earlier draft of the repair),final DEF and GDS,-0.0861 (sign-off timer probe func SS; 1985 endpoints),-57.2209,+0.0049 (sign-off timer probe func FF),0,0 (router),not measured,repair rounds one corner a session (hold FF / setup SS with SLVT swap / hold FF) on the layout of run stadel_ll_capture_schedule: dropped
stadel_ll_capture_request,5e04353 with the group widened to u_rbuf*.request_*,final DEF and GDS,-0.0210 (sign-off timer probe func SS; 180 endpoints),-1.0674,-0.0001 (sign-off timer probe func FF; 1 endpoint),0,0 (router),not measured,read request registers added to the group: outputs of port 6 fail; dropped
stadel_ll_slack_5e04353,5e04353,sign-off --only slack electrical,-0.0205 (sign-off func SS; 13 endpoints; outputs -0.0089 on 3),-0.1162,+0.0023 (sign-off func FF; shift FF +0.0048),0,not judged,15656.8 own cells,SIGNOFF FAIL: setup and output setup at SS open; every hold check passes; electrical passes
stadel_ll_rest_5e04353,5e04353,sign-off --only macros power ir lvs corners parasitics grid placement (stopped after 14 minutes),not timed,not timed,not timed,0,not judged,15656.8 own cells,stopped with 3 GB of memory left beside the timing run; no check finished
stadel_ll_rest5_5e04353,5e04353,sign-off --only macros power ir lvs corners parasitics grid placement alone (stopped after 22 minutes),not timed,not timed,not timed,0,not judged,15656.8 own cells,stopped with 3 GB of memory left (the command at 30 GB and the grid check's tool at 15 GB); no check finished
ll_port_defects,f1c06ec,partition final and views,+0.0138 (sign-off every mode and corner),0,+0.0061 (sign-off),0,0 (router),10863.3,seven defects mended; 70650 cells; hold buffers 6.19%; SLVT 10.3%; insertion 176.5 ps; utilization 56.6%; placed -29.0 ps
ll_port_signoff_f1c06ec,f1c06ec,whole sign-off run with --record,+0.0138 (sign-off every mode and corner),0,+0.0061,0,drc pass (markers in 12 rules not judged),10863.3,SIGNOFF PASS: 26 checks passed; 26.6 mW; IR 0.34%; 55357 synthesized cells; mutants 28 of 30 and 20 of 20; bench on the whole chip's RTL of f1c06ec
stadel_ll_forward,f1c06ec (buffer read forwarding the held word),global route (stopped),-0.3736 (layout tool after repair),-333.8325,not timed,0,not reached,not measured,holding flag's 776 loads strung on 286 buffers in series by placement; -340.5 ps at placement; dropped
stadel_ll_defects,421bd3b,final DEF and GDS and views,-0.0183 (sign-off func SS; 14 endpoints),-0.0896,+0.0009 (sign-off func FF),0,0 (router),16475.6 own cells,143199 cells; SLVT 29.69%; hold buffers 25.79%; insertion 721.2 ps; skew 90.5 ps; bank clocks 44.4 ps off; capture group 17.0 ps off; flat func setup -40.8 ps at SS and hold +8.1 ps at FF; top placed +2.6 ps
stadel_ll_slack_421bd3b,421bd3b,sign-off --only slack electrical,-0.0183 (sign-off func SS; 14 endpoints; outputs +0.0302),-0.0896,+0.0009 (sign-off func FF; shift FF +0.0069),0,not judged,16475.6 own cells,SIGNOFF FAIL: setup at SS and slew at the RING_CLK root mux selects (416.8 ps against 320 ps); every hold and output check passes; 80 minutes
stadel_ll_drain,69959c8,final DEF and GDS and views,-0.0346 (sign-off func SS; 25 endpoints; run stopped after that corner),-0.2718,not judged (sign-off stopped),0,0 (router),16457.0 own cells,registered drain of a held head word: SLVT 13.25%; hold buffers 23.09%; flat func setup -77.8 ps at SS and flat hold -28.0 ps at FF on 1131 endpoints; bank clocks 67.0 ps off; taken back
stadel_ll_rest_421bd3b,421bd3b,sign-off --only lvs ir power alone (killed),not timed,not timed,not timed,0,not judged,16475.6 own cells,killed by the kernel out of memory after 31 minutes with the command's own process at 49 GB; no check finished
stadel_ll_outputs_frozen,working tree before d9da745 (first version of the output timing),first repair on sign-off parasitics (stopped),-0.4346 (layout tool on sign-off parasitics; 5592 endpoints),-1000.0422,-0.0359 (FF; 915 endpoints),0,0 (router),not measured,outputs timed from clock arrivals read before the clock wires had parasitics (251.3 ps at SS against about 660 routed); stopped
stadel_ll_outputs_narrow,working tree before d9da745 (outputs timed from the reference picked before the wires had parasitics),second repair on sign-off parasitics (stopped),-0.3158 (layout tool on sign-off parasitics; 1642 outputs),-447.9137,-0.0232 (FF; 42 endpoints),0,0 (router),not measured,the hold repairs padded outputs for variation (13128 buffers in the first round's shift-mode pass alone); stopped
stadel_ll_outputs,d9da745,final DEF and GDS,-0.0000 (second repair round's own estimate),0.0000,-0.0248 (FF; 32 endpoints; second repair round's own estimate),0,0 (router),12779.0 own cells,100939 cells; SLVT 3.42%; hold buffers 6.78%; insertion 720.2 ps; skew 92.0 ps; bank clocks 47.5 ps off; flat func setup -25.6 ps at SS (3013) and flat hold -12.8 ps at FF (26): read request and pcs_tx_ready windows too narrow
stadel_ll_requests,9bb354e,final DEF and GDS,-0.0133 (flow's timer on final parasitics with outputs as sign-off; 34 endpoints),-0.0358,+0.0003 (FF),0,0 (router),13254.6 own cells,104853 cells; SLVT 2.81%; hold buffers 8.44%; insertion 725.8 ps; skew 88.9 ps; bank clocks 39.1 ps off; capture group 23.0 ps off; flat func setup -37.2 ps at SS (3890) and hold +11.7 ps at FF
stadel_ll_pins,eef9f16,final DEF and GDS,-0.0076 (flow's timer on final parasitics with outputs as sign-off; 3 endpoints),-0.0110,-0.0006 (FF; 2 endpoints),0,0 (router),13212.4 own cells,104149 cells; SLVT 2.71%; hold buffers 8.02%; insertion 710.1 ps; skew 71.5 ps; bank clocks 42.2 ps off; capture group 18.7 ps off; flat func setup -31.0 ps at SS (2987) and hold +10.8 ps at FF
stadel_ll_third_eco,a12d3b1,final DEF and GDS and views,-0.0079 (flow's timer on final parasitics with outputs as sign-off; 47 endpoints),-0.0364,+0.0006 (FF),0,0 (router),13214.8 own cells,104160 cells; SLVT 2.71%; hold buffers 8.03%; insertion 710.1 ps; skew 71.5 ps; bank clocks 42.2 ps off; capture group 18.7 ps off; flat func setup -31.9 ps at SS (3333) and hold +12.5 ps at FF; flat shift hold +24.8 ps (SS) and +7.9 ps (FF); scan shift (64 chains) and four-state reset simulations pass
stadel_ll_slack_a12d3b1,a12d3b1,sign-off --only slack electrical,-0.0077 (sign-off func SS; 39 endpoints; outputs +0.1089),-0.0296,+0.0013 (sign-off func FF; shift FF +0.0079),0,not judged,13214.8 own cells,SIGNOFF FAIL: setup at SS on 39 endpoints (pcs0 and pcs2 tx_ready; read requests and capture-group inputs within 2.2 ps) and the electrical check's stale pending row; every hold and output check passes and every pin meets its slew limit; 66 minutes
stadel_ll_lvs_a12d3b1,a12d3b1,sign-off --only lvs,not timed,not timed,not timed,0,not judged,13214.8 own cells,PASS lvs: 7 of 7 items (metal and vias traced to the cells' pins; the banks as LEF black boxes; the partitions traced to their pins); 24 minutes with the command's own process at about 24 GB
stadel_ll_ir_a12d3b1,a12d3b1,sign-off --only ir (stopped),not timed,not timed,not timed,0,not judged,13214.8 own cells,stopped by the session's own 25-minute limit while the command was still preparing the switching activity from gate-level simulation; no check finished
stadel_ll_clock_eco,3e65d34,final DEF and GDS and views,+0.0035 (flow's timer on final parasitics with outputs as sign-off; one corner a session),0.0000,-0.0000 (FF; 1 endpoint short by less than 0.005 ps),0,0 (router),13276.8 own cells,104545 cells; SLVT 2.74%; hold buffers 8.11%; insertion 689.3 ps; skew 49.8 ps; bank clocks 14.1 ps off; capture group 14.8 ps off; flat func setup -11.7 ps at SS (1531) and hold +8.9 ps at FF; flat shift hold +24.4 ps (SS) and +7.6 ps (FF); scan shift (64 chains) and four-state reset simulations pass; from 9_eco of stadel_ll_third_eco through the clock repair (10_clock) the fourth repair round (11_eco) and threshold swaps (12_trim)
stadel_ll_slack_3e65d34,3e65d34,sign-off --only slack electrical,+0.0025 (sign-off func SS; outputs +0.1154),0.0000,+0.0005 (sign-off func FF; shift FF +0.0076),0,not judged,13276.8 own cells,SIGNOFF FAIL only on the pending row of the setup miss that the layout closed (remove the row; removed); every timing item and all 13 electrical items pass; 71 minutes of checks
stadel_ll_lvs_3e65d34,3e65d34,sign-off --only lvs,not timed,not timed,not timed,0,not judged,13276.8 own cells,PASS lvs: 7 of 7 items (metal and vias traced to the cells' pins; the banks as LEF black boxes; the partitions traced to their pins); 26 minutes
stadel_ll_slack_d3cb01e,d3cb01e,sign-off --only slack electrical (layout of 3e65d34),+0.0025 (sign-off func SS; outputs +0.1154),0.0000,+0.0005 (sign-off func FF; shift FF +0.0076),0,not judged,13276.8 own cells,PASS slack (36 of 36) and PASS electrical (13 of 13) with the pending row of the closed setup miss removed; 76 minutes of checks
stadel_ll_routing_f6ab2cb,f6ab2cb,sign-off --only routing (layout of 3e65d34),not timed,not timed,not timed,0,0 (sign-off routing check),13276.8 own cells,PASS routing: 5 of 5 items (0 rule violations; 0 of 124537 signal nets open; 0 shorts; 0 nets above M7; 2.09 m of wire); its strip reports listed 91 markers in the first pass of 15 strips and 33 in the second and its violation list is empty; 110 minutes
stadel_ll_rest_f6ab2cb,f6ab2cb,sign-off --only size structure equiv rtl crossings placement macros grid antenna corners parasitics (layout of 3e65d34),not timed,not timed,not timed,0,not judged,13276.8 own cells,PASS size structure equiv rtl crossings placement macros grid corners and parasitics (10 checks); antenna N/A (the kit has no antenna rules); 39610 synthesized cells; 104545 placed cells; 128 minutes
stadel_ll_ir_ff7b871,ff7b871,sign-off --only power ir (layout of 3e65d34) stopped after 77 minutes during ir on VSS,not timed,not timed,not timed,0,not judged,13276.8 own cells,PASS power (13 of 13) on the console; ir analysed VDD (0.78% worst drop and 0.122 W in its log) and was stopped on VSS to land within the session; no report written and no ir verdict
ll_port_rebuild_c4fd27b,c4fd27b,partition final and views from an empty build folder (eight threads),not timed,not timed,not timed,0,0 (router),10863.3,first build after the skew schedule's comma was removed; 70650 cells; utilization 56.6%; CORE_CLK insertion 176.5 ps; skew 18.1 ps; hold buffers 6.19%; SLVT 10.3%: the figures of ll_port_defects
stadel_ll_rebuild_c4fd27b,c4fd27b,top final and views from an empty build folder (eight threads; about 83 minutes),-0.0117 (SS flat func on the flow's final extraction),not timed,+0.0089 (FF flat func),0,0 (router),13276.8 own cells,make checks-top gives every figure of stadel_ll_clock_eco: 104545 cells; SLVT 2.74%; hold buffers 8.11%; utilization 43.07%; insertion 689.3 ps; skew 49.8 ps; flat func SS -11.7 ps on 1531 ends
ll_port_signoff_36e62b7,36e62b7 (layout of ll_port_rebuild_c4fd27b),whole sign-off run,+0.0138 (sign-off every mode and corner),0,+0.0061,0,drc pass (19668 markers in 12 rules not judged),10863.3,SIGNOFF PASS: 27 checks passed; 26.6 mW; IR 0.34%; 55357 synthesized cells; mutants 28 of 30 (survivor 0 on rx_lanes.sv line 507 and survivor 29) and 20 of 20; bench 46 s; record 38 of 38 against runs/signoff.csv
ll_port_signoff_f15125a,f15125a (layout of ll_port_rebuild_c4fd27b),whole sign-off run,+0.0138 (sign-off every mode and corner),0,+0.0061,0,drc pass (19668 markers in 12 rules not judged),10863.3,SIGNOFF PASS: 27 checks passed; 26.6 mW; IR 0.34%; 55357 synthesized cells; mutants 29 of 30 (survivor 29 on rx_link.sv line 72) and 20 of 20; bench 44 s; record 38 of 38 against runs/signoff.csv
