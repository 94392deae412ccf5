date,check,level,stage,result,figure,record
2026-12-21,reset,wse_top RTL,rtl,FAIL,axi_wlast unknown in 518 of 518 samples,2026-12-21-own-checks.rst
2026-12-21,reset,wse_top with wse_part netlists,3_place,FAIL,axi_wlast unknown in 518 of 518 samples,2026-12-21-own-checks.rst
2026-12-21,reset,both netlists,3_place,FAIL,33 control signals unknown,2026-12-21-own-checks.rst
2026-12-21,scan,wse_part,3_place,PASS,4 chains 4771-4772 flops 0 wrong,2026-12-21-own-checks.rst
2026-12-21,scan,wse_part,6_final,PASS,4 chains 4771-4772 flops 0 wrong,2026-12-21-own-checks.rst
2026-12-21,scan,wse_top,3_place,PASS,7 chains 14681-14684 flops and 1 of 423 0 wrong,2026-12-21-own-checks.rst
2026-12-21,vt,wse_part,3_place,PASS,0.0% SLVT of 87576 cells,2026-12-21-own-checks.rst
2026-12-21,vt,wse_top,3_place,PASS,0.0% SLVT of 85171 cells,2026-12-21-own-checks.rst
2026-12-21,spares,wse_part,3_place,PASS,260 spare flops ungated on clk,2026-12-21-own-checks.rst
2026-12-21,spares,wse_top,3_place,PASS,268 on clk and 88 on pclk ungated,2026-12-21-own-checks.rst
2026-12-21,ir,engine,,FAIL,no ir result in either level's report,2026-12-21-own-checks.rst
2026-12-21,power,wse_part,3_place,FAIL,idle 18.7-19.6% of full load (estimate),2026-12-21-own-checks.rst
2026-12-21,reset,wse_top RTL and RTL top with wse_part netlists,6_final,PASS,every control output known after both resets,2026-12-21-signoff-pass-2.rst
2026-12-21,reset,both netlists,6_final,FAIL,AXI valids and partition credits unknown in about 510 of 518 samples (rst_n released before the pclk side took its reset),2026-12-21-signoff-pass-2.rst
2026-12-21,reset,all three views,6_final,PASS,every control output known after both resets with rst_n held until presetn acts,2026-12-21-signoff-pass-2.rst
2026-12-21,scan,wse_part,6_final,PASS,4 chains 4771-4772 flops 0 wrong,2026-12-21-signoff-pass-2.rst
2026-12-21,scan,wse_top,6_final,PASS,8 chains 14688-14691 flops and 1 of 407 0 wrong,2026-12-21-signoff-pass-2.rst
2026-12-21,vt,wse_part,6_final,PASS,0.0% SLVT of 92227 cells,2026-12-21-signoff-pass-2.rst
2026-12-21,vt,wse_top,6_final,PASS,0.0% SLVT of 99350 cells,2026-12-21-signoff-pass-2.rst
2026-12-21,spares,wse_part,6_final,PASS,260 spare flops ungated on clk,2026-12-21-signoff-pass-2.rst
2026-12-21,spares,wse_top,6_final,PASS,268 on clk and 72 on pclk ungated,2026-12-21-signoff-pass-2.rst
2026-12-21,power,engine,6_final,PASS,idle 5.0-5.2% per partition 6.6% top 5.4% engine (standard cells),2026-12-21-signoff-pass-2.rst
2026-12-21,flat,engine,6_final,PASS,setup +43.4 ps SS hold +17.8 ps SS +7.8 ps FF (top after the ECO),2026-12-21-signoff-pass-2.rst
2026-12-21,reset,all three views,6_final,PASS,every control output known after both resets,2026-12-21-signoff-pass-3.rst
2026-12-21,scan,wse_part,6_final,PASS,4 chains 4771-4772 flops 0 wrong,2026-12-21-signoff-pass-3.rst
2026-12-21,scan,wse_top,6_final,PASS,8 chains 14688-14691 flops and 1 of 407 0 wrong,2026-12-21-signoff-pass-3.rst
2026-12-21,vt,wse_part,6_final,PASS,0.0% SLVT of 92227 cells,2026-12-21-signoff-pass-3.rst
2026-12-21,vt,wse_top,6_final,PASS,0.0% SLVT of 94481 cells,2026-12-21-signoff-pass-3.rst
2026-12-21,power,engine,6_final,PASS,idle 5.0-5.2% per partition 6.7% top 5.4% engine (standard cells),2026-12-21-signoff-pass-3.rst
2026-12-21,spares,wse_part,6_final,PASS,260 spare flops ungated on clk,2026-12-21-signoff-pass-3.rst
2026-12-21,spares,wse_top,6_final,PASS,340 spare flops on clk and pclk ungated,2026-12-21-signoff-pass-3.rst
2026-12-21,floorplan,both,3_place,PASS,54.0% and 52.0% at the floorplan channels 10.79 um spares 2.52% and 2.40%,2026-12-21-signoff-pass-3.rst
2026-12-21,ir,engine,6_final,PASS,worst rails 0.55% + 1.17% = 1.72% against 2%,2026-12-21-signoff-pass-3.rst
2026-12-21,flat,engine,6_final,PASS,setup +43.4 ps SS hold +17.8 ps SS +7.8 ps FF,2026-12-21-signoff-pass-3.rst
2026-12-22,mutants,wse_part,rtl,PASS,28 of 30 and 18 of 20 by the design testbench alone,2026-12-22-partition-mutants.rst
2026-12-22,mutants,wse_top,rtl,OPEN,25 of 30 and 18 of 20; second draw 27 of 30 with the new cases,2026-12-22-top-mutants.rst
2026-12-22,handoff read-back,both,6_final,PASS,14 sessions; 986 and 777 ports agree; 0 unannotated nets,2026-12-22-handoff.rst
2026-12-22,handoff read-back bad views,wse_part,6_final,FAIL as required,renamed out_credit and SS view as FF caught,2026-12-22-handoff.rst
2026-12-22,views against flat,engine,6_final,recorded,partition-pin paths within 3.2 ps of flat and at most 0.2 ps optimistic,2026-12-22-handoff.rst
2026-12-22,floorplan,wse_top,3_place,PASS,after the mode-pin and hold changes,2026-12-22-wse_top-hold.rst
2026-12-22,spares,wse_top,3_place,PASS,after the mode-pin and hold changes,2026-12-22-wse_top-hold.rst
2026-12-22,flat,engine,6_final,FAIL,top hold change: both sessions out of memory; FF alone +4.8 ps hold,2026-12-22-wse_top-hold.rst
2026-12-22,flat,engine,6_final,PASS,partition hold change: setup +41.3 ps SS hold +30.3 ps SS +9.9 ps FF,2026-12-22-wse_part-hold.rst
2026-12-22,drc --seed 3,wse_top,6_final,PASS,0 judged markers on 430 windows; 573 of 2150 covered with the default draw,2026-12-22-wse_top-drc-seeds.rst
2026-12-22,reset,wse_top RTL and netlists,6_final,PASS,every control output known after both resets,2026-12-22-signoff-pass-4.rst
2026-12-22,scan,both,6_final,PASS,4 partition chains and 8 top chains shift out after exactly their length,2026-12-22-signoff-pass-4.rst
2026-12-22,vt,both,6_final,PASS,0% SLVT of 91333 and 89968 cells,2026-12-22-signoff-pass-4.rst
2026-12-22,power,engine,6_final,PASS,idle 5.0 to 5.2% per partition 6.2% top 5.3% engine (top before its last rebuild),2026-12-22-signoff-pass-4.rst
2026-12-22,spares,both,6_final,PASS,2.52% and 2.41% of cell area; every cell and flop within 25 um,2026-12-22-signoff-pass-4.rst
2026-12-22,floorplan,both,3_place,PASS,54.0% and 52.0% at the floorplan; channels 10.79 um,2026-12-22-signoff-pass-4.rst
2026-12-22,equivalence,wse_part revision B,6_final,PASS,EQUIVALENT exit 0 against the patched RTL,2026-12-22-signoff-pass-4.rst
2026-12-22,xor,both revision B,6_final,PASS,0 differences on 16 layers below M1 at each level,2026-12-22-signoff-pass-4.rst
2026-12-22,equivalence,wse_top revision B,6_final,FAIL,INCONCLUSIVE exit 2 on the earlier database; not run on this one,2026-12-22-revision-b-eco.rst
2026-12-22,xor bad input,wse_part revision B,6_final,FAIL as required,43 differences on 12 layers with one spare moved,2026-12-22-revision-b-eco.rst
2026-12-22,mutants,wse_part_revb,rtl,PASS,28 of 30 and 19 of 20 by the design testbench alone,2026-12-22-revision-b-mutants.rst
2026-12-22,mutants,wse_top_revb,rtl,FAIL,25 of 30 and 19 of 20 by the design testbench alone,2026-12-22-revision-b-mutants.rst
2026-12-22,reset,wse_top,6_final,PASS,every control output known after both resets,2026-12-22-signoff-pass-5.rst
2026-12-22,scan,wse_part and wse_top,6_final,PASS,4 and 8 chains shift out after exactly their lengths,2026-12-22-signoff-pass-5.rst
2026-12-22,vt,wse_part and wse_top,6_final,PASS,0.0% SLVT at both levels,2026-12-22-signoff-pass-5.rst
2026-12-22,power,engine,6_final,PASS,idle 5.0 to 5.2% per partition; 6.3% top; 5.3% engine,2026-12-22-signoff-pass-5.rst
2026-12-22,spares,wse_part and wse_top,6_final,PASS,2.52% and 2.41% of cell area; every cell within 25 um of a set,2026-12-22-signoff-pass-5.rst
2026-12-22,ir,both levels,6_final,PASS,1.41% per rail as an upper bound (0.58% + 0.83%),2026-12-22-signoff-pass-5.rst
2026-12-22,floorplan,wse_part and wse_top,3_place,PASS,outlines; channels 10.79 um; pins; 4 and 8 chains,2026-12-22-signoff-pass-5.rst
2026-12-22,flat,wse_top with wse_part,6_final,PASS,setup ss +3.5 ps; hold ff +5.3 ps; 0 nets without parasitics,2026-12-22-signoff-pass-5.rst
2026-12-22,xor,wse_part revision B,6_final,PASS,0 differences on 16 layers below M1,2026-12-22-signoff-pass-5.rst
2026-12-22,xor,wse_top revision B,6_final,PASS,0 differences on 16 layers below M1,2026-12-22-signoff-pass-5.rst
2026-12-22,reset,wse_top,6_final,PASS,every control output known after both resets,2026-12-22-signoff-release.rst
2026-12-22,scan,wse_part and wse_top,6_final,PASS,4 and 8 chains shift out after exactly their lengths,2026-12-22-signoff-release.rst
2026-12-22,vt,wse_part and wse_top,6_final,PASS,0.0% SLVT at both levels,2026-12-22-signoff-release.rst
2026-12-22,power,engine,6_final,PASS,idle 5.0 to 5.2% per partition; 6.3% top; 5.3% engine,2026-12-22-signoff-release.rst
2026-12-22,spares,wse_part and wse_top,6_final,PASS,260 and 332 spare flops; all scan flops ahead of every clock gate,2026-12-22-signoff-release.rst
2026-12-22,ir,both levels,6_final,PASS,1.41% per rail as an upper bound (0.58% + 0.83%),2026-12-22-signoff-release.rst
2026-12-22,floorplan,wse_part and wse_top,3_place,PASS,outlines; channels 10.79 um; pins; 4 and 8 chains; spares 2.52% and 2.41%,2026-12-22-signoff-release.rst
2026-12-22,xor,wse_part revision B,6_final,PASS,0 differences on 16 layers below M1,2026-12-22-signoff-release.rst
2026-12-22,xor,wse_top revision B,6_final,PASS,0 differences on 16 layers below M1,2026-12-22-signoff-release.rst
2026-12-22,handoff read-back,both revision A,6_final,PASS,14 sessions; 986 and 777 ports agree; 0 unannotated nets,2026-12-22-handoff.rst
2026-12-22,handoff read-back,both revision B,6_final,PASS,14 sessions; 986 and 777 ports agree; 0 unannotated nets,2026-12-22-handoff.rst
2026-12-22,handoff read-back bad views,wse_part revisions A and B,6_final,FAIL as required,renamed out_credit and SS view as FF caught,2026-12-22-handoff.rst
2026-12-22,views against flat,engine revision A,6_final,recorded,partition-pin paths within 5.1 ps of flat; views more optimistic in 4 of 12,2026-12-22-handoff.rst
2026-12-22,views against flat,engine revision B,6_final,recorded,partition-pin paths within 4.4 ps of flat; views more optimistic in 4 of 12,2026-12-22-handoff.rst
2026-12-22,flat,wse_top with wse_part revision A,6_final,PASS,setup ss +3.5 ps; hold ff +5.3 ps (make handoff-flat),2026-12-22-handoff.rst
2026-12-22,flat,wse_top with wse_part revision B,6_final,PASS,setup ss +3.5 ps; hold ff +5.3 ps (make handoff-flat),2026-12-22-handoff.rst
2026-12-23,power,engine revision B,6_final,PASS,idle 5.0 to 5.2% per partition; 6.3% top; 5.3% engine,2026-12-23-signoff-tops.rst
2026-12-23,bench timing after rst_n,wse_top revisions A and B,rtl,PASS,2631 (A) and 2630 (B) cycles with one traffic hash at four starts,2026-12-23-top-repeatability.rst
2026-12-23,bench timing after rst_n bad input,wse_top mutant 27,rtl,FAIL as required,2633 2634 2631 and 2632 cycles,2026-12-23-top-repeatability.rst
2026-12-23,xor-revb,wse_part,6_final,PASS,0 differences on 16 layers below M1,2026-12-23-resets-starve-derates.rst
2026-12-23,xor-revb,wse_top,6_final,PASS,0 differences on 16 layers below M1,2026-12-23-resets-starve-derates.rst
2026-12-23,derates,constraints of both levels,sdc,PASS,late 1.55 and setup check 1.75 at SS against a spread of 1.541 and 1.72,2026-12-23-resets-starve-derates.rst
2026-12-23,derates bad input,wse_part with 10% at SS,sdc,FAIL as required,late delay 1.10 at SS,2026-12-23-resets-starve-derates.rst
2026-12-23,reset bad input,stuck synchronizer,rtl,FAIL as required,axi_arvalid unknown in 518 samples,2026-12-23-resets-starve-derates.rst
2026-12-23,memory slack,wse_part,6_final,PASS,+429.6 ps setup at SS and +9.1 ps hold at FF,2026-12-23-resets-starve-derates.rst
2026-12-23,memory slack,wse_top,6_final,PASS,+47.4 ps setup at SS and +10.9 ps hold at FF,2026-12-23-resets-starve-derates.rst
2026-12-23,bench reset_short and handshake,wse_top commit 67a5b4b,rtl,FAIL as required,stray AR and STATUS 0x81 for good,2026-12-23-resets-starve-derates.rst
2026-12-23,bench first_plane,wse_top_revb commit 67a5b4b,rtl,FAIL as required,STARVED 1 at DONE in one-plane jobs,2026-12-23-resets-starve-derates.rst
2026-12-23,bench paused,wse_part commit 67a5b4b,rtl,FAIL as required,11 one-cycle starves at plane starts,2026-12-23-resets-starve-derates.rst
2026-12-23,reset,both levels,6_final,PASS,every control output known after both resets in three views,2026-12-23-mended-tops.rst
2026-12-23,scan,wse_part,6_final,FAIL,no result on any chain: the scan bench lacked sts_starve_tile,2026-12-23-mended-tops.rst
2026-12-23,scan,wse_part and wse_top,6_final,PASS,4 and 8 chains shift out after exactly their lengths (after 07b3067),2026-12-23-mended-tops.rst
2026-12-23,scan bad input,stuck scan enable,netlist,FAIL as required,chain 0: 122 of 256 bits wrong,2026-12-23-mended-tops.rst
2026-12-23,vt,wse_part and wse_top,6_final,PASS,0.0% SLVT of 90933 and 92769 cells,2026-12-23-mended-tops.rst
2026-12-23,spares,wse_part and wse_top,6_final,PASS,260 and 320 spare flops ahead of every clock gate,2026-12-23-mended-tops.rst
2026-12-23,floorplan,wse_part and wse_top,3_place,PASS,every item; spares 2.52% and 2.38% of cell area,2026-12-23-mended-tops.rst
2026-12-23,derates,constraints of both levels,sdc,PASS,4 constraint files cover the kit's spread,2026-12-23-mended-tops.rst
2026-12-23,memory slack,wse_part,6_final,PASS,+429.6 ps setup at SS and +9.1 ps hold at FF,2026-12-23-mended-tops.rst
2026-12-23,memory slack,wse_top,6_final,PASS,+47.4 ps setup at SS and +10.9 ps hold at FF (flow's extraction),2026-12-23-mended-tops.rst
2026-12-23,xor-revb,wse_part and wse_top,6_final,PASS,0 differences on 16 layers below M1,2026-12-23-mended-tops.rst
2026-12-23,ir,both levels,6_final,PASS,1.57% per rail as an upper bound (0.74% + 0.83%),2026-12-23-mended-tops.rst
2026-12-23,flat,wse_top with wse_part,6_final,FAIL,both sessions past the 3600 s limit beside the tops' sign-off runs,2026-12-23-mended-tops.rst
2026-12-23,bench W lead,wse_top,rtl,PASS,16 of 16 items with the check held to the interface's rule,2026-12-23-mended-tops.rst
2026-12-23,bench W lead bad input,wse_top with AW 16 cycles late,rtl,FAIL as required,every run fails on W ahead of its address (the old check passed 7 of 16 items),2026-12-23-mended-tops.rst
2026-12-23,flat,wse_top with wse_part,6_final,PASS,setup ss +39.4 ps; hold ss +15.8 ps; hold ff +5.1 ps; 0 nets without parasitics (THREADS=2 after the tops' runs),2026-12-23-mended-tops.rst
2026-12-23,power,engine,6_final,PASS,idle 5.2 to 5.3% per partition; 6.4% top; 5.4% engine,2026-12-23-mended-tops.rst
2026-12-24,crossings reset,wse_top floorplan of 15c56cd,2_floorplan,PASS,reset/rst_n: 6 crossings with the two-flop port gate chain,2026-12-24-reset-chain-release.rst
2026-12-24,reset,both levels,6_final,PASS,every control output known after both resets in three views,2026-12-24-reset-chain-release.rst
2026-12-24,reset bad input,stuck synchronizer,rtl,FAIL as required,axi_arvalid unknown in 518 samples,2026-12-24-reset-chain-release.rst
2026-12-24,scan,wse_part and wse_top,6_final,PASS,4 and 8 chains shift out after exactly their lengths,2026-12-24-reset-chain-release.rst
2026-12-24,vt,wse_part and wse_top,6_final,PASS,0.0% SLVT of 90933 and 89860 cells,2026-12-24-reset-chain-release.rst
2026-12-24,spares,wse_part and wse_top,6_final,PASS,260 and 340 spare flops ahead of every clock gate,2026-12-24-reset-chain-release.rst
2026-12-24,floorplan,wse_part and wse_top,3_place,PASS,every item; spares 2.52% and 2.43% of cell area,2026-12-24-reset-chain-release.rst
2026-12-24,xor-revb,wse_part and wse_top,6_final,PASS,0 differences on 16 layers below M1,2026-12-24-reset-chain-release.rst
2026-12-24,derates,constraints of both levels,sdc,PASS,4 constraint files cover the kit's spread,2026-12-24-reset-chain-release.rst
2026-12-24,memory slack,wse_part,6_final,PASS,+429.6 ps setup at SS and +9.1 ps hold at FF,2026-12-24-reset-chain-release.rst
2026-12-24,memory slack,wse_top,6_final,PASS,+53.6 ps setup at SS and +11.8 ps hold at FF (flow's extraction),2026-12-24-reset-chain-release.rst
2026-12-24,power,engine,6_final,FAIL,the engine's idle analysis ran past the check's 5400 s limit beside three sign-off runs,2026-12-24-reset-chain-release.rst
2026-12-24,handoff read-back,both levels revisions A and B,6_final,PASS,14 sessions a revision,2026-12-24-handoff.rst
2026-12-24,handoff read-back bad input,damaged partition views,6_final,FAIL as required,renamed port and slow FF view,2026-12-24-handoff.rst
2026-12-24,handoff flat,revision A,6_final,PASS,setup ss +39.4 ps; hold ss +17.2 ps; setup ff +285.4 ps; hold ff +6.1 ps,2026-12-24-handoff.rst
2026-12-24,power,engine revision B,6_final,PASS,idle 5.2 to 5.3% per partition; 6.3% top; 5.4% engine,2026-12-24-reset-chain-release.rst
2026-12-24,handoff flat,revision B,6_final,PASS,setup ss +39.4 ps; hold ss +17.2 ps; setup ff +283.2 ps; hold ff +6.1 ps; views within 3.1 ps,2026-12-24-handoff.rst
2026-12-24,ir,both levels,6_final,PASS,1.57% per rail as an upper bound (0.74% + 0.83%),2026-12-24-reset-chain-release.rst
2026-12-24,revision B change electrical,wse_top revision B,6_final,PASS,0 slew capacitance or fanout misses; worst slew 300.4 ps,2026-12-24-revb-slew-release.rst
2026-12-24,revision B change electrical bad input,former change on the final layout,6_final,FAIL as required,16 slew misses at 329.1 ps on the masking gates' A2 pins,2026-12-24-revb-slew-release.rst
2026-12-24,reset,both levels,6_final,PASS,every control output known after both resets,2026-12-24-revb-slew-release.rst
2026-12-24,scan,wse_part and wse_top,6_final,PASS,4 and 8 chains shift out after exactly their lengths,2026-12-24-revb-slew-release.rst
2026-12-24,vt,wse_part and wse_top,6_final,PASS,0.0% SLVT of 90933 and 89860 cells,2026-12-24-revb-slew-release.rst
2026-12-24,spares,wse_part and wse_top,6_final,PASS,260 and 340 spare flops ahead of every clock gate,2026-12-24-revb-slew-release.rst
2026-12-24,floorplan,wse_part and wse_top,3_place,PASS,every item; spares 2.52% and 2.43% of cell area,2026-12-24-revb-slew-release.rst
2026-12-24,xor-revb,wse_part and wse_top,6_final,PASS,0 differences on 16 layers below M1,2026-12-24-revb-slew-release.rst
2026-12-24,xor-revb bad input,wse_top spare moved by one site,6_final,FAIL as required,52 differences,2026-12-24-revb-slew-release.rst
2026-12-24,derates,constraints of both levels,sdc,PASS,4 constraint files cover the kit's spread,2026-12-24-revb-slew-release.rst
2026-12-24,memory slack,wse_part,6_final,PASS,+429.6 ps setup at SS and +9.1 ps hold at FF,2026-12-24-revb-slew-release.rst
2026-12-24,memory slack,wse_top,6_final,PASS,+53.6 ps setup at SS and +11.8 ps hold at FF (flow's extraction),2026-12-24-revb-slew-release.rst
2026-12-24,power,engine,6_final,PASS,idle 5.2 to 5.3% per partition; 6.3% top; 5.4% engine,2026-12-24-revb-slew-release.rst
2026-12-24,flat,engine revision A,6_final,PASS,setup ss +39.4 ps; hold ss +17.2 ps; hold ff +6.1 ps,2026-12-24-revb-slew-release.rst
2026-12-24,ir,both levels,6_final,PASS,1.57% per rail as an upper bound (0.74% + 0.83%),2026-12-24-revb-slew-release.rst
2026-12-24,handoff read-back,both levels revision B,6_final,PASS,14 sessions,2026-12-24-revb-slew-release.rst
2026-12-24,handoff read-back bad input,damaged partition views revision B,6_final,FAIL as required,renamed port and slow FF view,2026-12-24-revb-slew-release.rst
2026-12-24,handoff flat,revision B,6_final,PASS,setup ss +39.4 ps; hold ss +17.2 ps; setup ff +285.3 ps; hold ff +6.3 ps; views within 5.2 ps,2026-12-24-revb-slew-release.rst
2026-12-24,power,engine revision B,6_final,PASS,idle 5.2 to 5.3% per partition; 6.3% top; 5.4% engine,2026-12-24-revb-slew-release.rst
2026-12-24,xor-revb,wse_part and wse_top,6_final,PASS,0 differences on 16 layers below M1 (GDS without time stamps),2026-12-24-gds-by-content.rst
2026-12-24,xor-revb bad input,wse_top spare moved by one site,6_final,FAIL as required,52 differences,2026-12-24-gds-by-content.rst
2026-12-24,handoff read-back,both levels revision A,6_final,PASS,14 sessions,2026-12-24-gds-by-content.rst
2026-12-24,handoff read-back,both levels revision B,6_final,PASS,14 sessions,2026-12-24-gds-by-content.rst
2026-12-24,handoff read-back bad input,damaged partition views revision B,6_final,FAIL as required,renamed port and slow FF view,2026-12-24-gds-by-content.rst
