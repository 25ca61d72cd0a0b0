.. ============================================================================
.. README.rst
.. Table of flow runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record of its own in this folder. The
following table lists them in order. Slacks are in ps at the slow corner
(setup) and the fast corner (hold), from the stage's own estimate unless the
stage is routed; area is the standard-cell area in um2, macros excluded.

=====  ====================  ==========  ======  ========  ======  =========  =====  ========
Run    Record                Stage       WNS     TNS       Hold    Overflow   DRC    Area
=====  ====================  ==========  ======  ========  ======  =========  =====  ========
A1     a1_first_placement    placement   -27.0   -36.0     --      --         --     21,242
A1t    a2_outline            tree        -48.4   -140.3    +5.4    --         --     23,184
A2     a2_outline            placement   -34.6   -45.2     --      --         --     21,262
A2r    a2_outline            placement   -84.5   -189.2    --      --         --     21,497
A3     a2_outline            placement   -79.8   -82.5     --      --         --     21,358
A3     a3_routing            tree        -83.2   -713.9    +5.8    --         --     23,041
A3     a3_routing            global      -93.0   -410.3    +5.0    0          --     23,535
A3     a3_routing            routed      -58.0   -676.9    +1.1    0          0      23,535
A4     a3_routing            placement   -67.0   -89.1     --      --         --     21,558
A4     a3_routing            tree        -57.1   -902.8    +5.1    --         --     23,425
A4     a3_routing            global      -43.8   -390.6    +5.0    0          --     23,850
A4     a3_routing            routed      -45.4   -100.7    -5.3    0          0      23,850
A4     a3_routing            ECO         -45.4   -101.0    +6.7    0          0      24,076
A5     a3_routing            placement   -35.8   -35.8     --      --         --     21,370
A5     a3_routing            tree        -106.8  -5,212.7  +5.0    --         --     23,318
A5     a3_routing            global      -81.9   -2,003.4  +5.0    0          --     23,699
A5     a3_routing            routed      -39.0   -313.0    -7.6    0          0      23,699
A5     a3_routing            ECO         -32.7   -306.6    +6.7    0          0      23,921
A5t    a3_routing            tree        -106.8  -5,212.7  +5.0    --         --     23,318
A6     a2_outline            placement   -37.9   -39.6     --      --         --     21,387
A6     a3_routing            tree        -122.8  -5,954.2  +4.4    --         --     22,994
A6     a3_routing            global      -118.5  -3,742.6  +5.0    0          --     23,317
A6     a3_routing            routed      -98.9   -2,223.1  -3.9    0          0      23,317
A6     a3_routing            ECO         -50.6   -1,560.7  +7.0    0          0      23,543
A7     a3_routing            placement   -10.7   -44.7     --      --         --     21,705
A7     a3_routing            tree        -71.5   -7,908.5  -45.3   --         --     23,771
A7     a3_routing            global      -26.8   -524.2    +5.0    0          --     24,251
A7     a3_routing            routed      -19.9   -48.9     +1.1    0          0      24,251
A7     a3_routing            ECO         +0.1    0.0       +7.0    0          0      24,478
A8     a3_routing            placement   -15.8   -38.2     --      --         --     21,750
A8     a3_routing            tree        -29.1   -495.2    +5.4    --         --     23,433
A8     a3_routing            global      +2.5    0.0       +4.6    0          --     23,892
A8     a3_routing            routed      +8.6    0.0       +0.7    0          0      23,892
A9     a4_hold               placement   +17.3   0.0       --      --         --     21,877
A9s    a4_hold               tree        +19.8   0.0       +5.0    --         --     23,294
A9     a4_hold               tree        -5.9    -5.9      +5.8    --         --     23,246
A9     a4_hold               global      +2.7    0.0       +5.9    0          --     23,676
A9     a4_hold               routed      +9.3    0.0       -2.1    0          0      23,676
A9     a4_hold               ECO         +9.4    0.0       +7.4    0          0      23,898
B1     a2_outline            placement   +4.8    0.0       --      --         --     21,830
A10    a5_signoff            ECO         +9.4    0.0       +7.4    0          0      23,898
B2     b2_route              ECO         +12.7   0.0       +7.0    0          0      23,661
A11    a6_signoff            placement   +1.2    0.0       --      --         --     21,879
A11    a6_signoff            tree        +5.5    0.0       +4.5    --         --     23,248
A11    a6_signoff            global      +1.8    0.0       +5.3    0          --     23,663
A11    a6_signoff            routed      +13.0   0.0       +5.6    0          0      23,663
A11    a6_signoff            ECO         +13.0   0.0       +5.6    0          0      23,663
B3     b3_route              placement   +0.4    0.0       --      --         --     21,830
B3     b3_route              tree        -54.8   -1,398.0  +5.2    --         --     23,041
B3     b3_route              global      -40.8   -839.8    +5.5    0          --     23,351
B3     b3_route              routed      -21.3   -292.6    -6.6    0          0      23,351
B3     b3_route              ECO         -16.6   -16.6     +7.7    0          0      23,635
A12    a7_closure            ECO         +13.0   0.0       +5.6    0          0      23,663
A13    a7_closure            routed      +17.3   0.0       +0.8    --         0      --
A13    a7_closure            ECO         +17.3   0.0       +6.1    --         0      --
A14    a7_closure            tree        -38.8   -625.3    +3.6    --         --     --
A14    a7_closure            routed      -9.0    -57.2     -0.5    --         0      --
A14    a7_closure            ECO         -9.3    --        +9.6    --         0      --
A15    a7_closure            routed      -16.0   -55.9     +1.9    --         0      --
A15    a7_closure            ECO         -50.9   --        +7.1    --         0      --
A16    a7_closure            placement   -12.7   -34.3     --      --         --     --
A16    a7_closure            tree        -25.3   -344.6    +4.6    --         --     --
A16    a7_closure            routed      +4.5    0.0       +4.2    --         0      --
A16    a7_closure            ECO         +6.6    0.0       +9.4    --         0      --
A17    a7_closure            placement   -12.7   -34.3     --      --         --     --
A17    a7_closure            tree        -25.3   -344.6    +4.6    --         --     --
A17    a7_closure            routed      +12.1   0.0       +3.0    0          0      --
A17    a7_closure            ECO         +12.1   0.0       +9.4    0          0      24,354
B4     a7_closure            routed      -16.7   -413.9    +3.7    0          0      --
B4     a7_closure            ECO         -7.7    --        +9.5    0          0      --
B5     b9_closure            tree        -51.6   -1,939.0  +3.4    --         --     --
B5     b9_closure            ECO         -9.0    --        +10.0   --         --     --
B6     b9_closure            tree        -52.2   -747.5    +2.5    --         --     --
B6     b9_closure            ECO         -6.6    --        +10.0   --         --     --
B7     b9_closure            routed      -4.5    -12.4     +1.5    --         --     --
B7     b9_closure            ECO         -11.4   --        +9.4    --         --     --
B8     b9_closure            ECO         -3.8    --        +9.4    --         --     --
B9     b9_closure            tree        -45.0   -1,079.9  +2.4    --         --     --
B9     b9_closure            routed      -34.6   -229.9    -0.8    --         0      --
B9     b9_closure            ECO         -3.5    --        +9.9    --         0      --
B11    b9_closure            placement   +3.0    0.0       --      --         --     --
B11    b9_closure            tree        -28.1   -249.8    +4.0    --         --     --
B11    b9_closure            routed      +5.9    0.0       -0.6    --         0      --
B11    b9_closure            ECO         +5.8    0.0       +9.5    --         0      24,375
A18    eco1                  ECO 1       +6.2    0.0       +9.4    --         0      --
B12    eco1                  ECO 1       +5.6    0.0       +9.5    --         0      --
=====  ====================  ==========  ======  ========  ======  =========  =====  ========

The record release lists the clean rebuilds of both revisions from a fresh
checkout and the release runs.
