Runs
====

Every run that decided something, newest last. WNS is per clock at the slow
corner (CLK_LINK, CLK_LINK_TAP, CLK_FAB, CLK_SYS at the top; CLK_LINK,
CLK_FAB, CLK_SYS in the port), TNS the sum over the clocks, hold the worst
slack at the fast corner, all in ps. Overflow is that of global placement.
Cells exclude tap and filler cells, area is standard-cell area in um2.
Routed runs give the flow's own final report with extracted wires, and DRC
is the router's marker count. A run marked trial was made on a tree with
changes that were not committed. The rows of ECO 1 give the sign-off's worst
setup slack over all clocks and leave out the area, since the ECO's stage
writes no per-clock report.

=========================== ========== =========== ======================== =============================== ============ ====== ======== ==== ======= ======
run                         date       commit      stage reached            WNS per clock                   TNS          hold   overflow DRC  cells   area
=========================== ========== =========== ======================== =============================== ============ ====== ======== ==== ======= ======
top-gp-half-period-scan-en  2026-12-20 trial       global placement, place  -19.6, -438.7, -576.4, -565.0   -1,841,010   -10.1  0.0999   --   84,826  12,026
                                                   checks failed
top-synth-scan-clk          2026-12-20 trial       synthesis                CLK_SYS estimate -2,191 before, --           --     --       --   53,082  18,118
                                                                            met at 889 after
port-scan-stitch            2026-12-20 trial       detailed placement       105.6, 66.0, 38.2               0            0.6    0.0997   --   44,480  7,280
top-stitch-1                2026-12-20 trial       global placement, place  290.1, -102.2, -149.0, -166.7   -42,079      -5.4   0.0986   --   66,741  9,922
                                                   checks failed
top-stitch-2                2026-12-20 trial       detailed placement       411.9, 20.8, -203.5, -43.7      -307         -4.9   0.0999   --   66,902  9,942
top-electrical-only         2026-12-20 trial       detailed placement,      291.9, -608.1, -638.4, -659.4   -93,289      -5.7   0.0995   --   62,984  9,558
                                                   scratch
port-ir-grid                2026-12-20 trial       static IR on the placed  drop 2.51% at a 20 um feed,     --           --     --       --   --      --
                                                   port                     0.44% at 10 um
top-final-placement         2026-12-20 trial       detailed placement       241.6, -132.1, -171.5, -199.3   -3,369       -4.0   0.0984   --   67,163  9,963
top-max-fanout              2026-12-20 trial       detailed placement,      280.7, 10.7, -7.9, -35.6        -49          -4.4   0.0988   --   67,834  9,991
                                                   scratch
top-fanout-final            2026-12-20 trial       detailed placement       341.9, -183.5, -239.9, -286.8   -154,184     -4.6   0.0999   --   66,407  9,903
top-scan-en-two-periods     2026-12-20 trial       port, detailed placement 120.4, 75.5, 29.3               0            0.7    0.0999   --   44,892  7,294
top-scan-en-two-periods     2026-12-20 trial       detailed placement       657.9, 82.7, 78.3, 27.3         0            -4.3   0.0994   --   65,928  9,903
both-levels-16-banks        2026-12-20 b9f226c     port, detailed placement 99.1, 88.6, 19.1                0            0.6    --       --   44,134  7,273
both-levels-16-banks        2026-12-20 b9f226c     detailed placement       633.2, 40.8, 133.4, 27.4        0            -7.3   --       --   86,997  12,109
top-clock-trunks            2026-12-20 793fbe0     port and top, clock      see record                      --           --     --       --   --      --
                                                   tree
top-scan-pin-budget         2026-12-20 793fbe0     top, global routing      CLK_FAB -14.7 before, +76.8     --           --     --       --   --      --
                                                                            after
top-pcs-hold-window         2026-12-20 3f9d9d9     top, routed, hold        CLK_LINK_TAP hold -11.5 at FF,  --           -23.5  --       0    --      --
                                                   round                    setup +22.6 at SS
top-leaf-latency            2026-12-21 cbe94d1     top, routed              see record                      --           --     --       0    --      --
both-levels-routed          2026-12-21 50d5068     port, GDS                46.7, 79.9, 130.9               0            10.1   --       0    52,194  8,536
both-levels-routed          2026-12-21 50d5068     top, GDS                 398.6, -52.8, 123.5, 188.4      -336.4       13.1   --       0    111,539 14,362
top-ir-grid                 2026-12-21 50d5068,    static IR alone          see record                      --           --     --       --   --      --
                                       900ad19
top-pcs-and-stacks          2026-12-21 b58510a     port, GDS                40.1, 111.0, 122.6              0            10.7   --       0    52,461  8,561
top-pcs-and-stacks          2026-12-21 9e42a0d     top, GDS                 346.9, 53.5, 129.6, 93.9        0            12.7   --       0    108,756 14,007
top-hold-and-insertion      2026-12-21 e113836     top, routed, own checks  e113836                         --           --     --       0    --      --
top-hold-and-insertion      2026-12-21 17a76fc     port, GDS                29.6, 106.8, 82.3               0            9.8    --       0    52,762  8,575
top-hold-and-insertion      2026-12-21 17a76fc     top, GDS                 311.4, 52.4, 110.2, 79.1        0            15.2   --       0    107,526 13,935
top-hold-and-insertion      2026-12-21 e113836     top, GDS, shift round    311.4, 52.4, 110.2, 79.0        0            15.1   --       0    107,736 13,954
clock-one-latency           2026-12-21 e5e3110     port and top, GDS, own   see record                      --           --     --       0    --      --
                                                   checks
