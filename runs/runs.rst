Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner (SS, 0.63 V, 100 C, 5% derates, 25 ps
uncertainty), with ideal clocks and placement-estimated wires up to
placement and extracted parasitics after routing. Hold is the worse of the
slow and fast corners. Runs r05 to r07 differ from r04 only after
placement.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01
     - 1085045
     - synthesis at 3, 4, 5 taps
     - 
     - 
     - 
     - 
     - 
     - 14,539 (4 taps)
     - 117,930 (4 taps)
   * - r02
     - 1085045
     - placement
     - -170.7
     - -18.5
     - not run
     - not run
     - not run
     - 15,290
     - 116,064
   * - r03
     - ba970dc (working copy)
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 14,408
     - 110,608
   * - r04
     - 08ec150
     - placement (CI flow)
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 14,415
     - 110,724
   * - r05
     - ba970dc (placement of r03)
     - route, extraction
     - -21.5
     - -0.02
     - -15.8
     - 0
     - 0
     - 24,018
     - 120,090
   * - r06
     - ba970dc (placement of r04)
     - clock tree, stopped in detailed route
     - +1.2 (at the tree)
     - 0.0
     - +16.7 (at the tree)
     - 0
     - not run
     - 23,612
     - 
   * - r07
     - ba970dc (placement of r04)
     - ECO, final views
     - +6.1
     - 0.0
     - +7.2
     - 0
     - 0
     - 23,836
     - 
   * - r07b
     - ba970dc (placement of r04)
     - route, final views, sign-off
     - +3.3
     - 0.0
     - +7.7
     - 0
     - 0
     - 23,836
     - 119,257
   * - q07b
     - ba970dc (the legs of r07b)
     - the stack's whole sign-off run
     - -256 (tool, port budgets)
     - 
     - -412 (tool, port budgets)
     - 0
     - 0
     - 17 (stack cells)
     - 
   * - r08
     - ba970dc (make signoff, commit a6813c5)
     - whole sign-off run, views, own checks
     - -22.4
     - -0.05
     - +1.5
     - 0
     - 0
     - 23,912
     - 119,418
   * - r10
     - ba970dc (commit 6d19c76)
     - route, extraction; the ECO stage's reroute was cut off with the machine, and its database lost
     - -8.6 (extracted), +5.3 after the ECO's repair, before its reroute
     - -0.01
     - +3.5
     - 0
     - 0
     - 
     - 
   * - r11
     - ba970dc (commit 1e21c2f)
     - sign-off of the leg, own checks, views
     - +15.9 (extracted)
     - 0.0
     - +10.0
     - 0
     - 0 in detailed route; deck, LVS and router check pass after the ECO fix (r11b)
     - 23,786
     - 118,397
   * - q11b
     - ba970dc (the legs of r11b, commit b52aa95)
     - the stack's flow, flat timing and whole sign-off run
     - +19.7 flat; -217 in the command (tool, port budgets)
     - 
     - +10.0 flat at FF; -319 in the command (tool, port budgets)
     - 0
     - 0 in detailed route; 3 LVS shorts, 2 deck markers
     - 17 (stack cells)
     - 
   * - q12t
     - ba970dc (the legs of r11b, abstract of commit abae0d6)
     - the stack's flow, routing, LVS and DRC deck
     - 
     - 
     - 
     - 0
     - 0; LVS and deck pass
     - 17 (stack cells)
     - 
   * - r12
     - ba970dc (make signoff, commit abae0d6)
     - whole sign-off run of both levels, views, own checks
     - +15.9 (leg); +19.7 flat (stack)
     - 0.0
     - +10.0 (leg and flat stack)
     - 0
     - 0; deck, LVS and router check pass at both levels
     - 23,786
     - 118,397
   * - q13t
     - ba970dc (the stack of r12 with the grid of commit 738b169)
     - the stack's flow, IR drop, DRC deck, LVS
     - 
     - 
     - 
     - 0
     - 0
     - 17 (stack cells)
     - 
   * - r13
     - ba970dc (make signoff, commit 738b169, tag v1.0)
     - whole sign-off run of both levels, views, own checks, hand-off
     - +15.9 (leg); +19.7 flat (stack)
     - 0.0
     - +10.0 (leg and flat stack)
     - 0
     - 0; deck, LVS and router check pass at both levels
     - 23,786
     - 118,397
   * - r14
     - ba970dc (the final database of release 1.0)
     - power and IR drop on the heavy window, both levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r14t
     - 1e52805 without the chain reorder (t1), with it (t2)
     - t1 to the final database with power and IR drop; t2 the clock tree stage
     - 
     - 
     - 
     - 0
     - 
     - 23,604 (t1), 23,497 (t2), tree stage
     - 107,703 (synthesis)
   * - r15
     - 1e52805 (make signoff, commit 1e52805)
     - whole sign-off run of both levels, views, own checks
     - +13.6 (leg); -5.5 flat (stack)
     - 0.0
     - +5.3 (leg)
     - 0
     - 0 in the leg; 7 deck markers in the stack
     - 15,878 (cells with signal pins)
     - 117,863
   * - r16
     - 1627546 (make signoff, commit 1627546)
     - whole sign-off run of both levels, views, own checks
     - +1.7 (leg); -10.0 flat (stack)
     - 0.0
     - +11.0 (leg)
     - 0
     - 0 in the leg; 10 deck markers in the stack
     - 15,880 (cells with signal pins)
     - 117,880
   * - r17
     - 55c29ee (make signoff, from 78a6a74)
     - whole sign-off run of both levels, views, own checks; the stack routed again at b0c15ad
     - +5.1 (leg); +5.1 flat (stack)
     - 0.0
     - +11.7 (leg)
     - 0
     - 0 in the drawn windows at both levels; four M4.W.5 markers in the leg outside them
     - 15,877 (cells with signal pins)
     - 117,852
   * - r18
     - 2553628 (make signoff, from e470ed3)
     - whole sign-off run of both levels, views, own checks; the leg the same as r17's up to the ECO stage
     - +5.1 (leg)
     - 0.0
     - +11.7 (leg)
     - 0
     - 0 in the drawn windows of the leg; the four M4.W.5 pin stubs of r17 drawn as metal
     - 15,877 (cells with signal pins)
     - 117,852
   * - r17t
     - r17's placement, scan hops with a 5 ps hold margin
     - trial of the leg from the tree stage; the ECO stage stopped (RSZ-0074)
     - +3.9 (route stage)
     - 0.0
     - -1.4 (route stage, before the ECO)
     - 0
     - 
     - 
     - 637 hold cells at the tree stage (8,211 in r17)
   * - r18t
     - r17's placement, scan hops with a 5 ps hold margin, trims up to the median leaf
     - trial of the leg from the tree stage to its final database and five sign-off checks
     - +2.9
     - 0.0
     - +0.9 (FF)
     - 0
     - not run
     - 23,042 (route stage)
     - 73.87 mW on the heavy window (76.53 in r17); 2,595 cells of hold repair (8,826)
   * - r19t
     - r18t's routed database, power recovery by downsizing in the ECO stage
     - trial of the ECO and final stages and the power check
     - -6.55
     - 
     - 
     - 0
     - not run
     - 23,016 (ECO stage)
     - 73.75 mW on the heavy window (73.87 in r18t); 801 pins over the slew limit; not taken
   * - r19
     - 00acae5 (make signoff, release 1.1)
     - whole sign-off run of both levels, views, own checks and make handoff
     - +3.8 (leg)
     - 0.0
     - +4.8 (leg)
     - 0
     - 0 in the drawn windows of two draws at each level
     - 15,170 (cells with signal pins)
     - 110,911; 73.88 mW on the heavy window
   * - r20
     - 56b0c44 (RTL freeze of 1.2)
     - synthesis by unit of 1.1 and 1.2, three placements at SS on the new outline, global route of the second
     - +1.0 (third placement)
     - 0.0
     - 
     - 0 (second placement)
     - not run
     - 11,646 (synthesis)
     - 88,795 synthesized, 91,613 placed; die 247.536 x 155.520 um
   * - r21
     - 0c95c50 (make signoff of the frozen 1.2 design, started at d2a24ad)
     - whole sign-off run of both levels, views, own checks and make handoff
     - +8.5 (leg)
     - 0.0
     - +3.7 (leg)
     - 0
     - 0 in the drawn windows at each level
     - 13,234 (cells with signal pins)
     - 92,387; 74.46 mW on the heavy window; leg FAIL on goals (die area, power, a misnamed pending row), check-clock 354.4 ps over 350
   * - r21b
     - r21's leg databases, configuration of 148d906
     - the leg's sign-off command again, with the corrected pending row and the 82.8 mW goal
     - +8.5
     - 0.0
     - +3.7
     - 0
     - 0 in the drawn windows
     - 13,234
     - SIGNOFF OPEN on the die-area goal only
   * - r22a
     - r21's placement, a branch net with more than 16 loads split into parts
     - trial of the tree stage and a global route of it
     - -32.3 (global route, before repair)
     - 
     - -1.3 (FF, global route)
     - 0
     - not run
     - 
     - tree stage latest branch 330.7 ps (328.4 in r21); registers at 329.6 to 385.3 ps at global route, skew 55.7 ps; not taken alone
   * - r22b
     - r22a and clock nets above the leaves on M6 and M7
     - trial of the tree stage and a global route of it
     - -34.4 (global route, before repair)
     - 
     - +2.1 (FF, global route)
     - 0
     - not run
     - 
     - tree stage latest branch 283.2 ps; registers at 275.1 to 320.8 ps at global route, skew 45.7 ps; taken
   * - r22
     - 158f884 (make signoff, release 1.2)
     - whole sign-off run of both levels, views, own checks, make handoff, review draws with seed 2
     - +10.2 (leg)
     - 0.0
     - +4.6 (leg)
     - 0
     - 0 in the drawn windows of two draws at each level
     - 13,176 (cells with signal pins)
     - 91,736; 73.73 mW on the heavy window; insertion 296.2 ps, skew 43.9 ps; rgc SIGNOFF PASS
   * - r23
     - 5d00639 (make signoff, RTL repairs of 1.2)
     - whole sign-off run of both levels, views, own checks
     - +17.4 (leg)
     - 0.0
     - +4.5 (leg)
     - 0
     - 0 in the drawn windows at each level
     - 13,185 (cells with signal pins)
     - 91,906; 73.72 mW on the heavy window; insertion 293.8 ps, skew 42.1 ps; rgc SIGNOFF FAIL on its IR goal (VSS 0.781% against 0.72%)
   * - r24
     - 1d6cda2 (make signoff from the tree stage, strap pairs of the buffer's own row)
     - sign-off run of both levels from the tree stage in r23's clone, views, own checks, make handoff, deck drawn with seed 2
     - +14.0 (leg)
     - 0.0
     - +4.6 (leg)
     - 0
     - 0 in the drawn windows of two draws at each level
     - 13,181 (cells with signal pins)
     - 91,872; 73.70 mW on the heavy window; insertion 295.1 ps, skew 39.9 ps; IR 0.533% VDD, 0.604% VSS; rgc SIGNOFF PASS
   * - r25a
     - 98001ba (make signoff, every port register held at its pin)
     - tree stage in a clean clone, then stopped
     - -18.3 (leg, tree stage)
     - -0.58
     - 
     - 
     - 
     - 
     - 91,977 at placement, where setup met; repair at the tree stage stalled on 76 paths from the res_ registers
   * - r25
     - b818243 (make signoff, port registers at their pins but the residual's)
     - whole sign-off run of both levels from a clean clone, views, own checks, make handoff, review draws with seed 2
     - +7.7 (leg)
     - 0.0
     - +4.6 (leg)
     - 0
     - 0 in the drawn windows of two draws at each level
     - 13,224 (cells with signal pins)
     - 92,173; 73.91 mW on the heavy window; insertion 293.8 ps, skew 54.3 ps; IR 0.636% VDD, 0.608% VSS; rgc SIGNOFF PASS
   * - r26
     - 1ba8079, checks at afba7de (make signoff, chain ends off port registers, SLVT output drive)
     - whole sign-off run of both levels from a clean clone, views, own checks
     - +7.1 (leg)
     - 0.0
     - +4.5 (leg)
     - 0
     - 0 in the drawn windows at each level
     - 13,228 (cells with signal pins)
     - 92,186; 73.98 mW on the heavy window; insertion 293.5 ps, skew 54.5 ps; IR 0.636% VDD, 0.609% VSS; rgc SIGNOFF PASS; stack output setup -169.0 ps
