=========
Run table
=========

Each row is one layout of the block, at the stage that it reached. Timing is
the worst over modes and corners that the named source judged, in ps. Cells
are standard cells without taps, ties, fill and decap. DRC counts the router's
violations left after detailed routing. Records of the runs that decided
something are beside this file.

=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ===============================
Run    Flow and RTL              Stage       WNS     TNS       Hold   Overflow   DRC    Cells     Source, record
=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ===============================
P1     a6c908f, 16 contexts      placement   -181    -1,079    n/a    n/a        n/a    n/a       placement timer, placement_trial
P2     a6c908f, 16 contexts      placement   +76.2   0         n/a    n/a        n/a    33,041    placement timer, placement_trial
L1     early 8ada54f, 16 ctx     routed      -162.8  -3,467    -1.3   0          4      38,785    sign-off whole run 1, signoff_first
L2     early 8ada54f, 24 ctx     routed      +43.6   0         +9.5   0          n/a    n/a       sign-off slack run 2, signoff_first
L3     early 8ada54f, 24 ctx     routed      +31.3   0         +7.5   0          31     n/a       sign-off slack run 3, signoff_first
L4     8ada54f, 24 contexts      routed      +23.0   0         +3.6   0          0      39,193    sign-off whole run 4, signoff_l4
L5     09fafbe, 24 contexts      routed      +92.8   0         +2.5   0          0      38,741    sign-off whole run 5, signoff_l4
L6     4:3 outline, first        routed      +5.5    0         +10.1  0          0      39,899    flow timing, closure_43
L7     pins centred, margins     routed      +45.6   0         +13.7  0          0      39,880    flow timing, closure_43
L8     18d4d39, hop reserve      routed      +78.9   0         +7.7   0          0      40,106    sign-off whole run 6, closure_43
E1     L4 with the A1 change     routed      +23.8   0         +3.6   n/a        0      39,193    sign-off timing groups, a1_eco
E2     ea7594e, A1 on L8         routed      +79.5   0         +7.7   n/a        0      40,106    sign-off whole run (record), a1_eco
=====  ========================  ==========  ======  ========  =====  =========  =====  ========  ===============================

Cell area was 5,798 um2 in L1 and 5,939 um2 in L4, with the 18 macros at 40,454 um2.
L5 adds the larger spare share of 3a644be and the halved M7 to M9 straps. L6 to L8 are on
the 4:3 outline of 371.142 x 278.370 um. Cell area at sign-off was 6,024 um2 in L8.
