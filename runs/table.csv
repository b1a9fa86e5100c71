run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,flops,buffers,record
bank-synth-1,hfc_bank,synthesis,-22.6,,,,,8395,19344,4309,12,hfc_bank_synthesis.rst
bank-place-1,hfc_bank,detailed placement,74.5,0.0,-10.6,0.100,,9023,,,,placement.rst
top-synth-1,himachal_fc,synthesis,-118.2,-37819.5,,,,8354,58685,11353,183,himachal_fc_synthesis.rst
top-place-0,himachal_fc,detailed placement,-156.3,,-4.2,0.198,,135459,,,,placement.rst
top-place-1,himachal_fc,detailed placement,-12.7,-101.2,11.7,0.099,,141765,,,,placement.rst
bank-synth-2,hfc_bank,synthesis,-44.2,-304.8,,,,8495,20071,4452,12,hfc_bank_synthesis.rst
bank-place-2,hfc_bank,detailed placement,86.0,0.0,-10.6,0.099,,9168,,,,placement.rst
top-place-2,himachal_fc,detailed placement,-44.8,-13534.8,3.9,,,,,,,placement.rst
top-synth-3,himachal_fc,synthesis,-149.3,,,,,9550,67461,12715,,himachal_fc_scan_chains.rst
top-place-3,himachal_fc,global placement (scan stitch stopped),,,,,,,,,,himachal_fc_scan_chains.rst
bank-route-1,hfc_bank,sign-off timing of the first routed layout (electrical failed),39.9,0.0,13.0,0,0,9378,23801,4452,,hfc_bank_routing.rst
bank-route-2,hfc_bank,whole sign-off (ir failed),45.3,0.0,9.2,0,0,9379,23785,4452,,hfc_bank_routing.rst
bank-cts-3,hfc_bank,clock tree,43.8,0.0,10.0,,,9313,,4452,,hfc_bank_routing.rst
bank-grt-3,hfc_bank,global route,24.8,0.0,10.0,0,,9343,,4452,,hfc_bank_routing.rst
bank-route-3,hfc_bank,detailed route and repair on extracted wires,46.6,0.0,13.2,0,0,9367,23926,4452,3121,hfc_bank_routing.rst
bank-signoff-3,hfc_bank,whole sign-off (mutants failed),45.9,0.0,12.7,0,0,9367,23926,4452,3121,hfc_bank_routing.rst
top-floorplan-4,himachal_fc,floorplan (stopped: channels of 13.21 um),,,,,,,,,,top_placement_fences.rst
top-synth-4,himachal_fc,synthesis,-65.8,-8448.4,,,,6964,48982,9803,191,top_placement_fences.rst
top-place-4,himachal_fc,detailed placement (engine unfenced),43.90,0.0,23.64,0.0996,,143601,,,947,top_placement_fences.rst
top-place-5,himachal_fc,detailed placement (units fenced),36.13,0.0,-7.66,0.0980,,143759,,,1076,top_placement_fences.rst
top-grt-5,himachal_fc,global route (stopped: 4009 nets across a cut of 3884 tracks),,,,,,,,,,himachal_fc_routing.rst
top-route-5,himachal_fc,detailed route (stopped at 34238 violations; east fence 75% full),,,,,,,,,,himachal_fc_routing.rst
top-place-6,himachal_fc,detailed placement (bucket chains; east fence 60%; pin rows 40%),31.18,0.0,-7.78,,,143607,,9803,,himachal_fc_routing.rst
top-cts-6,himachal_fc,clock trunk and trees after repair,0.01,0.0,9.06,,,143752,,9803,,himachal_fc_routing.rst
top-grt-6,himachal_fc,global route without repair,-191.27,-47706.8,2.52,1380,,143752,,9803,,himachal_fc_routing.rst
top-route-6,himachal_fc,detailed route extracted,-139.35,-22033.0,7.38,,0,143752,,9803,,himachal_fc_routing.rst
top-eco-6,himachal_fc,repair on extracted wires and route again,-97.83,-6650.8,14.27,,0,144550,70107,9803,19139,himachal_fc_routing.rst
top-flat-6,himachal_fc,flat timing of both levels (func SS),-96.79,,-5.48,,,,,,,himachal_fc_routing.rst
bank-ir-4,hfc_bank,power and drop with each SRAM at 2.0 mW,,,,,,,,,,hfc_bank_routing.rst
top-trial-7a,himachal_fc,routed repair of the layout tool on the detailed route (rounds undone),-139.40,-22267.9,10.17,,,,,,,himachal_fc_routing.rst
top-trial-7b,himachal_fc,global route with long nets on M4 to M7,-216.77,-49176.2,-18.87,1102,,,,,,himachal_fc_routing.rst
top-trial-7c,himachal_fc,global route with repair priced for period and hold margin 20 ps,-213.68,-74953.6,-0.63,1747,,,,,,himachal_fc_routing.rst
top-trial-7d,himachal_fc,global route with the clock balance on global routes,-176.31,-47902.8,2.00,1056,,,,,,himachal_fc_routing.rst
top-trial-7e,himachal_fc,detailed route extracted (repair to 100 ps left 3539 violations),-152.54,-25946.3,2.43,,3539,,,,,himachal_fc_routing.rst
top-trial-7f,himachal_fc,repair to 40 ps on extracted wires (route left 1846 violations),,,,,1846,,,,,himachal_fc_routing.rst
top-trial-7g,himachal_fc,repair on global routes by sizing then detailed route and repair on extracted wires,-42.40,-220.7,16.86,,0,,,,,himachal_fc_routing.rst
top-trial-7h,himachal_fc,sizing-only round on the repaired routed layout,0.12,0.0,16.86,,0,,,,,himachal_fc_routing.rst
bank-release-8,hfc_bank,whole sign-off from a clean checkout (SIGNOFF PASS),45.95,0.0,12.73,0,0,9367,23926,4452,,hfc_bank_routing.rst
top-release-8,himachal_fc,whole sign-off from a clean checkout (ir and slew open),0.57,0.0,11.92,,0,144668,68221,9803,17313,himachal_fc_routing.rst
top-flat-8,himachal_fc,flat timing of both levels (func SS),-37.31,,1.39,,,,,,,himachal_fc_routing.rst
top-drop-9,himachal_fc,drop estimate of the rebuilt M8 and M9 mesh on the release layout (VDD and VSS 1.26 %),,,,,,,,,,himachal_fc_closure.rst
top-mutants-9,himachal_fc,sign-off mutants on the changed RTL (27 of 30 and 18 of 20),,,,,,,,,,himachal_fc_closure.rst
top-trial-10t,himachal_fc,first pass's netlist with the new grid and the ECO's balance (gap 32.1 to -2.1 ps); ECO route left 27 violations beside bank 3 for three calls,,,,,,,,,,himachal_fc_closure.rst
top-trial-10s,himachal_fc,changed RTL on the release views; design repair repeated after the sizing round (1 then 8 then 10 pins over the slew limit); stopped,-27.72,-169.16,10.57,,,,,,,himachal_fc_closure.rst
top-closure-10a,himachal_fc,corrected views; hold repair on global routes first with a 10 ps margin; routed ECO,-22.26,-1432.96,11.04,,0,145024,,,,himachal_fc_closure.rst
top-closure-10b,himachal_fc,hold margin 0 on global routes and the last sizing round priced higher; routed ECO,-2.72,-14.90,12.59,,0,145038,,,,himachal_fc_closure.rst
top-closure-10c,himachal_fc,hold margin just under 0 on global routes; setup repair taken back (global routing figures); stopped,-211.61,-55053.91,7.92,,,,,,,himachal_fc_closure.rst
top-closure-10d,himachal_fc,10b with partition-pin buffers in the electrical rounds; whole sign-off (setup open),-2.17,-6.24,12.24,,0,145038,73046,9803,,himachal_fc_closure.rst
top-flat-10d,himachal_fc,flat timing of both levels (func SS setup; hold at SS),-11.90,,-26.05,,,,,,,himachal_fc_bank_slack.rst
top-trial-10e,himachal_fc,10d with port registers moved to the mean and the balance taken midway; one slew pin left,-0.18,-0.57,7.39,,0,,,,,himachal_fc_closure.rst
top-trial-10f,himachal_fc,10e with a learned balance step and five electrical rounds; two nets over a limit left,-0.94,-3.06,10.32,,0,,,,,himachal_fc_closure.rst
bank-closure-10,hfc_bank,whole sign-off of the release layout with the views rewritten with their derates (SIGNOFF PASS),,,,,0,,,,,hfc_bank_routing.rst
top-trial-11a,himachal_fc,ECO aligns port registers 20 ps early and takes hold buffers off ahead of the repair; sign-off slack and electrical,-0.26,-0.26,12.24,,0,,,,,himachal_fc_closure.rst
top-trial-11b,himachal_fc,11a with 5 ps setup margin and up to five electrical rounds (layout tool's figures),-0.46,-0.46,12.59,,0,,,,,himachal_fc_closure.rst
top-trial-11c,himachal_fc,11b with the hold-buffer trim after the repair and alignment from 8 ps early; sign-off slack and electrical,6.77,,12.24,,0,,,,,himachal_fc_closure.rst
top-trial-11d,himachal_fc,11c with the core outputs padded for flat hold; sign-off slack and electrical,6.77,,12.24,,0,,,,,himachal_fc_closure.rst
top-flat-11d,himachal_fc,flat timing of both levels on top-trial-11d (func SS setup; hold at FF),-0.49,,5.43,,,,,,,himachal_fc_closure.rst
top-trial-11f,himachal_fc,11d with the ECO on the open extractor's parasitics; the balance flipped three times (stopped),,,,,,,,,,himachal_fc_closure.rst
bank-release-1.0,hfc_bank,make signoff from a clean checkout of d134a69 (SIGNOFF PASS),45.95,,12.73,,0,3679,20054,,,release_1_0.rst
top-release-1.0,himachal_fc,make signoff from a clean checkout of d134a69 (SIGNOFF PASS),6.77,,7.62,,0,10228,51018,,,release_1_0.rst
top-flat-1.0,himachal_fc,flat timing of both levels on top-release-1.0 (func SS setup; hold at FF),4.25,,5.43,,,,,,,himachal_fc_bank_slack.rst
top-views-1.0,himachal_fc,the top's Liberty view in a chip-level wrapper against flat timing of both levels on the delivered SPEF (worst port setup at func SS; worst port hold at TT),-36.39,,2.94,,,,,,,himachal_fc_top_views.rst
top-trunk-12a,himachal_fc,first clock trunk with branches from the column taps; flat timing without via resistance (func SS setup; hold at FF; gap -10.3 ps at SS),4.90,,12.90,,,,,,,himachal_fc_clock_trunk.rst
top-trunk-12b,himachal_fc,branches split at 3000 registers and the ECO on the open extractor; flat timing without via resistance (gap +0.0 ps at SS; -2.1 ps at FF),5.70,,6.30,,,,,,,himachal_fc_clock_trunk.rst
top-trunk-12b-signoff,himachal_fc,sign-off timing of 12b (setup failed: -24.4 ps into u_bank4 with via resistance),-24.38,,,,,,,,,himachal_fc_clock_trunk.rst
top-flat-1.0-vias,himachal_fc,flat timing of top-release-1.0 with the kit's via resistance (func SS setup; hold at FF; gap -21.9 ps at SS),-13.23,,9.18,,,,,,,himachal_fc_clock_trunk.rst
top-trunk-12d,himachal_fc,release 1.1 layout with the hold-buffer trim floor at 7 ps; flat timing with via resistance (ECO +7.84 ps setup; gap +0.6 ps at SS),4.90,,4.87,,,,,,,himachal_fc_clock_trunk.rst
top-release-1.1a,himachal_fc,release run of 31d6f8d; sign-off setup failed by 1.9 ps on lookup_key[21] (stopped; partition SIGNOFF PASS),-1.92,,,,,,,,,himachal_fc_clock_trunk.rst
bank-release-1.1b,hfc_bank,make signoff from a clean checkout of 536ab70 (SIGNOFF PASS),45.95,,12.73,,0,3679,20054,,,release_1_1.rst
top-release-1.1b,himachal_fc,make signoff from a clean checkout of 536ab70 (SIGNOFF FAIL on record alone: cell area 5.4% under release 1.0),4.27,,3.30,,0,9672,51018,,,release_1_1.rst
top-flat-1.1b,himachal_fc,flat timing of both levels on top-release-1.1b with via resistance (func SS setup; hold at FF; gap +0.6 ps at SS),4.90,,4.87,,,,,,,release_1_1.rst
bank-release-1.1c,hfc_bank,make signoff from a clean checkout of 4ab22ba (SIGNOFF PASS; the layout of bank-release-1.1b),45.95,,12.73,,0,3679,20054,,,release_1_1.rst
top-release-1.1c,himachal_fc,make signoff from a clean checkout of 4ab22ba (SIGNOFF PASS; the layout of top-release-1.1b; lookup inputs +4.3 ps setup and +3.3 ps hold at FF),4.27,,3.30,,0,9672,51018,,,release_1_1.rst
top-trunk-12e,himachal_fc,ECO centres the lookup inputs (dc19fe9: 137 hold buffers swapped to low Vt and 46 added); flat timing with via resistance (func SS setup on the u_bank4 request path; hold at FF),6.27,,12.22,,,,,,,himachal_fc_clock_trunk.rst
top-trunk-12e-signoff,himachal_fc,sign-off slack and electrical checks on top-trunk-12e (42 of 42 and 13 of 13 items; setup lookup_key[66]; hold at FF lookup_key[23]),7.30,,11.30,,,,,,,himachal_fc_clock_trunk.rst
top-trunk-12f,himachal_fc,ECO with upsizing of paths under 20 ps and hold-buffer swaps of every size (fourth run; three stopped on timer errors; its scripts on a local branch that never landed and are not in this repository); flat-clock figures (lookup inputs setup at SS; hold at FF),10.6,,11.7,,,,,,,himachal_fc_clock_trunk.rst
bank-release-1.1,hfc_bank,make signoff from a clean checkout of 90b10c8 (SIGNOFF PASS; the layout of bank-release-1.1b),45.95,,12.73,,0,3679,20054,,,release_1_1.rst
top-release-1.1,himachal_fc,make signoff from a clean checkout of 90b10c8 (SIGNOFF PASS; the layout of top-trunk-12e; setup lookup_key[66]; hold at FF lookup_key[23]),7.31,,11.34,,0,9675,51018,,,release_1_1.rst
top-flat-1.1,himachal_fc,flat timing of both levels on top-release-1.1 with via resistance (func SS setup on the u_bank4 request path; hold at FF; gap +0.6 ps at SS),6.27,,12.22,,,,,,,release_1_1.rst
top-views-1.1,himachal_fc,the top's hand-off views of release 1.1 timed against flat timing and the netlist (make view-context),,,,,,,,,,himachal_fc_top_views.rst
bank-drc-1.0-s0,hfc_bank,DRC and LVS of the rebuilt release 1.0 layout; seed 0 (the release's draw) 37 of 182 windows; 12 rules not judged,,,,,0,,,,,drc_draws.rst
bank-drc-1.0-s1,hfc_bank,DRC draw seed 1 on the rebuilt release 1.0 layout; 37 windows (15 new) and 52 of 182 distinct; 12 rules not judged,,,,,0,,,,,drc_draws.rst
bank-drc-1.0-s2,hfc_bank,DRC draw seed 2 on the rebuilt release 1.0 layout; 37 windows (10 new) and 62 of 182 distinct; 11 rules not judged,,,,,0,,,,,drc_draws.rst
bank-drc-1.0-s3,hfc_bank,DRC draw seed 3 on the rebuilt release 1.0 layout; 37 windows (8 new) and 70 of 182 distinct; 9 rules not judged,,,,,0,,,,,drc_draws.rst
bank-drc-1.0-s4,hfc_bank,DRC draw seed 4 on the rebuilt release 1.0 layout; 37 windows (4 new) and 74 of 182 distinct; 11 rules not judged,,,,,0,,,,,drc_draws.rst
bank-equiv-1.0,hfc_bank,equivalence of the rebuilt release 1.0 netlist with the RTL and the synthesized netlist (scan_en at 0; proved),,,,,,,,,,drc_draws.rst
top-drc-1.0-s0,himachal_fc,DRC draw seed 0 (the release's draw) on the rebuilt release 1.0 layout; 407 of 2035 windows; 17 rules not judged,,,,,0,,,,,drc_draws.rst
top-drc-1.0-s1,himachal_fc,DRC draw seed 1 on the rebuilt release 1.0 layout; 407 windows (169 new) and 576 of 2035 distinct; 16 rules not judged,,,,,0,,,,,drc_draws.rst
top-eco1-a,himachal_fc_eco1,engineering change 1 on release 1.1's routed top (c90cd83): touched nets' wires destroyed before routing; 55 violations after the router's first pass; 88 nets rerouted by the frozen check's count and 72 of them outside the edit,,,,,0,,,,,himachal_fc_eco1.rst
top-eco1-b,himachal_fc_eco1,engineering change 1 (4fe25b5): touched nets' wires kept; 50 violations after the first pass; 60 nets rerouted and 44 of them outside the edit; 6 cells added in place of 30 fillers,,,,,0,,,,,himachal_fc_eco1.rst
top-eco1-frozen,himachal_fc_eco1,frozen check of top-eco1-b against release 1.1's DEF (049fde5): 21 of 21 items with 72 exceptions; cells added 6; removed 0; moved 0; resized 0; nets rerouted 60,,,,,,,,,,himachal_fc_eco1.rst
top-eco1-timing,himachal_fc_eco1,sign-off slack; electrical; clocks; parasitics and corners of top-eco1-b (setup func SS; hold FF; release 1.1: +7.31 and +11.34 ps),6.9,,10.6,,,,,,,himachal_fc_eco1.rst
top-eco1-flat,himachal_fc_eco1,flat timing of both levels with the changed top (setup func SS; hold FF); new cells' worst paths +16.0 ps setup at SS and +42.1 ps hold at FF,6.27,,12.31,,,,,,,himachal_fc_eco1_checks.rst
top-eco1-checks,himachal_fc_eco1,own checks on the changed top: 128 chains shift on both clocks; reset; cells; pins; chains (chain 98 310 flops and not inverting); clock report; flat clock balance +0.6/-3.0 ps,,,,,,,67205,,,himachal_fc_eco1_checks.rst
top-eco1-equivalence,himachal_fc_eco1,equivalence of the changed netlist with the resynthesized patched RTL register by register (scan_en at 0): all 9804 registers proved in under 10 s; against the RTL's reference with registers matched freely: no answer in 3600 s,,,,,,,,,,himachal_fc_eco1.rst
top-eco1-clean-a,himachal_fc_eco1,whole sign-off of the change in a clean clone of d300b6c that rebuilt release 1.1 and the change from an empty build folder (signoff 1.6d; 27 passed; levels failed without the partition's own run; equiv and slack goals open; frozen cells added 6; removed 0; moved 0; resized 0; nets rerouted 60; power 38.40 mW without the partitions),6.9,,10.6,,0,9676,67205,,,himachal_fc_eco1.rst
top-record-1.2a,himachal_fc,bench; size; placement; exceptions; slack; power and record --record on the release 1.1 top rebuilt in the clean clone of d300b6c (signoff 1.6d; setup func SS; hold FF; power 38.40 mW without the partitions),7.31,,11.34,,,9675,,,,himachal_fc_eco1.rst
bank-record-1.2a,hfc_bank,bench; size; placement; exceptions; slack; power and record --record on the partition rebuilt in the clean clone of d300b6c (signoff 1.6d): its 15 figures equal the earlier record,,,,,,,,,,himachal_fc_eco1.rst
top-views-eco1a,himachal_fc_eco1,make view-context-eco1 on the clean clone of d300b6c: core outputs through the view -15.11 ps setup func SS and -2.56 ps hold FF (flat +26.02 and +8.62); lookup inputs +7.62 and +9.14 ps,,,,,,,,,,himachal_fc_eco1.rst
bank-repair-a,hfc_bank,whole sign-off of the unchanged partition before the top's RTL repair (SIGNOFF PASS),,,,,,,,,,himachal_fc_repair.rst
top-rebuild-1.1,himachal_fc,release 1.1's RTL (c2f35f7) rebuilt in the same flow; ECO figures on its own extraction,7.86,,12.99,,,,,,,himachal_fc_repair.rst
top-repair-a,himachal_fc,bitmap hold in the request ports on every lock; ECO figures (u_bank0/req_op[0]),-22.09,,12.80,,,,52564,,,himachal_fc_repair.rst
top-repair-b,himachal_fc,hold on the operations' path's and window's locks; ECO after its first route (stopped),-108.58,,7.96,,,,51849,,,himachal_fc_repair.rst
top-repair-c,himachal_fc,hold in the ring front end on every operation; global route -201.1 ps; ECO after its first repair (stopped),-70.37,,,,,,,,,himachal_fc_repair.rst
top-repair-d,himachal_fc,hold in the ring front end on the kick's path's and window's buckets; global route -299.5 ps; start of the ECO (stopped),-129.04,,6.08,,,,,,,himachal_fc_repair.rst
top-repair-e,himachal_fc,top-repair-a with the ECO's main repair priced ten times higher; after its first repair (stopped; not kept),-28.50,,,,,,,,,himachal_fc_repair.rst
top-repair-f,himachal_fc,top-repair-d with each bank's opcode in its own register; after the ECO's first repair (stopped),-38.83,,,,,,,,,himachal_fc_repair.rst
top-repair-g,himachal_fc,top-repair-a with each bank's opcode in its own register; ECO figures; sign-off slack and electrical -2.8 ps and rst_n unbuffered,-3.25,,8.79,,,,,,,himachal_fc_repair.rst
top-repair-h,himachal_fc,top-repair-g with the entry selected by the write turn; global route -224.7 ps; ECO route stopped with 14649 violations,,,,,14649,,,,,himachal_fc_repair.rst
top-repair-i,himachal_fc,top-repair-g with the ECO's reset input buffer and clock delay of the last misses (95aa2c7); ECO figures,4.26,,8.82,,,,51882,,,himachal_fc_repair.rst
top-repair-i1,himachal_fc,whole sign-off of top-repair-i (SIGNOFF FAIL on levels and record alone),4.29,,7.75,,0,9900.5,51882,,,himachal_fc_repair.rst
top-flat-repair-i,himachal_fc,flat timing of both levels on top-repair-i (func SS setup; hold at FF),4.26,,7.33,,,,,,,himachal_fc_repair.rst
bank-repair-b,hfc_bank,whole sign-off of the partition on the repaired RTL (SIGNOFF PASS),,,,,,,,,,himachal_fc_repair.rst
top-repair-i2,himachal_fc,whole sign-off of top-repair-i with --record after bank-repair-b (SIGNOFF PASS; 29 checks),4.29,,7.75,,0,9900.5,51882,,,himachal_fc_repair.rst
top-eco1-repair-a,himachal_fc_eco1,whole sign-off of the change on top-repair-i (3005c62); stopped after gatesim failed the list run at seed 2 and own flat timing read -73.6 ps through the hit gate,,,,,,,51197,,,himachal_fc_repair.rst
top-eco1-flat-repair-b,himachal_fc_eco1,flat timing of both levels with the change's register and inverter between the gates (af28fe8; func SS setup; hold at FF),4.27,,7.23,,,,,,,himachal_fc_repair.rst
top-eco1-repair-b,himachal_fc_eco1,whole sign-off of the change on top-repair-i with --record (af28fe8); SIGNOFF FAIL on goals alone (three stale pending rows),4.30,,8.06,,0,9901.6,51197,,,himachal_fc_repair.rst
bank-release-1.2,hfc_bank,release 1.2 from a clean clone (af28fe8 to 53172e8): partition whole sign-off (SIGNOFF PASS; 29 checks),45.9,,12.7,,0,3679.1,20067,,,himachal_fc_repair.rst
top-release-1.2,himachal_fc,release 1.2: top whole sign-off (SIGNOFF PASS; 30 checks),4.29,,7.75,,0,9900.5,51882,,,himachal_fc_repair.rst
top-flat-1.2,himachal_fc,release 1.2: flat timing of both levels (func SS setup; hold at FF),4.26,,7.33,,,,,,,himachal_fc_repair.rst
top-eco1-release-1.2,himachal_fc_eco1,release 1.2: the changed top's whole sign-off (SIGNOFF PASS; 31 checks),4.30,,8.06,,0,9901.6,51197,,,himachal_fc_repair.rst
top-eco1-flat-1.2,himachal_fc_eco1,release 1.2: flat timing of both levels with the change (func SS setup; hold at FF),4.27,,7.23,,,,,,,himachal_fc_repair.rst
top-views-1.2,himachal_fc,release 1.2: hand-off views timed against flat timing (core outputs hold at FF through the Liberty view),,,-5.37,,,,,,,himachal_fc_repair.rst
top-eco1-views-1.2,himachal_fc_eco1,release 1.2: the changed top's views timed against flat timing (core outputs hold at FF through the Liberty view),,,-5.02,,,,,,,himachal_fc_repair.rst
