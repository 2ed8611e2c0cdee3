Runs
====

Each row is one flow run at 941.18 ps on core_clk, read at SS with OCV and uncertainty in the
functional mode. Timing before the clock tree uses ideal clocks and placement parasitics, so it is
an estimate. Hold, overflow and DRC are given once a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - fhc_lane
     - placement
     - +39.1
     - 0
     - not measured
     - not routed
     - not routed
     - 7,369 before scan
   * - place-2
     - fhc_lane
     - placement
     - +66.8
     - 0
     - not measured
     - not routed
     - not routed
     - 7,369 before scan
   * - place-1
     - fhc_top
     - placement
     - -26.3
     - -421.9
     - not measured
     - not routed
     - not routed
     - 6,275 before scan
   * - place-2
     - fhc_top
     - placement
     - -126.4
     - -3,658.6
     - not measured
     - not routed
     - not routed
     - 6,275 before scan
   * - place-3
     - fhc_top
     - placement with setup repair
     - -0.3
     - -0.3
     - not measured
     - not routed
     - not routed
     - 6,275 before scan
   * - place-3
     - fhc_lane
     - placement, 16 scan chains
     - +45.8
     - 0
     - not measured
     - not routed
     - not routed
     - 7,369 before scan
   * - place-4
     - fhc_top
     - placement, registered read grant, 77 scan chains
     - +22.2
     - 0
     - not measured
     - not routed
     - not routed
     - 6,275 before scan
   * - cts-1
     - fhc_lane
     - clock tree, stock builder, hold repair stopped (RSZ-0060)
     - -127.3
     - -11,104.4
     - -316.6 after 9,692 buffers
     - not routed
     - not routed
     - database not kept, hold buffers +7.8%
   * - cts-2
     - fhc_lane
     - own tree, 10 ps hold margin, hold repair stopped (RSZ-0060)
     - +0.006
     - 0
     - -190.3 after 9,284 buffers
     - not routed
     - not routed
     - database not kept, hold buffers +7.6%
   * - cts-3
     - fhc_lane
     - own tree, zero hold margin
     - +0.006
     - 0
     - +0.004
     - not routed
     - not routed
     - 9,249.7, of which hold buffers 347.5 and clock tree 481.2
   * - grt-1
     - fhc_lane
     - global route failed (GRT-0116)
     - not measured
     - not measured
     - not measured
     - 2,146 (M4 1,247, M5 893)
     - not routed
     - as cts-3
   * - grt-2
     - fhc_lane
     - global route, stopped in hold repair
     - -18.3
     - -273.9
     - -266.9, TNS -136,704.8
     - 0
     - not routed
     - not kept, hold buffers +3.8% more when stopped
   * - grt-3
     - fhc_lane
     - global route with clocks on M2 to M5, stopped in hold repair
     - -33.2
     - -1,595.0
     - -247.2, TNS -109,630.8 at the start
     - 0
     - not routed
     - not kept, hold buffers +1.2% more when stopped
   * - cts-4
     - fhc_lane
     - own tree with buffered gate branches, zero hold margin
     - -4.4
     - -4.4
     - +0.002
     - not routed
     - not routed
     - 9,864.5, of which hold buffers 412.3 and clock tree 1,029.1
   * - grt-4
     - fhc_lane
     - global route of cts-4 failed (GRT-0116)
     - not measured
     - not measured
     - not measured
     - 9,286 (M2 2,164, M3 2,288, M4 2,977, M5 1,857)
     - not routed
     - as cts-4
   * - grt-5
     - fhc_lane
     - global route of the v15 tree without repair (estimate only)
     - not measured
     - not measured
     - -292.2, TNS -104,483.1
     - not recorded
     - not routed
     - not kept
   * - cts-1
     - fhc_top
     - clock tree, own trunk, SRAM pins on the balanced taps
     - -225.0 (scan inputs into the lanes)
     - -8,009.8
     - +0.009
     - not routed
     - not routed
     - 2,735 hold buffers inserted
   * - cts-2
     - fhc_top
     - clock tree, own trunk, a buffer for each SRAM pin
     - -225.0 (scan inputs into the lanes)
     - -8,009.8
     - +0.007
     - not routed
     - not routed
     - 7,841.4, of which 3,286 hold buffers 239.5 (3.1%) and clock tree 351.6
   * - grt-1
     - fhc_top
     - global route of cts-2 failed (GRT-0116)
     - not measured
     - not measured
     - not measured
     - 480 (M6 446, M7 33, M2 1)
     - not routed
     - as cts-2
   * - grt-2
     - fhc_top
     - global route of cts-2 with congestion allowed, then detailed route
     - see the route record
     - see the route record
     - see the route record
     - see the route record
     - see the route record
     - as cts-2
   * - cts-5
     - fhc_lane
     - byte-gated pool, restitched chains, zero hold margin
     - -61.2 (outputs)
     - -5,644.3
     - +0.012 after 2,341 buffers
     - not routed
     - not routed
     - hold buffers +1.9%
   * - cts-6
     - fhc_lane
     - port branch from the root, large gates on their own hub
     - see cts-7
     - see cts-7
     - after 747 buffers
     - not routed
     - not routed
     - database not kept
   * - cts-7
     - fhc_lane
     - as cts-6, tree nets named apart, 5 ps hold margin
     - +9.1 (clock wires as M5)
     - 0
     - repaired, 903 buffers
     - not routed
     - not routed
     - hold buffers 1.55% of cell area
   * - grt-6
     - fhc_lane
     - global route of cts-7, M4 and M5 derated 15%
     - not measured
     - not measured
     - not measured
     - 47 (M2 13, M4 34); stopped after 40 minutes in the incremental route with congestion allowed
     - not routed
     - as cts-7
   * - cts-8
     - fhc_lane
     - chains start and end on port registers
     - not read
     - not read
     - repaired, 852 buffers
     - not routed
     - not routed
     - 
   * - grt-7
     - fhc_lane
     - global route of cts-8, M4 and M5 derated 15%
     - not measured
     - not measured
     - not measured
     - 35 (M2 7, M3 3, M4 24, M5 1); stopped
     - not routed
     - as cts-8
   * - grt-8
     - fhc_lane
     - global route of cts-8, M2 and M3 derated 20%, M4 and M5 10%; stopped in hold repair
     - -25.3 (pool read data) after setup repair
     - not read
     - 785 endpoints, -186.2; 25 buffers in 10 minutes
     - 1 (M4)
     - not routed
     - not kept
   * - grt-9
     - fhc_lane
     - global route of cts-8, M2 and M3 derated 15%, M4 and M5 5%, no repair after it (6 threads)
     - not read
     - not read
     - not read
     - 0
     - stopped in detailed route for grt-10
     - not kept
   * - grt-10
     - fhc_lane
     - as grt-9 with the flow's repair after global routing (8 threads)
     - +0.2 (from -221.8)
     - 0
     - 937 endpoints, left at -72.7, TNS -175.5
     - 0
     - see route-2
     - +1.3% for slew, +0.5% for hold
   * - place-5
     - fhc_top
     - 6.48 um strip above the lanes
     - +25.7
     - 0
     - not measured
     - not routed
     - not routed
     - 
   * - cts-3
     - fhc_top
     - lane views without a clock tree (placed lane), hold repair stopped (RSZ-0060)
     - not read
     - not read
     - -1,270.7 after 11,707 buffers
     - not routed
     - not routed
     - lane pins at 1,309 to 1,917 ps
   * - cts-4
     - fhc_top
     - lane views of cts-7, restitched chains
     - -819.0 (scan_out, budgets not yet from the mean arrival)
     - not read
     - repaired, 2,076 buffers
     - not routed
     - not routed
     - hold buffers 1.95% of cell area
   * - grt-3
     - fhc_top
     - global route of cts-4, then detailed route stopped (DRT-0255, pins between tracks)
     - not measured
     - not measured
     - not measured
     - 0
     - stopped
     - as cts-4
   * - place-6
     - fhc_top
     - macro pins on their tracks
     - not read
     - not read
     - not measured
     - not routed
     - not routed
     - 
   * - cts-5
     - fhc_top
     - clock tree of place-6, lane views of cts-7
     - -286.5 (scan inputs into the lanes)
     - -12,577.4
     - repaired, 1,484 buffers
     - not routed
     - not routed
     - 
   * - route-1
     - fhc_top
     - global and detailed route of cts-5, no repair after global routing
     - see sign-off
     - see sign-off
     - see sign-off
     - 0
     - 1 (M4 spacing at a stacked SRAM's pin)
     - 82,127 um2 with fill, 67%
   * - route-2
     - fhc_lane
     - detailed route of grt-10, stopped after three rounds
     - not measured
     - not measured
     - not measured
     - 0
     - 57,054 after round 3 (81,226 after round 1)
     - not kept
   * - grt-11
     - fhc_lane
     - trial: placement density 0.60, global route at derates 20% and 10%, no repair
     - not measured
     - not measured
     - not measured
     - 3 (M2 2, M4 1)
     - not routed
     - not kept
   * - grt-12
     - fhc_lane
     - trial: global route of cts-8 at derates 20% and 10%, 12 threads, no repair
     - not measured
     - not measured
     - not measured
     - 1 (M4); the flow's incremental route after it stopped (GRT-0116)
     - not routed
     - not kept
   * - place-4
     - fhc_lane
     - trial: pool registers fixed in an array before the final global placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not kept (half-perimeter 499,551 um against 262,734 um)
   * - place-5
     - fhc_lane
     - trial: as place-4, without routability-driven placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not kept (half-perimeter 348,450 um)
   * - cts-9
     - fhc_lane
     - clock tree of cts-8's placement, chains restitched by placement
     - +1.0
     - 0
     - +5.0 (4,819 hold buffers)
     - not routed
     - not routed
     - +5.0% in hold repair
   * - grt-13
     - fhc_lane
     - global route of cts-9 at derates 15% and 5%, no repair
     - not measured
     - not measured
     - not measured
     - 0 (517,951 um of wire)
     - not routed
     - not kept
   * - grt-14
     - fhc_lane
     - global route of cts-9 at derates 25% and 15%, no repair
     - not measured
     - not measured
     - not measured
     - 0 (526,839 um of wire)
     - not routed
     - not kept
   * - route-3
     - fhc_lane
     - global route as grt-13 with repair, detailed route at 8 threads, stopped in round 9
     - +1.2 at global route
     - 0
     - +2.7 at global route
     - 0
     - 959 in round 9
     - not kept
   * - route-4
     - fhc_lane
     - global route as grt-14 with repair (1,740 hold buffers), detailed route at 6 threads
     - +0.2 at global route
     - 0
     - +5.0 at global route
     - 0
     - 0 after round 15 (62 min)
     - 9,582 um2, 65%
   * - route-5
     - fhc_lane
     - clock tree with ICGx5 gates, fanout limit of 32 and hold margin of 8 ps in the repair after global routing, detailed route at 6 threads
     - +0.6 at global route
     - 0
     - +3.7 at global route
     - 0
     - 0 after round 15 (69 min)
     - see the sign-off record
   * - cts-10
     - fhc_lane
     - clock tree of cts-8's placement as cts-9, with the byte gates spanning 50 um or more split in two (390 of 970)
     - +1.3
     - 0
     - +5.0 (5,303 hold buffers)
     - not routed
     - not routed
     - not measured
   * - route-6
     - fhc_lane
     - repair after global routing without BUFx2 and BUFx3, margins of 30 ps setup, 10 ps hold and 20% slew, detailed route at 6 threads
     - +30.4 at global route
     - 0
     - +1.9 at global route
     - 0 (537,799 um of wire)
     - 0 after round 32 (101 min)
     - see the sign-off record
   * - place-7
     - fhc_top
     - synthesis with the top_apb fix, placement on route-4's lane views, section-table SRAMs 1.2 um apart
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-6
     - fhc_top
     - clock tree of place-7
     - -9.0 (scan input of u_lane3)
     - -14.5
     - 0 (1,650 hold buffers)
     - not routed
     - not routed
     - not measured
   * - route-2
     - fhc_top
     - global route with the flow's repair (legalizer reach 150 um), detailed route at 6 threads
     - -8.1 at global route (scan input of u_lane1)
     - -23.2
     - 0 at global route (320 hold buffers)
     - 0 (719,891 um of wire)
     - 0 after round 7 (53 min)
     - 82,162 um2 with fill, 67%
   * - place-8
     - fhc_top
     - synthesis and placement on route-5's lane views, test_mode freed in the flow's constraints, M7 to M9 straps at 12.6 um
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-7
     - fhc_top
     - clock tree of place-8 with ICGx5 for gates of 13 to 24 registers and the leaf buffers moved to their registers
     - -1.0 (scan input of u_lane3)
     - -1.0
     - 0 (1,321 hold buffers)
     - not routed
     - not routed
     - not measured
   * - route-3
     - fhc_top
     - repair after global routing with 5 ps of hold and 15% of slew in hand, detailed route at 6 threads
     - +0.3 at global route
     - 0
     - +5.0 at global route (763 hold buffers)
     - 0
     - 0 after round 7 (58 min)
     - see the top's routing record
   * - place-9
     - fhc_top
     - synthesis and placement as place-8, on route-6's lane views
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-8
     - fhc_top
     - clock tree of place-9 with the large gates' drivers at 24 registers and every last-level builder buffer moved to its loads (54 moved)
     - -30.3 (scan input of u_lane3)
     - -110.0
     - 0 (995 hold buffers)
     - not routed
     - not routed
     - not measured
   * - route-4
     - fhc_top
     - repair after global routing with a repeater every 150 um, no BUFx2 or BUFx3, 12 ps of hold and 20% of slew in hand, detailed route at 6 threads
     - -24.0 at global route (7 scan inputs of u_lane3)
     - -80.5
     - +12.0 at global route (1,229 hold buffers)
     - 0 (636,624 um of wire after detailed routing)
     - 0 after round 7 (56 min)
     - see the top's routing record

   * - eco-1
     - fhc_lane
     - timing ECO on route-6 with only the touched nets' wires taken up before the detailed route
     - -39.9 before the repair (extracted)
     - -272.6
     - -1.6 before the repair
     - not measured
     - stopped in round 0 (1,203,954 violations at 30%, 27 GB)
     - not measured
   * - eco-2
     - fhc_lane
     - timing ECO on route-6 at the platform's wire estimate, 25 ps setup, 4 ps hold and 25% slew in hand, whole lane routed again in detail at 6 threads
     - -37.1 (3 endpoints, extracted after routing)
     - -67.5
     - -1.1 (2 endpoints)
     - not measured
     - 0 after round 14 (90 min); database written after extraction, without the router's patches
     - see the route record
   * - eco-3
     - fhc_lane
     - as eco-2 with changed nets estimated at 3x resistance and 1.5x capacitance and slew repaired again after setup repair
     - -11.5 on the estimate before routing
     - not measured
     - +4.0 on the estimate
     - not measured
     - 45 after round 16, killed in its stubborn-tile rounds (30 GB)
     - not measured
   * - eco-4
     - fhc_lane
     - as eco-3, with the database written before the stage's own extraction
     - -11.5 on the estimate before routing
     - not measured
     - +4.0 on the estimate
     - not measured
     - 4 after round 34, stopped in round 37 by a memory guard (2 h 10 min); wrote nothing
     - not measured
   * - eco-1
     - fhc_top
     - timing ECO on route-4: a repeater on the clock branch to clk_gate_driver141, 15 ps setup, 4 ps hold and 25% slew in hand, whole top routed again in detail at 6 threads
     - -22.3 (2 endpoints, extracted after routing)
     - -29.1
     - +4.9
     - not measured
     - 0 after round 5; database written after extraction, without the router's patches
     - see the top's routing record
   * - eco-2
     - fhc_top
     - as eco-1 with new clock wires estimated on M6
     - +15.8 on the estimate before routing
     - 0
     - no violation on the estimate
     - not measured
     - stopped in round 3 to free memory for the lane's ECO
     - not measured
   * - eco-3
     - fhc_top
     - as eco-2 with the database written before the stage's own extraction, on the lane views of route-6 finished again
     - +11.8 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - not measured
     - 0 after round 8
     - see the top's routing record
   * - place-10
     - fhc_lane
     - placement of the frozen RTL with the pool in 18 placement regions, core_clk mid-south
     - -11.4
     - -30.7
     - not measured
     - not routed
     - not routed
     - not measured
   * - tree-1 to tree-6
     - fhc_lane
     - clock tree only on place-10, six tree structures (lane clock-tree record)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-11
     - fhc_lane
     - pool read by buffer, slot gates of 32 registers, tree-6, chains in tree order, hold with HB cells at zero margin
     - -57.2 (outputs)
     - -3,289.2
     - 399 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-15
     - fhc_lane
     - global route of cts-11, 30 ps setup, 10 ps hold and 20% slew in hand
     - -11.1 (outputs, own report)
     - -122.3
     - 292 hold buffers
     - 0
     - not routed
     - not measured
   * - route-7
     - fhc_lane
     - detailed route of grt-15 (8 rounds, 50 minutes, 20.9 GB), finished
     - -3.6 (sign-off, SS)
     - -7.2
     - -1.0 (sign-off, FF)
     - 0
     - 0
     - 9,289.7
   * - cts-9 to cts-11
     - fhc_top
     - trees on the lane views of cts-11 (top clock-tree record)
     - -108.6 (scan inputs into lanes)
     - -2,368.5
     - not measured
     - not routed
     - not routed
     - not measured
   * - grt-16
     - fhc_top
     - global route of cts-11 with 0.16 um trunk wires
     - stopped by GRT-0228
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
   * - eco-5
     - fhc_lane
     - timing ECO on route-7: 132 slot gates ICGx6p67DC, slew, setup and hold repair, whole lane routed again in detail (10 rounds)
     - -9.9 (sign-off, SS)
     - -22.5
     - -14.9 (sign-off, FF)
     - not measured
     - 0
     - 9,478.2
   * - place-10
     - fhc_top
     - placement on the lane views of route-7
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-12
     - fhc_top
     - trunk of cts-10 with its two feed buffers and double spacing, ICGx5 large gates; 414 groups balanced from 339 to 451 ps, 612 delay buffers
     - not measured
     - not measured
     - 1,574 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-17
     - fhc_top
     - global route of cts-12 (64 minutes, most in hold repair at 12 ps)
     - -56.4 (13 scan inputs into the lanes, 40% budget)
     - -8,525.7
     - 1,507 hold buffers
     - 0
     - not routed
     - not measured
   * - route-5
     - fhc_top
     - detailed route of grt-17 (6 rounds), finished from its route without the ECO, on the lane of eco-5
     - -11.7 (sign-off, SS)
     - -15.1
     - +5.5 (sign-off, FF)
     - 0
     - not run
     - 8,276.6
   * - cts-12
     - fhc_lane
     - make signoff on commit 836e978: tree of cts-11 with every slot gate of more than 16 registers split in two (232 of 322 gates)
     - +0.1 (repair's own figure)
     - not measured
     - 398 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-16
     - fhc_lane
     - global route of cts-12, 30 ps setup, 10 ps hold and 20% slew in hand (7.6 minutes)
     - +30.0 (repair's own figure)
     - not measured
     - 378 hold buffers
     - 0
     - not routed
     - not measured
   * - route-8
     - fhc_lane
     - detailed route of grt-16 at 12 threads (8 rounds, 30.6 minutes, 22.6 GB)
     - -25.5 (ECO's extraction, 1 endpoint)
     - -25.5
     - +3.3 (ECO's extraction)
     - 0
     - 0
     - not measured
   * - eco-6
     - fhc_lane
     - timing ECO on route-8 (no slot gate swapped), whole lane routed again in detail (8 rounds, 34.9 minutes), finished; the lane of make signoff
     - -24.5 (sign-off, SS)
     - -142.9
     - +6.0 (sign-off, FF)
     - not measured
     - 0
     - 9,501.8
   * - place-11
     - fhc_top
     - make signoff on commit 836e978: placement on the lane views of eco-6 (6.7 minutes of global placement)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-13
     - fhc_top
     - trunk of cts-12 with six large clock gates moved to their drivers' centre; 414 groups balanced to 435.5 to 466.3 ps in three passes
     - +5.5 (repair's own figure)
     - not measured
     - 1,397 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-18
     - fhc_top
     - global route of cts-13 (60 minutes, most in repair: 12.1 minutes of slew repair, then hold at 12 ps)
     - +0.1 (repair's own figure)
     - not measured
     - 925 hold buffers
     - 0
     - not routed
     - not measured
   * - route-6
     - fhc_top
     - detailed route of grt-18 at 12 threads (8 rounds, 42 minutes, 20.2 GB), finished from its route without the ECO, on the lane of eco-6; the top of make signoff
     - +3.5 (sign-off, SS)
     - 0
     - -14.0 (sign-off, FF)
     - 0
     - 0
     - 8,162.2
   * - tree-7 to tree-9
     - fhc_lane
     - clock tree only on the placement of cts-12: large gates' feeds and hubs split three ways (lane clock-tree record); none kept
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-13
     - fhc_lane
     - tree of cts-12; setup repair with 40 ps more in hand on the pool's 918 running-sum registers (flow/fhc_lane/pool_margin.tcl)
     - +0.7 with the extra margin (repair's own figure)
     - not measured
     - 398 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-19
     - fhc_lane
     - global route of cts-13 at 4 threads beside the top's ECO (20.3 minutes), the running sums' extra margin in the setup repair
     - +30.1 with the extra margin (repair's own figure)
     - not measured
     - 320 hold buffers
     - 0
     - not routed
     - not measured
   * - route-9
     - fhc_lane
     - detailed route of grt-19 at 12 threads (9 rounds, 39.8 minutes beside the top's sign-off), finished from its route without the ECO
     - -12.2 (sign-off, SS, 1 endpoint: head_select to tok_prb)
     - -12.2
     - -0.3 (sign-off, FF, 2 endpoints in u_packer)
     - 0
     - 0
     - 9,382.2
   * - eco-4
     - fhc_top
     - timing ECO on route-6 (13 branch repeaters, 58 nets buffered for slew, 7 hold buffers), whole top routed again in detail (7 rounds, 43 minutes), on the lane of eco-6
     - +7.0 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0
     - 8,178.3
   * - cts-14
     - fhc_lane
     - tree of cts-12; setup repair with 40 ps more in hand on the running sums and the head's 71 token registers
     - +0.7 with the extra margins (repair's own figure)
     - not measured
     - 398 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-20
     - fhc_lane
     - global route of cts-14, 14 ps of hold in hand (16.8 minutes beside other runs)
     - +29.9 with the extra margins (repair's own figure)
     - not measured
     - 805 hold buffers
     - 0
     - not routed
     - not measured
   * - route-10
     - fhc_lane
     - detailed route of grt-20 at 12 threads (7 rounds, 40.7 minutes beside other runs), finished from its route without the ECO
     - -8.4 (sign-off, SS, 1 endpoint: head_select to tok_prb)
     - -8.4
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 9,420.3
   * - place-12 and cts-14
     - fhc_top
     - the top of a make signoff run on the lane of route-9 (its views), stopped in its global route after 61 minutes to free the machine for route-11
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-15
     - fhc_lane
     - tree of cts-12; setup repair with 40 ps more in hand on the running sums and 80 ps more on the token registers
     - +0.3 with the extra margins (repair's own figure)
     - not measured
     - 398 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-21
     - fhc_lane
     - global route of cts-15 with 20 ps of hold and 30% of slew in hand; stopped in its hold repair (3,930 rounds, 3.5% of the cell area in hold buffers, mostly on scan hops, worst hold still 12.8 ps)
     - +30.0 with the extra margins (repair's own figure)
     - not measured
     - stopped
     - not measured
     - not routed
     - not measured
   * - grt-22
     - fhc_lane
     - global route of cts-15 at 12 threads (16.5 minutes): 14 ps of hold with 8 ps more into the packer's queue, 30% of slew in hand
     - +30.0 with the extra margins (repair's own figure)
     - not measured
     - 1,044 hold buffers
     - 0
     - not routed
     - not measured
   * - route-11
     - fhc_lane
     - detailed route of grt-22 at 12 threads (8 rounds, 45 minutes), finished from its route without the ECO
     - +14.1 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0
     - 9,467.1
   * - route-11 again
     - fhc_lane
     - make signoff on commit cc1becd: the lane rebuilt from its RTL, equal to route-11 in every logged and signed figure (detailed route 43.4 minutes, 22.4 GB); SIGNOFF PASS, and with the release bars
     - +14.1 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0
     - 9,467.1
   * - place-13
     - fhc_top
     - make signoff on commit cc1becd: placement on the lane views of route-11
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-15
     - fhc_top
     - trunk and tree of cts-13; 414 groups balanced to 433.1 to 464.0 ps in three passes; lane pins at 275.3 to 282.5 ps
     - not measured
     - not measured
     - 1,141 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-19
     - fhc_top
     - global route of cts-15 (35.7 minutes, hold at 12 ps)
     - +1.2 (repair's own figure)
     - not measured
     - 797 hold buffers
     - 0
     - not routed
     - not measured
   * - route-7
     - fhc_top
     - detailed route of grt-19 at 12 threads (7 rounds, 35.6 minutes, 19.8 GB)
     - +8.1 (ECO's extraction)
     - 0
     - +6.0 (ECO's extraction)
     - 0
     - 0
     - not measured
   * - eco-5
     - fhc_top
     - timing ECO on route-7 (5 branch repeaters, 54 slew buffers, 2 hold buffers), whole top routed again in detail (7 rounds, 35.7 minutes); the top of make signoff on commit cc1becd; SIGNOFF FAIL on hold (scan_in[73], reference point moved) and clock-pin slew (two registers behind detoured clock wires)
     - +14.8 (sign-off, SS)
     - 0
     - -9.7 (sign-off, FF, 1 endpoint)
     - 0
     - 0
     - 8,077.5
   * - eco-6
     - fhc_top
     - timing ECO on route-7 of make signoff with the new edits: 2 registers moved off detoured cluster-driver wires, port budgets measured again on the routed tree, 5 hold buffers; whole top routed again in detail (7 rounds, 28.7 minutes); whole run with the release bars passed every group but the record check; repeated with --record: SIGNOFF PASS fhc_top, 29 passed
     - +10.0 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 8,077.8
   * - route-11 on c3b80e3
     - fhc_lane
     - make signoff on commit c3b80e3: the lane rebuilt from its RTL, equal to route-11 (same global-route log lines and final DEF; detailed route 8 rounds, 26.0 minutes, 21.9 GB); SIGNOFF PASS, 27 passed, and 28 passed with the release bars
     - +14.1 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0
     - 9,467.1
   * - route-7 on c3b80e3
     - fhc_top
     - make signoff on commit c3b80e3: placement, tree, global route (32.7 minutes) and detailed route (7 rounds, 35.7 minutes, 19.8 GB) equal to those of route-7
     - +8.1 (ECO's extraction)
     - 0
     - +6.0 (ECO's extraction)
     - 0
     - 0
     - not measured
   * - eco-6 on c3b80e3
     - fhc_top
     - make signoff on commit c3b80e3: the ECO of eco-6 with the same edits (2 registers moved, 5 branch repeaters, 5 hold buffers), whole top routed again in detail (7 rounds, 34.9 minutes for the stage); SIGNOFF PASS fhc_top, 29 passed, every figure equal to eco-6's; clock-tree script fails on top insertion and skew only
     - +10.0 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 8,077.8
   * - cts-14 to cts-25
     - fhc_top
     - clock-tree trials of the fourth attempt on route-7's placement: the project's own tree below the port, with inverter or BUFx12f repeaters, depth 2 or 3, lane stubs on the trunk or on a tree of their own, taps of 12 or 24 (top clock-tree record)
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-26
     - fhc_top
     - clock-tree trial as cts-25 with a binary trunk of depth 3; registers 317.9 to 362.6 ps on the clock stage's estimate, 394.9 ps at SS on the clock-tree script's; not routed
     - +2.5 (repair's own figure)
     - not measured
     - 2,546 hold buffers
     - not routed
     - not routed
     - not measured
   * - cts-27
     - fhc_top
     - clock tree of make top-cts-binary on route-7's placement: 382 gates with 318 copies, 166 leaves, 72 taps of up to 16, binary trunk of depth 3, lane pins on their own tree; registers 314.6 to 359.5 ps on the clock stage's estimate, 394.6 ps at SS on the clock-tree script's; not routed
     - not measured
     - not measured
     - 3,126 hold buffers
     - not routed
     - not routed
     - not measured
   * - tree-10 to tree-13
     - fhc_lane
     - clock-tree trials on route-11's placement with the four hubs at the pin, or a third, half or two thirds of the way to it (lane clock-tree record); not routed
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - cts-16, route-12
     - fhc_lane
     - the lane's hubs half-way to its pin (fifth clock attempt) on route-11's placement; detailed route 9 rounds, 27.6 minutes, 23.1 GB; SIGNOFF PASS, 28 passed
     - +15.5 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - not measured
   * - cts-28 to cts-31
     - fhc_top
     - clock-tree trials of the fifth attempt on release 1.2's placement: lane line, node pairs, partner window (top clock-tree record)
     - not measured
     - not measured
     - 3,126 to 3,539 hold buffers
     - not routed
     - not routed
     - not measured
   * - grt-20, grt-21
     - fhc_top
     - global routes of cts-29 without repair, spacing rule alone and 0.16 um trunk wires; no overflow, no GRT-0228
     - not measured
     - not measured
     - not measured
     - 0
     - not routed
     - not measured
   * - cts-32, grt-22, route-8
     - fhc_top
     - fifth attempt routed on release 1.2's placement with the lane of route-12 (trial in the working build): clock stage 5.8 minutes, global route 21.1 minutes, detailed route 7 rounds, 27.4 minutes, 20.0 GB
     - +0.6 (ECO's extraction)
     - 0
     - +1.0 (ECO's extraction)
     - 0
     - 0
     - not measured
   * - eco-7
     - fhc_top
     - ECO of route-8 with the clock ECO (9 delay cells); SIGNOFF FAIL (hold -0.03 ps, 6 clock pins, trial's lane LEF, record); top insertion 326.0 ps, skew 68.3 ps, cross skew 131.5 ps at SS
     - +16.8 (sign-off, SS)
     - 0
     - -0.03 (sign-off, FF)
     - 0
     - 0
     - 7,979.4
   * - eco-8
     - fhc_top
     - ECO of route-8 with the partner window (180 delay cells), leaf detour edit and 12 ps of hold; timing groups of sign-off only: hold -2.1 ps at FF; top insertion 329.9 ps, skew 75.2 ps, cross skew 114.8 ps at SS
     - not measured
     - not measured
     - -2.1 (sign-off, FF)
     - 0
     - 0
     - not measured
   * - make signoff on e8b45c8
     - both
     - fifth attempt as the default flow from a clean checkout, 214 minutes: lane SIGNOFF PASS (27), top SIGNOFF FAIL (setup, clock and data slew, scan port budgets, record); top insertion 348.6 ps, skew 87.3 ps, cross skew 119.3 ps at SS
     - -9.6 (sign-off, SS)
     - not measured
     - not measured
     - 0
     - 0
     - not measured
   * - make signoff on dbb8878
     - fhc_lane
     - the third RTL change (one flop more in ``lane_rx``): SIGNOFF PASS (27)
     - +27.6 (sign-off, SS)
     - not measured
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 9,482.1
   * - make signoff on dbb8878
     - fhc_top
     - the third RTL change, release 1.2's clock plan: 46,252 cells at synthesis; clock stage +12.4 ps after its repair, 681 hold buffers; global route 50 minutes, its overflow at y = 40.5 um, x = 324 to 345 um removed by taking the non-default rule off four clock nets (GRT-0273); resumed from the clock-tree database: the global route's repair kept 45 hold buffers (hold -108.7 ps on the estimate), detailed route clean, timing ECO (4 branch repeaters, 8 registers moved, 60 buffers, 13 hold buffers); sign-off failed ``clocks`` (17 of 10,761 clock pins over 60 ps of slew at TT, worst 167.35 ps at ``u_ctab/g_answer[2].answer_data[46]``)
     - +16.7 (sign-off, SS)
     - not measured
     - +1.1 (sign-off, FF)
     - 0
     - 0
     - not measured
   * - make signoff on 548f2a9
     - fhc_lane
     - the fourth RTL change (the FIFO read side's reset from the registered copy): SIGNOFF FAIL, electrical (2 pins of ``u_stage/_02744_`` at 0.3263 ns of slew at SS against 0.32 ns); a trial of the lane's timing ECO stage was stopped in its detailed route for memory
     - +15.6 (sign-off, SS)
     - not measured
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,485.6
   * - make signoff on 548f2a9
     - fhc_top
     - the fourth RTL change, gate drivers at a register of their cluster (farthest register 38.7 um from its driver): clock stage 1,326 hold buffers; global route 79 minutes, no overflow, 809,083 um, the non-default rule taken off five clock nets (GRT-0273); its repair kept 44 hold buffers; detailed route clean; timing ECO (13 branch repeaters, 3 registers moved, 87 cells changed); SIGNOFF FAIL (levels, from the lane's FAIL; record, against release 1.2's recorded figures), clocks and electrical passed
     - +2.6 (sign-off, SS)
     - not measured
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 8,272.7
   * - flavor ECO on 548f2a9
     - fhc_lane
     - the lane of ``make signoff`` on 548f2a9 with the slew ECO by flavor (``flow/common/flavor_eco.tcl``, commit ``975e7db``): ``u_stage/g_buffer[15].low[16]`` SDFHx2 from RVT to LVT, the two pins from 326.3 to 286.2 ps at SS; views unchanged; SIGNOFF PASS (27); before it, the slew-only timing ECO with a second detailed route of the whole lane gave SIGNOFF FAIL (setup -45.4 ps, 110 pins over the slew limit at SS), and the stage as a final-report hook failed lvs (13 wires left out of the GDS)
     - +15.6 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,485.6
   * - flavor ECO on 548f2a9
     - fhc_top
     - the top of ``make signoff`` on 548f2a9, its database unchanged, its GDS merged again with the mended lane; SIGNOFF PASS (29), levels passing on the lane's PASS
     - +2.6 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 8,272.7
   * - clock ECO trial on 6daed13
     - fhc_lane
     - the flow of ``975e7db`` run again on a new machine by the make targets of ``make signoff``: the same flavor swap and figures as the run on 548f2a9; SIGNOFF PASS (28, ``lock`` now judged)
     - +15.6 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 9,485.6
   * - clock ECO trial on 6daed13
     - fhc_top
     - the figures of the run on 548f2a9 through the route (1,326 hold buffers at the tree, 809,083 um, 44 hold buffers kept); timing ECO with the trunk's clock ECO (1,476 BUFx4 delay cells on 1,007 of 1,053 core_clk groups, 8 on 4 of mac_clk's 16), 289 hold and 48 slew buffers; on its own extraction setup +4.3 ps and hold -34.7 ps; SIGNOFF FAIL (slack: hold -34.7 ps at FF on 6 endpoints, -20.9 ps at TT, -2.0 ps at SS; record); clocks, electrical, drc and lvs passed
     - +4.3 (sign-off, SS)
     - 0
     - -34.7 (sign-off, FF)
     - 0
     - 0
     - 8,451.9
