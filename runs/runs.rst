Runs
====

One row a run that decided something; each record beside this table gives the
cause, the fix and the report lines. Slack is clk_core's at the slow corner
(setup) and at the fast corner (hold), from the flow's own reports unless the
stage says sign-off. Overflow is global-route tracks over the adjusted capacity.
A dash is a figure the run did not measure.

=====================  =========  ==================  ========  ========  =========  ========  =====  ============
record                 level      stage reached       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cell area
=====================  =========  ==================  ========  ========  =========  ========  =====  ============
001-loop-trial         one lane   synthesis           -40       --        --         --        --     454 um2
002-lanes              tr_reader  synthesis           -63.7     --        --         --        --     4,336 um2
003-layout-scripts     tr_reader  detailed placement  -4.6      -14.0     --         0         --     --
003-layout-scripts     tr_top     detailed placement  +81.1     0         --         0         --     --
004-route-first        tr_reader  sign-off slack      -1.7      -3.1      +9.1       16        6      6,962 um2
004-route-first        tr_top     detailed route      +20.3     0         +6.4       6         50     --
005-placed             tr_reader  detailed placement  +18.2     0         --         0         --     --
005-placed             tr_top     detailed placement  +98.7     0         --         0         --     --
006-signoff-tr_reader  tr_reader  sign-off (whole)    +13.2     0         +9.4       --        0      5,233 um2
007-signoff-tr_top     tr_top     sign-off timing     +17.9     0         +6.7       --        0      --
008-own-checks         both       own checks          +8.71     0         +5.92      --        --     --
009-signoff-tr_top     tr_top     sign-off (whole)    +15.7     0         +7.5       --        1      1,344 um2
010-top-closure        tr_reader  sign-off (whole)    +14.5     0         +9.4       --        0      5,251 um2
010-top-closure        tr_top     sign-off (whole)    +51.0     0         +8.8       --        0      1,207 um2
011-drc-full-die       both       kit DRC, whole die  --        --        --         --        --     --
012-simulator-benches  both       bench runs          --        --        --         --        --     --
013-ir-flat            tr_top     drop, flat          --        --        --         --        --     --
014-handoff-layouts    tr_reader  finish              +10.4     0         +9.8       --        0      --
014-handoff-layouts    tr_top     finish              +25.3     0         +8.3       --        0      --
015-release-1.0        tr_reader  sign-off (release)  +11.8     0         +9.6       --        0      5,271 um2
015-release-1.0        tr_top     sign-off (release)  +21.3     0         +8.6       --        0      1,216 um2
016-row-edges          tr_reader  sign-off (whole)    +14.7     0         +9.3       --        0      5,224 um2
016-row-edges          tr_top     sign-off (whole)    +65.5     0         +6.8       --        0      1,205 um2
017-power-recovery     tr_reader  sign-off (power)    +15.2     0         +9.6       --        --     5,250 um2
018-release-1.1        tr_reader  sign-off (release)  +15.2     0         +9.6       --        0      5,250 um2
018-release-1.1        tr_top     sign-off (release)  +46.5     0         +6.9       --        0      1,216 um2
019-clock-pin-trim     tr_top     sign-off (whole)    +38.1     0         +6.0       --        0      1,221 um2
020-release-1.2        tr_reader  sign-off (release)  +15.2     0         +9.6       --        0      5,285 um2
020-release-1.2        tr_top     sign-off (release)  +38.6     0         +7.0       --        0      1,347 um2
021-release-1.3        tr_reader  sign-off (release)  +15.2     0         +9.6       --        0      5,285 um2
021-release-1.3        tr_top     sign-off (release)  +25.8     0         +7.0       --        0      1,347 um2
022-release-1.4        tr_reader  detailed route      -84.1     -138.3    --         224       38     --
022-release-1.4        tr_reader  sign-off (release)  +4.6      0         +9.3       --        0      5,793 um2
022-release-1.4        tr_top     sign-off (release)  +54.6     0         +4.1       --        0      1,334 um2
023-release-1.4.1      tr_reader  sign-off (release)  +4.6      0         +9.3       --        0      5,793 um2
023-release-1.4.1      tr_top     sign-off (release)  +54.6     0         +4.1       --        0      1,334 um2
=====================  =========  ==================  ========  ========  =========  ========  =====  ============

The first row of run 022 is the partition in the old outline, with the global
route's slack; the router left 38 violations and the layout went no further.

Runs 003 and 004 had the replay buffer stood in by its ports and macros; their
slack is not the design's. The synthesis figures of 001 and 002 are with ideal
clocks and fan-out wires.
