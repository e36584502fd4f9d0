route-5: detailed routing of route-4 with fill after routing, on 12 threads
==========================================================================

Route-4's global-route database (``5_1_grt.odb``, flow of commit e860917, RTL dd58beb) routed again in detail
with the routing stage of commit 8b66126: fill moved after detailed routing, and the router on 12 threads instead
of 8. A first start on 8 threads (commit 2d83856) was stopped after 14 minutes of routing, when the 12-thread
count was set.

With the fill after routing the router read under 100,000 instances (its log counts them by the hundred thousand, up
to 600,000 in route-4); pin access took 8 minutes on 12 threads (10 on 8 threads, 11 with the fill in route-4) and
memory at the start of routing was 3.4 GB instead of 5.9 GB. The first iteration gave nearly the same result as
route-4's (50,753), in 1 h 13 min against 2 h 3 min:

::

   [INFO DRT-0199]   Number of violations = 50705.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    845      0    362      0     48      0      8      0
   EOL                  0   2621      0    975      0    600      0     53      0      1      0      0
   Metal Spacing      764   2359      0   4365      0    779      0     69      0      6      0      0
   Recheck             17   4321      0   2899      0    821      0    184      0     31      0      6
   Short                0   4813    277   2183     75    885     24    101      4     74      1      0
   eolKeepOut           0  13506      0   3333      0   2968      0    318      0      9      0      0
   [INFO DRT-0267] cpu time = 12:51:35, elapsed time = 01:12:56, memory = 27883.20 (MB), peak = 30706.44 (MB)

The second iteration reached 30% after 27 minutes, with 40,934 violations counted, at 32.2 GB. It was stopped
there: at that pace the router would have ended late in the evening, after the session, and the clock tree change
of grt-5 had meanwhile made route-4's database out of date. Route-6 then routed grt-5's database with a cap on
the router's iterations. M2 holds over half of the first iteration's violations (27,607), most of them
end-of-line keep-outs, and M3 another 13,760.
