Runs
====

Every run that decided something has a record in this folder. The table gives its main
figures. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps of setup
uncertainty, at the last stage the run reached: before the clock tree it comes from placement
parasitics with ideal clocks and the SRAM clock pins 0.5 ns early, and for a routed run from the
sign-off run's extraction. Hold is the worst of the slow and fast corners. Area is the
standard-cell area of the stage, macros excluded. ``signoff.csv`` holds the main figures of the
last full sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01_unit_synthesis
     - 6e05eeb
     - unit synthesis
     - +3.249 (loop core), +1.520 (lane)
     - 0
     - not run
     - not run
     - not run
     - 641, 2,700
     - 6,623, 30,217
   * - r02_first_placement
     - 6e05eeb
     - placement
     - -1.257
     - -833.2
     - +0.086
     - not run
     - not run
     - 57,517 synthesized
     - 747,800 synthesized
   * - r03_short_paths
     - 5fcaffe
     - placement
     - -0.482
     - -224.2
     - +0.029
     - not run
     - not run
     - 59,408
     - 813,439
   * - r04_carry_select (split alone)
     - a204052
     - placement
     - -7.837
     - -3,851.7
     - +0.087
     - not run
     - not run
     - not recorded
     - not recorded
   * - r05_trial_placement
     - 56d3ecf
     - placement
     - -0.131
     - -8.406
     - +0.023
     - not run
     - not run
     - 59,343
     - 811,231
   * - r06_tree_and_global_route
     - 56d3ecf
     - global route
     - -0.370 (placement), -0.701 (tree), -2.229 (global route)
     - -108.9, -393.7, -1,168.8
     - +0.029
     - 0
     - not run
     - 58,647 placed
     - 806,033 placed
   * - r07_weighting_spread
     - 51eb74a
     - placement
     - -1.687
     - -528.7
     - +0.028
     - not run
     - not run
     - 58,641 placed
     - 804,327 placed
   * - r08_first_full_pass
     - 6e1ef1e
     - sign-off
     - -2.615
     - -734.3
     - -0.008
     - 0
     - 0 (router), deck passes
     - 63,042 placed
     - 893,768 placed
   * - r09_lane_placement_study
     - 6e1ef1e
     - placement
     - -0.147 to -1.986
     - -0.7 to -473.8
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - r10_routed_eco
     - 6e1ef1e
     - routed ECO on r08's database (repair and routing; stopped in the second antenna round)
     - -2.615 before, -1.758 repaired (resizer's estimate)
     - -734.4 before, -529.5 repaired
     - -0.008 before, +0.050 repaired
     - 0
     - 0 (router, after the ECO and the first antenna round)
     - not recorded
     - not recorded
   * - r11_release_run
     - 226bfe3
     - routed ECO and part of sign-off (stopped); figures before the ECO
     - -2.171
     - -729.8
     - +0.007
     - 0
     - 0 (router)
     - 52,277
     - 756,460
   * - r12_repair_buffers
     - 226bfe3
     - global route
     - -2.111
     - -1,861.4
     - +0.051
     - 0
     - not run
     - not recorded
     - not recorded
   * - r13_eco_chain_removal
     - 226bfe3
     - routed ECO on r11's database (flow's extraction with sign-off's rules)
     - -2.171 before, -1.307 after
     - -729.8 before, -697.9 after
     - +0.046
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - r14_release_run
     - 226bfe3
     - sign-off of the final database, SIGNOFF OPEN (release 1.0); the ECO was rejected
     - -1.844
     - -1,248.5
     - +0.026
     - 0
     - clean (sign-off)
     - 57,039
     - 888,147
   * - r15_inject_speed_script
     - 226bfe3
     - placement (trial, synthesis change only)
     - -1.109
     - -633.5
     - +0.058
     - not run
     - not run
     - 51,826
     - 791,912
   * - r16_generic_abc_and_reset_tree
     - 226bfe3
     - detailed route and a rejected ECO (trial on r14's outline; flow's extraction with
       sign-off's rules)
     - -1.430
     - -10.1
     - +0.008
     - 0
     - 0 (router)
     - 59,911 (placement)
     - 849,816 (placement)
   * - r17_receiver_region
     - 226bfe3
     - placement (trial)
     - -0.418
     - -5.1
     - +0.074
     - not run
     - not run
     - 60,317
     - 859,577
   * - r18_run
     - 226bfe3
     - sign-off of the final database, SIGNOFF FAIL (clock slew at the typical corner without a
       pending row when judged; setup open)
     - -0.431
     - -3.2
     - +0.049
     - 0
     - clean (sign-off)
     - 64,170
     - 940,728
   * - r19_port_registers
     - 226bfe3
     - global route (trial from r18's global placement)
     - -0.996
     - -62.9
     - +0.049
     - 0
     - not run
     - 60,383 (placement)
     - 854,325 (placement)
   * - r20_trials (r20c)
     - 226bfe3
     - global route (trial from r19's placement: tree nets round u_vec)
     - -1.013
     - -63.4
     - +0.051
     - 0
     - not run
     - not counted
     - not counted
   * - r20_trials (r20t)
     - 226bfe3
     - global route (trial from r18's floorplan: history multiplier region and tree nets)
     - -0.844
     - -43.6
     - +0.052
     - 0
     - not run
     - 63,926 instances (global route)
     - not counted
   * - r20_run
     - 226bfe3
     - detailed route, extracted with sign-off's rules (ECO's third start ended by a machine
       shutdown; no sign-off of an ECO'd database)
     - -0.081
     - -0.4
     - +0.026
     - 0
     - 0 router violations
     - 60,468 (placement)
     - not counted
   * - r21_run
     - 226bfe3
     - sign-off of the final database, SIGNOFF OPEN (setup on its pending row)
     - -0.048
     - -0.1
     - +0.050
     - 0
     - clean (sign-off)
     - 60,468 (placement)
     - 857,149 (placement)
   * - r22_run
     - 226bfe3
     - sign-off of the final database after the endpoint ECO, SIGNOFF PASS
     - +0.004
     - 0
     - +0.051
     - 0
     - clean (sign-off)
     - 64,110
     - 939,010
   * - r23_run
     - 226bfe3
     - ``make signoff`` from an empty build folder at f4aa991, SIGNOFF PASS (the same database
       as r22)
     - +0.004
     - 0
     - +0.051
     - 0
     - clean (sign-off)
     - 64,110
     - 939,010
   * - r24_tree_trial (B)
     - 226bfe3
     - detailed route, extracted with sign-off's rules (trial from r22's placement, branch
       ``trial-tree``; global route -0.695, TNS -39.1; recovery -0.117 after routing)
     - -0.183
     - -1.1
     - +0.027
     - 0
     - 0 router violations
     - 64,144 (global route)
     - 941,012 (global route)
