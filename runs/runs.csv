run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part-synth-01,hsr_part,synth,,,,,,6588,27766,first synthesis of the full RTL; 39% over the 20000-cell plan; die resized for 54%
part-place-01,hsr_part,place,-21.1,-872.3,-13.1,,,7120,27086,SS with scan flops and derates; ideal clocks; WNS within the 50 ps placement goal
part-place-02,hsr_part,place,0.7,0.0,-12.9,,,7118,27087,routability mode off; SS setup met with ideal clocks; place 7.6 min at 6 threads
part-grt-01,hsr_part,global route of placed,,,,11546,,,,no clock tree; FastRoute stopped after 5 congestion iterations; overflow over the back-to-back macro columns
top-place-4,hsr_top,place,,,,,,,,6 partitions; partition views from its placement with pins; timing-driven global placement stops at RSZ-2008 on the test_mode port buffer (runs/top-place-6.rst)
top-place-5,hsr_top,place,-296,-1166,2,0.100,,3986,23841,6 partitions; placed partition views (estimate); func mode at SS; worst paths rst_n into the kill receiver (runs/top-place-6.rst)
top-synth-1,hsr_top,synth,,,,,,3630,25919,8 partitions; partition by stand-in views from the budget table; cells and area exclude the partitions
top-place-1,hsr_top,place,,,,,,,,8 partitions; station regions over the whole spine; DPL-0036 on 698 cells (runs/top-place-regions.rst)
top-place-2,hsr_top,place,,,,,,,,8 partitions; station regions at 60% of each column; DPL-0036 on 89 cells (runs/top-place-regions.rst)
top-place-3,hsr_top,place,-432,-5430,-139,0.099,,4694,,8 partitions; no regions; stand-in partition views; scan_en setup left out; worst paths scan ports and rst_n
top-synth-2,hsr_top,synth,,,,,,2944,20831,6 partitions; cells and area exclude the partitions
top-place-6,hsr_top,place,-251,-1798,2,,,,,as top-place-5 but timing-driven global placement with ports buffered after it (DONT_BUFFER_PORTS); same failing paths; placement 13 min at 2 threads
part-place-03,hsr_part,place (failed),,,,,,,,inclusive regions per channel unit; detailed placement failed on 277 cells (DPL-0036); not adopted
part-place-04,hsr_part,place,-10.5,-16.9,-13.8,,,7078,26599,RTL as of 16:22; clean build folder; synth+floorplan+place 11.5 min at 6 threads; two endpoints miss
top-place-7,hsr_top,place,-149,-1572,2,0.100,,3990,23838,6 partitions; RTL with the kill receiver's reset registered at the east edge; kill receiver placed mid-spine; worst kill0_credit (runs/top-place-6.rst)
top-place-8,hsr_top,place,-114,-1294,2,,,,,as top-place-7 with timing-driven global placement and ports buffered after it; kill receiver still mid-spine
top-place-9,hsr_top,place,,,,,,,,as top-place-7 with a region for the kill receiver and shade output at the spine's east end; DPL-0033 region check failed on 39 shade output cells; not adopted
top-place-10,hsr_top,place,-175,-303,-31,0.100,,3983,23844,kill receiver port registers fixed beside the kill pins before global placement (16 kill endpoints at -122 to -149 ps now +75 ps); partition views with the planned 200 ps latency; worst the unbuffered scan_out[12] (runs/top-place-10.rst)
top-cts-1,hsr_top,cts (stopped),,,,,,,,partition clock pins at the placed view's 1.45 pF; tree latency 2.5 to 3.6 ns at SS with 643 delay buffers; stopped in repair; views then given one BUFx12f of pin load (runs/top-cts-2.rst)
top-cts-2,hsr_top,cts,-58.7,-240,2.1,,,4581,30655,top-place-10 with the planned 200 ps partition latency; top registers 461 ps mean at SS against partition pins 257 to 272 ps; 5485 hold buffers; worst scan_out[12] and kill0 at -45 (runs/top-cts-2.rst)
top-grt-1,hsr_top,global route of top-cts-2,,,,0,,,,overflow 0 after 4 extra iterations; 515 mm of wire; stopped in the flow-mode repair that followed (scan_en into the partitions at -300 ps)
part-place-05,hsr_part,place,-269.4,-59158.4,-14.7,4700,,7143,27047,depth test tag writer and feedback commit fenced in their channels; overflow from global route with 5 congestion iterations; commit path spans the die; not adopted
part-place-06,hsr_part,place,54.9,0.0,-14.9,6682,,7127,26950,depth test and tag writer fenced; feedback free; setup met but queue buses routed through the macros; not adopted
part-place-07,hsr_part,place,-184.1,-2339.5,-14.4,505,,7252,28179,band buffers on nets that cross a column pair; issue multiplexers left in the tag channel; not adopted
part-place-08,hsr_part,place,-208.1,-1971.0,-14.4,430,,7263,28286,incremental placement around fixed band buffers; multiplexers stay; not adopted
part-place-09,hsr_part,place,-107.1,-1693.2,-14.4,2561,,7222,27883,cells of band units moved out of channels; stacked band buffers legalized below the band; not adopted
part-place-10,hsr_part,place,-2.6,-2.6,-14.6,2196,,7212,27775,top-level cells moved out too and band buffers spread; cells pushed into the rows above the short columns
part-place-11,hsr_part,place,-18.6,-37.6,-14.7,1945,,7206,27779,rows above the short columns blocked; adopted; band cells spill into the tops of the channels in legalization
top-place-11,hsr_top,place,-64.5,-90.5,-31,0.100,,3995,23897,as top-place-10 with every port buffer moved to its pin after global placement; scan_out[12] from -175 to -64.5 ps; kill ports met (runs/top-cts-2.rst)
top-cts-3,hsr_top,cts,-24.4,-65.8,-2.0,,,4565,30297,tree of top-place-11; scan_en tree with LVT trunk (454 ps to the east partitions); 5047 hold buffers; worst shd1_ready and kill1_valid behind their own hold buffers (runs/top-cts-2.rst)
top-grt-2,hsr_top,global route,-36.6,-62.3,-17.1,0,,4591,30626,global route of top-cts-3; func mode at global-route parasitics; 514 mm of wire; 290 more hold buffers; hold left on partition 5's ring scan input (ring_clk pins spread 253 ps); flow-mode scan_en into the partitions still -294 ps
part-place-12,hsr_part,place,-122.3,-2856.9,-15.3,17880,,7205,27722,scoreboard fenced into the tag channel; fences through legalization failed (DPL-0036 then DPL-0017); not adopted
part-cts-01,hsr_part,cts (stopped),-15.8,,-158.6,,,,,SRAM clock pins wired onto the net ahead of the nearest leaf buffer; loaded a tree branch with the macro wire; hold repair stuck; stopped
part-cts-02,hsr_part,cts,0.5,0.0,10.0,,,7968,35596,own BUFx4 for each SRAM; flow estimate after repair; 2618 hold buffers (7.0% of cell area); flop latency 319 ps SS 190 ps FF; spread 135 ps SS; SRAM 43 ps late
part-cts-03,hsr_part,cts,0.3,0.0,10.0,,,7946,35268,own BUFx12f for each SRAM; SRAM offset -8 ps SS; flop latency 320 ps SS 191 ps FF; spread 131 ps SS 77 ps FF; hold buffers 7.0% of cell area; build/hsr_part_cts2
part-grt-02,hsr_part,global route (stopped),,,,17337,,,,after part-cts-02; overflow rising over 15 of 30 iterations; band 69% full after CTS and hold buffers; stopped; no detailed route
top-route-1,hsr_top,detailed route (stopped),,,,0,,,,detailed routing of top-grt-2 at 4 threads; first pass at 80% after 43 min with 6776 markers and 9 GB; stopped for lack of time
part-place-13,hsr_part,place,-87.5,-167.5,-15.0,,,7208,27735,die 123.66 x 120.42 um with a 50 um band; band 48% full after placement; floorplan check fails on utilization (50% against 54%) (runs/part-grt-03.rst)
part-cts-04,hsr_part,cts,0.8,0.0,10.0,,,7995,35705,clock tree of part-place-13; 1721 hold buffers; band 58% full (69% with the 40 um band) (runs/part-grt-03.rst)
part-grt-03,hsr_part,global route (stopped),-94.2,-801.8,,0,,,,global route of part-cts-04; overflow 790/40/3 at iterations 5/10/15 then 0; setup repair at global-route parasitics from -195 to -94 ps stopped; no hold repair or detailed route (runs/part-grt-03.rst)
part-cts-05,hsr_part,cts,0.2,0.0,10.0,,,8151,37785,clock gates ICGx2 LVT and cloned to 48 registers; tree balanced from timed arrivals; SS flop latency 229 ps mean from the pin; spread 56 ps SS 41 ps FF; hold buffers 8.0% of cell area (runs/part-cts-05.rst)
part-grt-04,hsr_part,global route,46.4,0.0,-28.4,0,,8151,37785,global route of part-cts-05 without repair; slack at global-route parasitics read back from guides at SS; clock nets with a non-default rule get no wire capacitance from the global-route estimate (runs/part-grt-04.rst)
top-place-12,hsr_top,place,,,,,,4007,24007,die 412 x 300.52 um for the 123.66 x 120.42 um partition; channels 9.99 um; spine 40.23 um; only flow-mode timing reported (scan_en before its tree) (runs/top-cts-4.rst)
top-cts-4,hsr_top,cts,-118.6,-375.1,3.0,,,4739,32539,own trunk and column taps; top registers balanced to pin mean plus 320.7 ps (4_cts view); pins 258-262 ps; registers 560-589 ps against 581 ps; 6606 hold buffers (10.2% of area) (runs/top-cts-4.rst)
top-grt-3,hsr_top,global route,-24.8,-42.5,8.4,0,,4777,32967,global route of top-cts-4 with the leaf rule; trunk nets were signal nets so the routed trunk ran faster and the pins spread 211-232 ps; hold buffers 10.6% of area (runs/top-cts-4.rst)
part-synth-02,hsr_part,synth,,,,,,6802,28164,RTL with registered read ports and queue buses; clean build/hsr_part
part-place-14,hsr_part,place,-113.7,-309.2,-14.7,,,7493,30736,50 um band in the committed flow; floorplan 52.0%; worst u_depth_test/write_punch to the tag writer through the band buffers
part-cts-06,hsr_part,cts,0.8,0.0,10.0,,,8625,40524,balanced tree without non-default rules; SS flop latency 246 ps mean from the pin; spread 55 ps SS 34 ps FF; 7260 hold buffers 9.35% of cell area; buffer cap raised to 30% (runs/part-cts-06.rst)
part-grt-05,hsr_part,global route (failed),,,,7673,,8625,40524,global route of part-cts-06 did not converge in 30 iterations (35 min); 577 mm of wire against 424 mm before the registered read ports; overflow at the lower band edge over the depth and tag columns (runs/part-grt-05.rst)
part-route-01,hsr_part,detailed route (failed),,,,0,,8151,37785,detailed route of part-grt-04 (previous RTL) stopped after 10.6 min at 8 threads with DRT-0255 on 14 workers along the pin edges of the depth register files; every macro pin half an M4 pitch off the tracks; macros now placed on tracks (runs/part-route-01.rst)
top-synth-3,hsr_top,synth,,,,,,,20956,RTL 1c51c7e with every top input straight into a flop; cells exclude the partitions
top-place-13,hsr_top,place,,,,,,4149,24161,committed flow on the new RTL; partition views from the tree of part-cts-05; only flow-mode timing reported (runs/top-route-2.rst)
top-cts-5,hsr_top,cts,-116.2,-162.6,8.2,,,5011,33618,trunk and balance to 242.5 ps; pins 249.5-251.9 ps; registers 483-511 ps against 493 ps; 6605 hold buffers (9.6% of area) (runs/top-route-2.rst)
top-grt-4,hsr_top,global route,-10.5,-15.8,10.0,0,,5063,34160,pins 254-263 ps; registers 494-533 ps against 501 ps; ring pins 272-289 ps; hold buffers 10.1% of area; worst the west scan input into partition 5 (runs/top-route-2.rst)
top-route-2,hsr_top,detailed route (stopped),,,,0,12881,,,detailed routing of top-grt-4 at 4 threads; pin access 8 min; first pass 53 min with 12881 markers (M2 6300 and M3 3270; M7 10); stopped in the second pass for lack of time (runs/top-route-2.rst)
part-place-15,hsr_part,place,-12.6,-46.6,-14.2,,,7491,30781,issue register's depths fenced in the depth channel; 1483 cells moved from channels into the band (2169 in part-place-14); input stage back at x 31 um and scoreboard at x 79 um (runs/part-grt-06.rst)
part-cts-07,hsr_part,cts,1.0,0.0,10.0,,,8348,36293,chains stitched again by clock gate group and leaf net after the tree; 2866 hold buffers 3.88% of cell area (7260 and 9.35% in part-cts-06); 145 of them on scan links (runs/part-grt-06.rst)
part-grt-06,hsr_part,global route (failed),,,,2899,,8348,36293,did not converge in 30 iterations (39 min at 4 threads); 507 mm of wire; overflow left over the depth and committed-tag columns where write_depths reach band buffers legalized east of the full rows above the depth channel (runs/part-grt-06.rst)
part-route-02,hsr_part,detailed route (stopped),,,,0,23971,8151,37785,part-grt-04 (previous RTL) with the macros on the M4 tracks; no DRT-0418 and no DRT-0255; first pass 60 min at 8 threads left 23971 violations; stopped early in the second pass (runs/part-route-02.rst)
part-place-16,hsr_part,place,-132.8,-1163.2,,,,,,pocket over the third depth column fenced with the depth channel; 2753 cells moved into the band; scoreboard pushed to the band's east edge at 95-99% density; not adopted (runs/part-grt-07.rst)
part-cts-08,hsr_part,cts,0.1,0.0,10.0,,,,,tree of part-place-16; balance target 289 ps; 2099 hold buffers; scan flush of this database passes (runs/part-grt-07.rst)
part-grt-07,hsr_part,global route (stopped),,,,25472,,,,part-cts-08 with layer adjustments M2 0.35 M3 0.20 M4 0.10 M5 0.10; summed overflow 27255/24849/25472 after 5/10/15 extra iterations; stopped (runs/part-grt-07.rst)
part-grt-08,hsr_part,global route,-507.2,-233267.2,-104.0,1449,,,,committed placement (as part-place-15 and part-cts-07) with the new layer adjustments and -allow_congestion; 491 mm of wire; overflow left over the committed-tag columns; band-buffer settling gave 1601 after 20 iterations and was not adopted; no repair at global route; register and SRAM clocks detoured through the overflow (runs/part-grt-08.rst)
part-route-03,hsr_part,route and final,-510.2,-305958.6,-113.6,1449,16282,8347,36296,detailed route of part-grt-08 bounded at four passes (35771/20006/20272/16282 violations; 58 min at 9 threads); 95% of violations in the band over the depth channel; first GDS; timing from the flow's extraction (runs/part-route-03.rst)
top-place-14,hsr_top,place,,,,,,,,committed flow from a clean build on views of the partition's placed database (runs/top-route-3.rst)
top-cts-6,hsr_top,cts,-104.5,,10.0,,,,,trunk and balance on views of part-cts-08 (latest partition flop 289 ps): clk pins 243.3-248.7 ps; own sinks 472.9-505.4 ps against 489.5 ps; 5445 hold buffers; worst gen_part[4].u_part/scan_en (runs/top-route-3.rst)
top-grt-5,hsr_top,global route,-159.4,,10.0,0,,,,0 overflow; 515 mm of wire; 150 more hold buffers; worst the scan_en input of partition 4 (runs/top-route-3.rst)
top-route-3,hsr_top,detailed route (stopped),-159.4,,10.0,0,30,,,detailed route of top-grt-5 at 6 threads bounded at 20 passes: 12747/1361/860/81/30/30 violations after passes 0-5; stopped by mistake; route bounded at four passes since (runs/top-route-3.rst)
part-signoff-1,hsr_part,sign-off,-510.2,,-113.6,1449,16286,5383,34157,signoff run on part-route-03: FAIL before the pending list was brought up to date; 15 checks pass that waited for routing; slack electrical clocks routing drc lvs ir record fail with figures (runs/part-signoff-1.rst)
top-route-4,hsr_top,detailed route,,,,0,81,,,detailed route of top-grt-5 bounded at four passes: 12747/1361/860/81 violations in 113 min at 6 threads (runs/top-route-3.rst)
flat-1,both,flat timing,-507.7,-1796709.4,-378.2,,,,,flat timing and clock report on part-route-03 and top-route-4 (top with the flow's own extraction): boundary input hold -59.1 ps at FF; insertion 652.0 ps at SS; skew 249.3 ps with derates; flat_timing.tcl now takes the worst over all path groups (runs/flat-1.rst)
top-signoff-1,hsr_top,sign-off (stopped),,,,0,81,,,signoff run on top-route-4 stopped after 26 min before drc and mutants; slack passes; equiv and gatesim fail on gen_part[0] ring_in_data[12]; LVS 19 shorts 768 opens; 9 rows that waited for routing removed (runs/top-signoff-1.rst)
part-grt-09,hsr_part,global route,-562.0,,-85.8,1223,,,,soft blockage over the depth channel's mouth with frozen pins: overflow 1449 -> 1223; placed WNS -3.35 ps; stopped in the repair (runs/part-grt-09.rst)
part-grt-10,hsr_part,global route,-23.1,-70.7,,0,,,,60 um band (die 123.66 x 130.42) with the mouth blockage: no overflow; 446 mm; setup -245 -> -23.1 ps in the stage's repair; hold repair did not end; adopted (runs/part-grt-10.rst)
part-grt-11,hsr_part,global route,,,,11560,,,,depth pair between the tag and queue pairs: overflow 11560 after 5 iterations at the moved mouth; stopped; not adopted (runs/part-grt-11.rst)
top-route-5,hsr_top,detailed route,-18.2,-55.9,1.4,0,12,,,top rebuilt on part-route-03's final views with frozen pins and scan-out buffers; seven router passes 12365/1504/754/103/20/12/12 in 94 min at 8 threads; flow report (runs/top-route-5.rst)
top-signoff-2,hsr_top,sign-off,-3.9,,5.4,0,11,4912,,complete signoff run on top-route-5: 13 pass; equiv rtl gatesim structure macros power now pass; slack -3.9 ps at scan_out[10]; ir 8.87%; drc lvs clocks electrical routing levels goals open (runs/top-signoff-2.rst)
top-grt-6,hsr_top,global route,,,,0,,,,top on the 130.42 um partition (die 412 x 320.50) from part-grt-10's tree-stage views: floorplan check passes; no overflow; 518 mm; bumps written again (runs/top-grt-6.rst)
flat-2,both,flat timing,-506.5,-1641508.7,-112.8,,,,,flat timing and clock report on part-route-03 and top-route-5 with both sign-off extractions: partition inputs miss hold at FF by up to 59.4 ps (views lacked the extraction; part_views.sh fixed); insertion 646.0 ps; skew 249.1 ps; IR sum 9.92%; flat_timing.tcl now takes the tree as built (runs/flat-2.rst)
part-signoff-2,hsr_part,sign-off,-510.2,,-113.6,1449,16282,5383,28153,signoff run again on part-route-03 with --record: figures as part-signoff-1; record row removed (runs/part-signoff-2.rst)
top-ir-1,hsr_top,IR,,,,,,,,own IR solution of top-signoff-2 with each partition pin cut into 5.4 um pieces: VDD 1.25% VSS 2.23% against sign-off 8.87%/8.22%; sign-off loads each partition at its pins' middles (runs/top-ir-1.rst)
part-route-04,hsr_part,detailed route,-102.2,,-81.3,1,2741,5403,28164,60 um band from synthesis at 8 threads: grt overflow 1 so the stage now repairs up to 50 (setup -218.4 to -52.0 ps); seven router passes 22840/8700/8768/4401/3570/3032/2741 in 86 min; violations at two channel mouths; upper clock nets detour through the band; ECO stopped (DRT-0509 then DRT-1231) (runs/part-route-04.rst)
part-signoff-3,hsr_part,sign-off,-102.2,,-81.3,1,2735,5403,28153,signoff run on part-route-04 with --record: 20 pass; routing ir drc lvs slack clocks electrical open; setup -102.2 ps (was -510.2) (runs/part-signoff-3.rst)
top-route-6,hsr_top,detailed route,-42.0,-72.1,,0,16,,,top on the 60 um band from part-grt-10's tree-stage views: V6 cut pitch in the rail stacks; seven passes 13535/2109/1900/194/38/18/16 in 111 min; final views give the partition 235.8 to 409.8 ps of tree path against 222.4 to 274.1; hold ECO on final views inserted 297 buffers for 4 ps of total and was stopped in its route (runs/top-route-6.rst)
flat-3,both,flat timing,-99.0,-55401.8,-81.3,,,,,flat timing and clock report on part-route-04 and top-route-6 with both sign-off extractions: every boundary path meets hold at every position corner and mode (inputs +13.8 ps at FF); misses inside the partition; insertion 678.9 ps; skew 230.9 ps; top IR spread 1.41%/2.29%; IR sum 2.47%/3.20%; top hold buffers 10.01% (runs/flat-3.rst)
top-signoff-3,hsr_top,sign-off,21.0,,-54.5,0,16,5109,20950,complete signoff run on top-route-6 with the final views: 19 pass; setup met; hold -54.5 ps at scan_in[2] into partition 0; V6 markers gone; macros fails on the tree-stage abstract; clocks pass (row removed); ir tool row (runs/top-signoff-3.rst)
part-cts-07,hsr_part,global route,-42.3,-1003.0,-10.7,0,,,,channel clock entries from part-route-04's placement: clk spread at SS on global-route parasitics 64.1 ps (was 174.9); tree-stage hold buffers 21 (was 1360); mean latency +32 ps; adopted (runs/part-cts-07.rst)
part-place-13,hsr_part,global route,,,,1072,,,,soft blockage 12 um over the queue channel's mouth: band overflowed (1072) and the stage did not repair; not adopted (runs/part-place-13.rst)
part-cts-08,hsr_part,cts,1.8,0.0,7.1,,,,,channel entries moved onto a buffer of their own on the port's net: port stage 41.2 ps (was 27.5) and target 402.4 ps (was 386.3); latest sinks are gated band flops; not adopted (runs/part-cts-08.rst)
part-route-05,hsr_part,detailed route,-115.8,,-19.9,0,4067,5459,28153,part-cts-07 routed at 8 threads: seven passes 24673/10736/10378/6101/4761/4302/4067 in 103 min; violations grew at the queue channel's mouth; sink spread 90.5 ps at SS (was 173.1); clock slew over 60 ps on 3 pins (was 57); port skew 15.1 ps passes; ECO repaired to +0.4/+10.0 ps but its route was stopped for time after four passes (runs/part-route-05.rst)
part-signoff-5,hsr_part,sign-off,-115.8,,-19.9,0,4050,5459,28153,signoff run on part-route-05 with --record (part-signoff-4 the same without): SIGNOFF OPEN; 20 pass; routing ir drc lvs slack clocks electrical open; 179 LVS shorts; 314 DRC markers on 37 windows (runs/part-route-05.rst)
top-route-7,hsr_top,detailed route,13.2,,-6.1,0,25,,,top from synthesis on part-cts-07's global-route views with the outline abstract: partition pins 202.1-204.6 ps; own sinks 548.0 ps against 548.4; 6635+285 hold buffers; seven passes 12719/2161/1714/154/32/26/25 in 133 min (runs/top-route-7.rst)
top-signoff-4,hsr_top,sign-off,3.3,,2.8,0,18,,,"signoff run --only the layout and timing checks on top-route-7 with part-route-05's final views (no drc or ir, not recorded): slack met everywhere; macros pass; clocks pass; 44 scan-enable pins over 320 ps; 14 shorts, 1 VDD-VSS LVS short (runs/top-route-7.rst)"
flat-4,both,flat timing,-129.5,-75025.1,-20.6,,,,,flat timing and clock report on part-route-05 and top-route-7: every boundary path meets hold at every position corner and mode (inputs +23.8 ps at FF); worst setup on scan_in ports into partition chains (view disagrees); insertion 625.0 ps; skew 146.9 ps; top hold buffers 9.93%; IR sum 2.50%/3.21% (runs/flat-4.rst)
part-eco-1,hsr_part,eco,-38.6,,-14.7,,5790,5436,,ECO on part-route-05 with the clock trim (clock_trim.tcl): 361 clock buffers resized; 92 cells resized and 20 hold buffers; seven router passes 34426/.../5788; sink spread 69.6 ps at SS (was 90.5); routing worse at the queue channel's mouth; adopted (runs/part-eco-1.rst)
part-signoff-6,hsr_part,sign-off,-38.6,,-14.7,,5790,5436,28153,signoff run on part-eco-1 with --record: SIGNOFF OPEN; 20 pass; setup -38.6 ps (35 endpoints) hold -14.7 ps (3); 182 LVS shorts; 423 DRC markers; routing ir drc lvs slack clocks electrical open (runs/part-eco-1.rst)
top-signoff-5,hsr_top,sign-off,3.3,,2.75,,18,5082,20950,complete signoff run on top-route-7 with part-route-05's final views and GDS and --record: SIGNOFF OPEN; 22 pass; 106 DRC markers inside a partition at its queue channel's mouth; 1 VDD-VSS short; routing ir drc lvs electrical levels goals open (runs/top-signoff-5.rst)
top-eco-1,hsr_top,eco (stopped),,,,,,,,top ECO with the clock trim on top-route-7: trim as predicted (own flops p1-p99 563.3-576.7 ps); ended with its machine in the router's third pass without a database (runs/top-eco-1.rst)
flat-5,both,flat timing (stopped),,,,,,,,flat timing and clock report on top-route-7 with part-eco-1: ended with its machine without a result (runs/top-eco-1.rst)
part-route-06,hsr_part,detailed route,-20.9,-277.1,-16.5,3,2774,,,partition rebuilt from synthesis on a new machine (grt at 8 threads route at 7): seven passes 23752/.../2774 violations; final report written; no ECO or sign-off; density-padding trial stopped in its tree stage (runs/part-route-06.rst)
part-grt-12,hsr_part,global route,0.9,0.0,-4.1,0,,,,sides arrangement (75.33 x 191.16 um at 54%): placed +41.68 ps; tree target 323.0 ps (clk sinks mean 322.1 spread 33.4 at SS); M3 51.9% M5 24.3%; not adopted for the latency (runs/part-grt-12.rst)
part-grt-13,hsr_part,global route,1.1,0.0,-4.8,0,,,,u arrangement (103.734 x 138.24 um at 54%): placed +35.45 ps; tree target 289.1 ps (clk sinks mean 291.3 spread 49.3 at SS); M3 48.7% M5 18.0%; adopted (runs/part-grt-13.rst)
part-route-07,hsr_part,detailed route,,,,0,0,,,u arrangement routed at the router's own bound: 10895/1292/1116/25/0 violations in 27 min at 8 threads; 0 antenna violations (runs/part-route-07.rst)
part-eco-2,hsr_part,eco,12.3,,8.0,,0,5187,28153,ECO with the clock trim on part-route-07: 395 clock buffers resized and 12 hold buffers; routed again to 0 violations; sign-off part-signoff-7 (runs/part-eco-2.rst)
part-signoff-7,hsr_part,sign-off,12.3,,8.0,,0,5187,28153,signoff run on part-eco-2 with --record: SIGNOFF FAIL only on six stale pending rows; electrical open (29 scan-enable pins over 320 ps slew at SS worst 360.2); IR 0.77% VDD 0.73% VSS; clk latency mean 225.0 ps SS 136.7 FF; sink spread 52.0 ps SS (runs/part-eco-2.rst)
top-grt-7,hsr_top,global route,-51.8,-101.9,9.9,0,,91320,,"top on the u partition (350.838 x 336.42 um, 118029 um2) on part-grt-13's views: partition pins 224.2-228.0 ps at SS at the tree stage (231.5-249.0 on global-route wires); own sinks mean 469.1 against 469.9; func setup +19.6 hold +7.1 by an own reading; setup miss is scan_en at the functional period (runs/top-grt-7.rst)"
part-eco-3,hsr_part,eco,-11.6,,,,0,,,ECO with repair_design on the extraction (9 slew nets 12 buffers) and 157 hold buffers from part-route-07; routed to 0; sign-off part-signoff-8 stopped after slack failed: a delay cell (HB1xp67) chosen by the slew repair drove three clock-gate enables (runs/part-eco-3.rst)
part-eco-4,hsr_part,eco,12.7,,2.7,,0,5185,28153,ECO from part-route-07 with the slew repair and the barred cells kept out: 12 slew buffers and 169 hold buffers; routed again to 0 violations (runs/part-eco-4.rst)
part-signoff-9,hsr_part,sign-off,12.7,,2.7,,0,5185,28153,signoff run on part-eco-4 with --record: 27 pass; the only failure the stale pending row of the slew miss it closed; IR 0.77%; clock latency 225.0 ps SS spread 58.8 ps (runs/part-eco-4.rst)
part-signoff-10,hsr_part,sign-off,12.7,,2.7,,0,5185,28153,signoff run on part-eco-4 with --record after the stale pending row went: SIGNOFF PASS hsr_part (28 passed) (runs/part-eco-4.rst)
top-route-8,hsr_top,detailed route,,,,0,0,,,top-grt-7 routed at the router's own bound at 7 threads: 12207/2029/1781/144/50/27/24/23/23/9/1/0 violations in 116 min (runs/top-route-8.rst)
top-signoff-6,hsr_top,sign-off,-19.7,,,,0,,,signoff run on top-route-8 with part-eco-4's views and GDS (no top ECO) with --record: SIGNOFF FAIL; 21 pass; routing drc lvs levels fail only on stale pending rows; setup -19.7 ps on a far partition's chain input; 1 pin 0.7 ps over 60 ps slew; IR tool row 8.09/11.0% with check-ir-top 1.63/1.55% (runs/top-signoff-6.rst)
part-clock-1,hsr_part,clock report,,,,,,,,clock report read again on part-signoff-9's extraction with the nominal spread on late arrivals: 47.8 ps SS 27.4 ps FF; early and late part at one pin by up to 23.6 ps from the Liberty's capacitance ranges (runs/part-clock-1.rst)
top-hold-1,hsr_top,analysis,,,,,,,,6115 hold buffers of top-route-8 (8.94% of cell area) traced: 2816 on shift links QN to SI and most longer chains (about 70%); the top never stitched its chains again after the tree (runs/top-hold-1.rst)
part-rebuild-1,hsr_part,sign-off,22.4,,5.5,0,0,5184,,partition from a clean clone of 878a146 (make signoff stopped after the partition views): 27 pass; clock slew 75.0 ps at TT on 2 pins of one BUFx8 leaf (runs/part-rebuild-1.rst)
top-grt-8,hsr_top,global route,-58.0,,,0,,,29548,top with its chains stitched again along the tree and M9 supply pins: 2643 hold buffers (4.11% of cell area) against 6115 (8.94%); detailed route stopped after its first pass (runs/top-grt-8.rst)
top-eco-2,hsr_top,eco,1.1,,-2.2,,0,,,ECO on top-route-8 with setup repaired under scan_en/test_mode 0 at a 20 ps margin: 94 slew buffers 455 hold buffers 366 clock buffers resized; routed to 0 in 17 passes (runs/top-eco-2.rst)
top-signoff-7,hsr_top,sign-off,,,-2.2,,,,,signoff run on top-eco-2 with --record: setup met; hold -2.24 ps at FF on 2 shift links; electrical passes (stale row); IR tool row 8.09/11.0% (runs/top-eco-2.rst)
flat-5,flat,flat timing,1.1,,-2.2,,,,,flat on top-signoff-7 and part-signoff-9: insertion 471.7 ps; skew 100.2 ps with the shared trunk credited (114.2 without) against 100; boundary hold met at every position (runs/top-eco-2.rst)
part-eco-5,hsr_part,eco,14.4,,3.2,,0,5184,,ECO with the clock slew repair (resize or split) on part-rebuild-1's routed database: 3 leaves split; 115 hold buffers; routed to 0 (runs/part-eco-5.rst)
part-signoff-11,hsr_part,sign-off,14.4,,3.2,,0,5184,,signoff run on part-eco-5 with --record: SIGNOFF PASS hsr_part (28 passed); clock slew 50.4 ps (runs/part-eco-5.rst)
top-eco-3,hsr_top,eco,28.8,,5.4,,0,,,"second ECO round on top-eco-2 (hold on the first round's own extraction): 214 clock buffers resized, 150 hold buffers; routed to 0 in 21 passes (runs/top-eco-3.rst)"
top-signoff-8,hsr_top,sign-off (partial),28.8,,5.4,,,,,"signoff --only parasitics,electrical,slack,clocks,routing on top-eco-3: every item passes; the hold row removed; drc lvs ir and function checks not run (runs/top-eco-3.rst)"
flat-6,flat,flat timing,3.8,,2.7,,,,,flat on top-signoff-8 and part-signoff-9: setup and hold met at SS and FF in func and shift; insertion 471.3 ps; skew 113.5 ps without the shared-trunk credit (runs/top-eco-3.rst)
clock-6,flat,clock report,,,,,,,,clock report on top-signoff-8 and part-signoff-9: skew 99.6 ps at SS with the shared trunk credited (met by 0.4 ps) 68.8 FF; insertion 468.7 ps; pin spread 8.0 ps (runs/top-eco-3.rst)
top-signoff-9,hsr_top,sign-off,28.8,,5.4,,0,118029,34169,full signoff run on top-eco-3: SIGNOFF OPEN with only the tool IR row (8.09/11.0%) and the throughput goal open; 28 passed incl. DRC LVS mutants; check-ir-top 1.67/1.55% and IR sum 2.44/2.28% by targets.py; top hold buffers 9.70% (runs/top-eco-3.rst)
release-1a,hsr_part,eco,,,-7.2,,4684,,,first start of make signoff on a clean clone of 29401da: the partition ECO's route tried again in one session after DRT-1231 ended at 4684 violations and the stage passed; stopped (runs/release-1.rst)
release-1,hsr_part,sign-off,10.5,,4.2,0,0,5184,,make signoff on a clean clone of 90e1337/f8123b6: partition ECO routed in a session of its own to 0; SIGNOFF PASS hsr_part; top detailed route 0 violations; top final ECO views and sign-off not yet run (runs/release-1.rst)
part-clock-2,hsr_part,clock report of release-1,,,,,,,,sink spread 43.4 ps at SS: two SRAM clock pins behind leaf splits placed at the SRAMs' corners (fixed in the ECO's split; not yet built) and the depth test's gated leaves 13 ps after the median
clock-7,hsr_top,clock trim of top-eco-3 (no routing),,,,,,,,partition pin spread at SS 7.7 -> 1.1 ps with RVT sizes and a 1 ps aim on the pin buffers; FF 14.6 -> 16.5 ps; not yet built
part-cts-09,hsr_part,tree stage (four trials) and global route,-8.4,,-12.2,,,,,clock gates clustered by 5: better at the tree stage (flops p1..p99 25.6 -> 19.4 ps) but worse at global route (spread 57.1 against 40.5 ps; setup -8.4 against +2.7 ps); not adopted
release-1b,hsr_part,sign-off,19.5,,9.2,0,0,5179,32689,"make signoff fourth start on a clean clone of 9eb56eb: partition ECO routed to 0 on the first try; SIGNOFF PASS hsr_part (27 passed); IR 0.77%; clock report spread 44.2 ps (runs/release-1.rst)"
release-1c,hsr_top,sign-off,-19.3,,8.1,0,0,4655,29564,"make signoff fourth start: top after two ECO rounds; SIGNOFF FAIL on 26 SS slew pins (one scan-enable leaf, one partition chain input) and -19.3 ps setup on scan_in[10]; ir tool row and goals open; DRC and LVS pass (runs/release-1.rst)"
release-1d,flat,own scripts,-58.1,-66.2,5.0,,,,,"own scripts of the fourth start: flat SS func setup -58.1 ps on two chain inputs; skew 86.3 ps; insertion 435.5 ps; partition pin spread 1.5 ps; hold buffers top 4.49%; IR per rail 2.33/2.38%; check-bad-scripts pass (runs/release-1.rst)"
release-1e,hsr_top,sign-off,6.6,,10.0,0,0,4656,29578,"make signoff fifth start (b96dc94, same clone): the last ECO round (6 slew buffers, setup repair, 8 hold buffers) routed to 0 on its second try; SIGNOFF OPEN hsr_top with only the ir tool row and goals open, 27 passed (runs/release-1.rst)"
release-1f,flat,own scripts,-5.9,-5.9,5.0,,,,,"own scripts of the fifth start: flat SS func setup -5.9 ps on scan_in[12] into gen_part[5]; every other flat corner and mode met; skew 86.3 ps; insertion 435.5 ps; top hold buffers 4.50%; check-bad-scripts pass (runs/release-1.rst)"
release-2a,hsr_part,sign-off,14.7,,9.1,0,0,5183,28153,"release-2 on the repaired RTL (7be62f3), partition after part-eco-fix: SIGNOFF FAIL on electrical alone, 53 loads of one select net in u_input at 382 ps against 320 ps; IR 0.77%; clock slew 51.0 ps (runs/release-2.rst)"
release-2b,hsr_top,sign-off,27.6,,8.8,0,0,4798,21359,"release-2 top after three ECO rounds on that partition's final views: SIGNOFF FAIL on levels alone (the partition has no passing run), goals open; IR 1.12% passes, so the tool row went (runs/release-2.rst)"
release-2c,flat,own scripts,-5.4,-5.5,4.8,,,,,"release-2 own scripts: flat SS func setup -5.4 ps on scan_in[10] into gen_part[4]; skew 109.5 ps FAIL; insertion 477.9 ps; partition spread 42.8 ps; hold buffers top 4.73%; IR per rail 2.39/2.38%; RTL xprop cannot be elaborated by Icarus (runs/release-2.rst)"
release-2d,hsr_part,sign-off,-93.3,,10.0,0,0,5184,28153,"release-2 trial round part-eco-fanout (set_max_fanout 90 on the routed partition, 11 buffers): 455 slew pins up to 515 ps and setup -93.3 ps, so the round was taken out again (runs/release-2.rst)"
release-3a,hsr_part,sign-off,14.4,,8.3,0,0,5275,28153,"release-3 on the held-block repair (c83270c) with the flow's slew and fanout limits from placement (65550e9), partition after part-eco-fix: SIGNOFF PASS; worst slew 244 ps; IR 0.77/0.73%; clock slew 47.6 ps (runs/release-3.rst)"
release-3b,hsr_top,sign-off,22.5,,3.0,0,0,4877,21307,"release-3 top after its first ECO round alone (five route tries, four stopped on DRT-1231): SIGNOFF FAIL on ir alone, then SIGNOFF OPEN with the ir 'tool:' row back in pending (8.16/11.05%), goals open (runs/release-3.rst)"
release-3c,flat,own scripts,17.0,0.0,3.0,,,,,"release-3 own scripts: flat met at SS and FF in both modes; skew 88.8 ps PASS; insertion 487.2 ps; partition spread 37.4 ps; positions 2 and 3 latency 0.3/0.4 ps outside the published figure; top IR 1.69/1.66%; per rail 2.46/2.39%; check-bad-scripts pass (runs/release-3.rst)"
part-clock-3,hsr_part,clock report,,,,,,,,"release-3 partition, sink by sink on sign-off's SS extraction: the late end of the 37.4 ps spread is 28 head_entry flops behind clock_gate_clone_20 (31.9 ps without them); sizing the gate to ICGx3 and its first buffer to BUFx12f in OpenSTA read 33.4 ps, not placed or routed (runs/part-clock-3.rst)"
release-4a,hsr_part,sign-off,14.4,,8.3,0,0,5275,28153,"release-4: release-3's partition signed off again at f971f6a: SIGNOFF PASS, same figures (runs/release-4.rst)"
release-4b,hsr_top,sign-off,24.2,,9.7,0,0,4884,21307,"release-4 top after all three ECO rounds (one DRT-1231 retry in the hold round), flops 246.5 ps behind the partition pins: SIGNOFF OPEN on the ir 'tool:' row (8.16/11.05%, unchanged) and the throughput goal (runs/release-4.rst)"
release-4c,flat,own scripts,-0.1,-0.1,8.3,,,,,"release-4 own scripts: flat SS func setup under 0.05 ps short on scan_in[12] into gen_part[5] (read -0.0 and passed until flat_timing.tcl rounded down, dd3989e); skew 83.1 ps PASS; insertion 487.0 ps; latency at every position within 246.5 +/- 10 ps; partition spread 37.4 ps; top IR 1.68/1.66%; per rail 2.45/2.39% (runs/release-4.rst)"
