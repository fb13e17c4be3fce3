Runs
====

Placed figures at SS with ideal clocks; overflow is the global-route trial of
the placement (tracks, and the share of the die over 100%); the DRC count is a
detailed-route trial of the placement without a clock tree, where one was run.
Rows of runs 008, 010, 011, 016, 018 and 020 at the routed stage give the sign-off command's
slack (setup at SS, hold at the worst corner) and the flow's global-route
overflow and router faults (runs 016 and 018: the sign-off router-violation count). Rows of run 013 give the flow's two-corner view
after the round of repair on the extracted routes. The partition rows of
runs 022 and 023 give their whole sign-off runs, the top rows the sign-off
command's slack check run alone (``--only slack``), TNS as the sum of the
misses that it prints.

=== =========== ============= ======== ======== ========= ============== ========= ================ =======================
run level       stage reached WNS (ps) TNS (ps) hold (ps) overflow       DRC count area             commit or working state
=== =========== ============= ======== ======== ========= ============== ========= ================ =======================
001 pta_hub     placement     +52.7    0        +1.9      29,489 (19.1%) 3,918     3,795 um2, 42.8% 76f8331
002 pta_hub     placement     +46.1    0        -8.5      4,707 (6.4%)   8         3,814 um2, 43.2% working copy
003 pta_hub     placement     +38.4    0        -7.9      1,364 (2.0%)   8         3,813 um2, 43.2% working copy
004 pta_top     placement     -416.7   -66,775  +2.9      596 (0.1%)     not run   2,929 um2        working copy
005 pta_adapter placement     +47.8    0        +17.7     2 (0.1%)       not run   4,663 um2, 48.7% working copy
005 pta_hub     placement     +45.4    0        -4.9      1,726 (2.5%)   0         3,809 um2, 43.6% working copy
005 pta_top     placement     -123.3   -272     +26.1     529 (0.0%)     0         2,840 um2, 8.6%  working copy
006 pta_adapter placement     +46.8    0        +17.7     not run        not run   4,436 um2, 46.4% d64a6f1
006 pta_hub     placement     +49.4    0        -9.9      1,431 (2.2%)   not run   3,772 um2, 43.2% d64a6f1
006 pta_top     placement     +68.4    0        +7.5      54,593 (4%)    not run   3,264 um2, 9.9%  d64a6f1
007 pta_adapter placement     +36.5    0        +17.6     not run        not run   4,455 um2, 48.9% 9d778f1
007 pta_hub     placement     +55.7    0        -2.4      880 (2.1%)     not run   3,770 um2, 43.2% 9d778f1
007 pta_top     placement     +63.0    0        +10.6     39,889 (3.4%)  not run   3,159 um2, 9.6%  9d778f1
008 pta_adapter routed        +21.7    0        +9.8      19             0         4,708 um2        working copy
008 pta_hub     routed        +1.1     not read -26.8     1,391          0         not read         f2f4b6b
008 pta_top     routed        not read not read not read  20             0         not read         f2f4b6b
009 pta_adapter placement     +47.2    0        -4.6      not run        not run   50.7%            final revision, working
010 pta_adapter routed        +15.7    0        +13.9     14             0         4,665 um2        ff30e8e
010 pta_hub     routed        +34.6    0        +11.1     1,716          0         4,540 um2        ff30e8e
010 pta_top     routed        -10.3    -80      met       13             0         not read         ff30e8e
011 pta_adapter routed        +15.7    0        +13.9     14             0         4,665 um2        a61d99e
011 pta_hub     routed        +16.1    0        +9.2      1,302          0         4,679 um2        a61d99e
011 pta_top     routed        +9.4     0        +7.2      19             0         3,030 um2        a61d99e
012 pta_top     RTL bench     not run  not run  not run   not run        not run   not run          792d6b2
013 pta_adapter routed        +21.8    0        +14.2     not read       not read  not read         45ea4d0, delay cells
013 pta_hub     routed        +21.0    0        +14.1     not read       not read  not read         45ea4d0, delay cells
015 pta_top     RTL bench     not run  not run  not run   not run        not run   not run          c2fd9ac
016 pta_adapter routed        +12.8    0        +14.1     not read       0         4,612 um2        649f0a9
016 pta_adapter routed        +29.2    0        +12.8     not read       0         4,747 um2        649f0a9, final
016 pta_hub     routed        +21.4    0        +14.2     not read       0         4,247 um2        649f0a9
016 pta_top     routed        -6.1     -26.4    -9.3      not read       0         3,019 um2        649f0a9
016 pta_top     routed        -6.1     -26.4    -9.3      not read       0         3,019 um2        649f0a9, final
018 pta_adapter routed        +17.2    0        +14.0     not read       0         4,632 um2        260e055
018 pta_adapter routed        +14.6    0        +13.6     not read       0         4,765 um2        260e055, final
018 pta_hub     routed        +6.4     0        +12.4     not read       0         4,323 um2        c5fb671
018 pta_top     routed        -4.2     -4.7     -1.5      not read       0         3,076 um2        303e388
019 pta_top     routed        -4.2     -4.7     -1.5      not read       0         3,077 um2        5d84145, final
020 pta_top     routed        +7.6     0        +7.8      not read       0         3,084 um2        0d40869
020 pta_top     routed        +7.6     0        +9.5      not read       0         3,086 um2        0d40869, final
021 pta_hub     routed        +6.4     0        +12.4     not read       0         4,323 um2        696e71b
021 pta_adapter routed        +17.2    0        +14.0     not read       0         4,632 um2        696e71b
021 pta_adapter routed        +14.6    0        +13.6     not read       0         4,765 um2        696e71b, final
021 pta_top     routed        +3.7     0        +10.0     not read       0         3,086 um2        07b5c93
021 pta_top     routed        +3.7     0        +10.0     not read       0         3,087 um2        07b5c93, final
022 pta_adapter routed        +14.1    0        +13.4     not read       0         4,626 um2        a79ef7b
022 pta_hub     routed        +22.5    0        +13.2     not read       0         4,270 um2        a79ef7b
022 pta_adapter routed        +11.3    0        +13.8     not read       0         4,768 um2        a79ef7b, final
022 pta_top     routed        -198.3   -43,460  +11.5     not read       not read  not read         working copy, t1
022 pta_top     routed        -22.8    -58.8    +10.7     not read       not read  not read         96600b0, t2
022 pta_top     routed        -58.2    -1,459   +10.5     not read       not read  not read         working copy, t3
022 pta_top     routed        -41.2    -461.3   +9.9      not read       not read  not read         working copy, t4
022 pta_top     routed        -31.6    -128.3   +10.7     not read       not read  not read         96600b0, t2, final
023 pta_adapter routed        +31.8    0        +12.8     not read       0         4,588 um2        77ed366
023 pta_hub     routed        +22.5    0        +13.2     not read       0         4,270 um2        77ed366
023 pta_adapter routed        +13.3    0        +13.1     not read       0         4,748 um2        77ed366, final
023 pta_top     routed        +25.8    0        -4.6      not read       not read  not read         working copy, c2
023 pta_top     routed        +27.7    0        -4.2      not read       not read  not read         working copy, c3
023 pta_top     routed        +24.4    0        -0.8      not read       not read  not read         working copy, c4
023 pta_top     routed        +14.9    0        +3.1      not read       not read  not read         8536aff, c5
023 pta_top     routed        +14.1    0        +3.1      not read       not read  not read         32a889d, c5, final
=== =========== ============= ======== ======== ========= ============== ========= ================ =======================

- 001-hub-congestion-cause
- 002-hub-inner-buffers-face-centre
- 003-hub-straps-density-limit
- 004-top-band-and-aspect
- 005-rebuild-three-levels
- credit-loop
- 006-top-link-relays
- 007-rebuild-at-depth-12
- 008-first-routed-levels
- 009-final-revision-placed
- 010-top-clock-tree
- 011-fabric-skew-and-repair-margin
- 012-tracker-depth-range
- 013-hold-cells
- 014-transport-and-fabric-windows
- 015-egress-slot-reserve
- 016-port-buffers
- 017-framing-path-three
- 018-hub-tree-and-fabric-window
- 019-final-top-eco
- 020-hub-clock-branch
- 021-flat-timing-reference
- 022-stop-disable-mends
- 023-receive-mends-and-top-tree