release-1.0                 2026-12-21 26a8315     port, GDS, sign-off      34.8, 127.6, 92.6               0            10.3   --       0    53,557  8,673
release-1.0                 2026-12-21 26a8315     top, GDS, sign-off, own  401.4, 36.9, 27.0, 172.5        0            13.4   --       0    108,320 13,947
                                                   checks
rst-link-fix                2026-12-21 53156dc     port, GDS, sign-off      17.4, 114.7, 98.0               0            11.2   --       0    53,077  8,625
rst-link-fix                2026-12-21 53156dc     top, GDS, sign-off, own  182.4, 21.9, 122.8, 151.9       0            12.9   --       0    107,651 13,833
                                                   checks
tags-after-loss             2026-12-21 0ea1f9b     port, GDS, sign-off      27.9, 124.7, 87.8               0            10.7   --       0    53,257  8,631
tags-after-loss             2026-12-21 0ea1f9b     top, GDS, sign-off       238.7, 62.2, 126.6, 129.7       0            12.7   --       0    107,886 13,988
release-1.1                 2026-12-22 793129c     port, GDS, sign-off      27.9, 124.7, 87.8               0            10.7   --       0    53,257  8,631
release-1.1                 2026-12-22 793129c     top, GDS, sign-off, own  392.5, 66.7, 98.7, 229.6        0            12.8   --       0    106,855 13,731
                                                   checks
release-1.2                 2026-12-22 d285cbd     port ECO 1, sign-off     sign-off worst +56.9            0            9.4    --       0    54,074  --
release-1.2                 2026-12-22 d285cbd     top ECO 1, sign-off,     sign-off worst +82.0            0            12.5   --       0    106,977 --
                                                   own checks
trial-new-run               2026-12-23 452448a     port and top, GDS,       sign-off worst +35.3 (port),    0            6.7    --       0    53,859  8,698
                                                   sign-off (top stopped)   +37.3 (top, slack only)
release-1.3-first           2026-12-23 1684f55     port and top, GDS, port  42.2, 89.3, 80.8 (flow, port)   0            11.2   --       --   54,216  8,753
                                                   sign-off stopped
release-1.3                 2026-12-23 cad6f7a     port and top, GDS, port  sign-off +45.4 (port)           0            9.8    --       0    54,216  8,706
                                                   sign-off, own checks
release-1.3                 2026-12-23 d052af5     port, sign-off           sign-off +45.4                  0            9.8    --       0    54,216  8,706
release-1.3                 2026-12-23 d052af5     top, GDS, sign-off, own  sign-off +85.4                  0            12.1   --       0    110,072 13,267
                                                   checks
release-1.3-repeat          2026-12-23 6c9874a     port and top, GDS,       sign-off +45.4 (port),          0            9.8    --       0    54,216  8,706
                                                   sign-off --release, own  +85.4 (top)                                  12.1                  110,072 13,267
                                                   checks, hand-off
release-1.3-final           2026-12-23 d8f1684     port, GDS, sign-off      sign-off +34.1                  0            11.3   --       0    54,888  8,751
release-1.3-final           2026-12-23 d8f1684     top, GDS, sign-off, own  sign-off +32.9                  0            15.4   --       0    109,149 13,190
                                                   checks, hand-off
release-1.4                 2026-12-24 5c114b6     port, GDS, sign-off      sign-off +33.5                  0            10.2   --       0    54,314  8,770
release-1.4                 2026-12-24 5c114b6     top, GDS, sign-off, own  sign-off +46.1                  0            12.5   --       0    108,106 14,029
                                                   checks, hand-off
release-1.5-first           2026-12-24 87825d8     top, routed, floorplan   --                              --           --     --       --   --      --
                                                   stopped (FLW-0947, at
                                                   fcf98d1)
release-1.5-first           2026-12-24 87825d8     top, routed, shift hold  361.8, -16.3, 117.5, 193.4      -41.0        13.1   --       0    137,463 17,634
                                                   round buffers on PCS
                                                   ready (at be62dcc)
release-1.5-first           2026-12-24 681c9c9     port, GDS, sign-off      sign-off +51.8                  0            8.1    --       0    54,731  8,771
release-1.5-first           2026-12-24 87825d8     top, GDS, sign-off, own  sign-off +64.9                  0            5.0    --       0    137,450 16,909
                                                   checks (insertion 596.0
                                                   over 595), hand-off
release-1.5                 2026-12-24 39fb661     port, GDS, sign-off      sign-off +39.0                  0            9.7    --       0    54,720  8,782
release-1.5                 2026-12-24 39fb661     top, GDS, sign-off, own  sign-off +84.1                  0            7.7    --       0    137,730 16,919
                                                   checks, hand-off
release-1.6                 2026-12-25 3b24f67     port, GDS, sign-off      sign-off +51.6                  0            7.3    --       0    54,804  8,796
release-1.6                 2026-12-25 3b24f67     top, GDS, sign-off, own  sign-off +79.4                  0            7.8    --       0    136,744 16,913
                                                   checks, hand-off
=========================== ========== =========== ======================== =============================== ============ ====== ======== ==== ======= ======
