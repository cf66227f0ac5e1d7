.. ============================================================================
.. router_congestion.rst: router global routing and its floorplan
.. ============================================================================

==========================================
Runs 7 and 8: router congestion
==========================================

1 Run 7: the 162 x 119 um router
================================

The router placed in run 3's successor (162.108 x 118.8 um, the directory
upright at the middle of the south edge, timing-driven placement) was routed
globally in a scratch session with the flow's layer settings (M2 to M5, 25%
adjustment) and 30 extra iterations. It did not converge.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              444484        397758           89.49%             7 /  1 / 9533
   M3              651130        567125           87.10%             2 /  8 / 2367
   M4              500153        389892           77.95%             8 /  1 / 10683
   M5              480374        267653           55.72%             1 /  5 / 1555
   Total          2076141       1622428           78.15%            18 / 15 / 24138
   [INFO GRT-0018] Total wirelength: 1194497 um
   [INFO GRT-0303] Global routing runtime = 00:29:07

The overflow lay in one column over the directory and in a blob above it. The
256x32 blocks M1 to M4, so upright at the middle of the south edge it cut every
horizontal track of M2 and M4 across the lower 43 um of the router, and the
crossbar's horizontal wires, which join the SM pins on the north edge to the
bank pins on the west and east edges, crowded over it and above it.

2 Fix
=====

The directory moved to the south-east corner, away from the crossing, with the
east bank pins starting above it at 46 um. The router took the full height of
the bank row (148.446 x 129.6 um at the same core area), since horizontal
demand grows with its width and vertical demand with its height, and run 7's
per-layer use put the balance near that shape. Global placement became
routability-driven. The top's die followed (466.56 x 155.52 um, 11.27 um
channels, the top logic in a 17.28 um strip).

3 Run 8: the 148 x 130 um router
================================

The same RTL, placed on the new floorplan (``make place-wam_router``), gave a
WNS of +6.2 ps at 51.5% utilization. A global route with three extra
iterations in a scratch session gave:

.. code-block:: text

   M2              443636        335162           75.55%             6 /  1 / 7079
   M3              651214        463689           71.20%             1 /  7 / 1206
   M4              499646        372844           74.62%             7 /  0 / 5662
   M5              479956        259893           54.15%             1 /  6 / 857
   Total          2074452       1431588           69.01%            15 / 14 / 14804
   [INFO GRT-0018] Total wirelength: 989667 um

Wire length fell by 17% and use by 9 points, but the router still overflows.
The overflow is now horizontal, in the upper left and middle. A count of each
unit's flops by location showed why: the placer gathered the 20 source-and-bank
queues of all four banks (6,169 flops) into one cluster at about (40, 84) um,
since each queue's inputs come from the same five source registers. The feeds
of bank2 and bank3 then cross the whole router from that cluster.
