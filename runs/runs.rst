Layout runs
===========

One row for each layout run that decided something; its record is named in
the first column. WNS and TNS are setup at the slow corner, hold the worst
hold slack at the fast corner, from sign-off where it ran (marked s) and
from the flow's final estimate otherwise. Overflow counts global-route
edges over their adjusted capacity, DRC the router's violations after
detailed routing. Area is cell and SRAM area, with the utilization of the
core. Runs that checked one thing alone have dashes: the floorplan check
(002) and the IR-drop estimate (003, 0.54 % on VDD and 0.65 % on VSS),
and figures that the run did not keep. ECO rows are those of the ECO's
layout: GR marks the estimate at its incremental global route. Spare rows
(013 on) are those of the 1.1 layout with its spare groups, rows 016 to
018 those of the 1.2 layout with the metal-only change of release 1.3, and
rows 020 to 022 those of release 2.0, a new layout, and rows from 023 on
those of release 3.0, the 150 MHz grade, timed at 6.667 ns (the trial of
023 is the 2.0 RTL laid out with the 3.0 constraints; 026 signs off the
layout of 025 again as release 3.0.1), and rows from 027 on those of
release 4.0 on its own outline, and rows from 032 on those of release
5.0 (033 rebuilds the layout of 032's layout 4 from a clean clone), and
rows of 034 those of the register port mend: the first attempts laid 2.0
and 5.0 out again from the mended RTL (new), and the last four are the
layouts of 022, 026, 028 and 032 with the mend in metal, whose overflow
and area are those of the layout before. Rows of 035 are the same four
layouts rebuilt by a clean clone, with every view equal to 034's; runs
019, 029, 030 and 031 made no layout.

===================================  =======  =========  ===========  =========  ===========  ========  ===  ==========================
Run                                  Commit   Stage      WNS (ns)     TNS (ns)   Hold (ns)    Overflow  DRC  Area (um2)
===================================  =======  =========  ===========  =========  ===========  ========  ===  ==========================
001-first-layout                     b0575e3  GDS        -0.290 s     -1.403 s   met s        0         0    1,364,131 (59.5 %)
001-first-layout, rerouted           41f37ff  GDS        +0.886 s     0 s        +0.062 s     0         0    1,360,651 (59.4 %)
002-floorplan-check-moved-sram       b0575e3  placement  -            -          -            -         -    -
003-grid-ir-estimate                 41f37ff  GDS        -            -          -            -         -    -
004-scan-enable-untimed, before      58baa8b  GDS        -12.098      -81,728    +0.022       -         -    -
004-scan-enable-untimed              0eb6987  GDS        +1.020 s     0 s        +0.083 s     0         0    1,356,478 (59.2 %)
005-first-signoff                    065f763  sign-off   +0.952 s     0 s        +0.075 s     0         0    1,357,741 (59.3 %)
006-signoff-record                   4b75a4a  sign-off   +0.952 s     0 s        +0.075 s     0         0    1,357,741 (59.3 %)
007-clean-signoff                    08de1ef  sign-off   +0.952 s     0 s        +0.075 s     0         0    1,357,741 (59.3 %)
008-grid-clock-scan-enable, before   5c845fb  GDS        +0.881       0          +0.100       0         0    1,361,743 (59.4 %)
008-grid-clock-scan-enable           cb86e94  sign-off   +1.002 s     0 s        +0.048 s     0         0    1,379,379 (60.2 %)
009-signoff-record                   aacec62  sign-off   +0.955 s     0 s        +0.078 s     0         0    1,379,006 (60.2 %)
010-release                          0b27fc0  sign-off   +0.955 s     0 s        +0.078 s     0         0    1,379,006 (60.2 %)
011-eco-intensity-limit, first       -        ECO, GR    -0.903       -            +0.031       0         -    -
011-eco-intensity-limit, behind reg  -        sign-off   -0.280 s     -            +0.081 s     0         0    -
011-eco-intensity-limit              fdbcbfb  sign-off   +0.567 s     0 s        +0.081 s     0         0    1,383,015 (60.4 %)
012-release-1.1                      df49769  sign-off   +0.567 s     0 s        +0.081 s     0         0    1,383,015 (60.4 %)
013-spare-cells, first plan          ed414d5  sign-off   +0.566 s     0 s        +0.081 s     0         0    1,414,749 (61.7 %)
013-spare-cells                      3d9a856  sign-off   +0.567 s     0 s        +0.081 s     0         0    1,415,947 (61.8 %)
014-first-release-1.2                9b1049c  sign-off   +0.567 s     0 s        +0.081 s     0         0    1,415,947 (61.8 %)
015-release-1.2                      aa1133e  sign-off   +0.567 s     0 s        +0.081 s     0         0    1,415,947 (61.8 %)
016-blank-first-layout               2b025aa  GDS        -            -          -            0         0    1,415,947 (61.8 %)
017-blank-reviewed-layout            f12d8d7  sign-off   +0.561 s     0 s        +0.081 s     0         0    1,415,947 (61.8 %)
018-release-1.3                      3f702b0  sign-off   +0.561 s     0 s        +0.081 s     0         0    1,415,947 (61.8 %)
020-first-2.0-layouts, first         -        GDS        +0.864 s     -          -            -         0    -
020-first-2.0-layouts, cap margin    4ccd810  GDS        +0.954 s     0 s        +0.076 s     -         0    -
021-release-2.0-signoff              5d3859e  sign-off   +0.880 s     0 s        +0.070 s     0         0    1,416,774 (61.8 %)
022-release-2.0                      3ba2c39  sign-off   +0.880 s     0 s        +0.070 s     0         0    1,416,774 (61.8 %)
023-timing-plan-3.0, trial           -        GDS        -0.828       -          -            -         -    -
024-first-3.0-signoff, attempt 1     170cc18  sign-off   +0.317 s     0 s        +0.106 s     2         0    1,448,081 (63.2 %)
024-first-3.0-signoff, attempt 2     1545ccf  sign-off   +0.257 s     0 s        +0.103 s     2         0    1,447,648 (63.2 %)
025-release-3.0                      7bb4376  sign-off   +0.257 s     0 s        +0.103 s     2         0    1,447,648 (63.2 %)
026-release-3.0.1                    2b24e1b  sign-off   +0.257 s     0 s        +0.103 s     2         0    1,447,648 (63.2 %)
027-first-4.0-layouts, first         -        GDS        +0.27        0          +0.098       -         0    -
027-first-4.0-layouts                a593e0b  sign-off   +0.410 s     0 s        +0.087 s     4         0    1,670,062 (60.3 %)
028-release-4.0                      b953826  sign-off   +0.410 s     0 s        +0.087 s     4         0    1,670,062 (60.3 %)
032-first-5.0-layouts, 1             -        GR         -            -          -            4         -    -
032-first-5.0-layouts, 1b            8ae5077  sign-off   +0.889 s     0 s        +0.067 s     0         0    1,366,344 (62.2 %)
032-first-5.0-layouts, 2             -        GDS        +0.679 s     0 s        +0.072 s     0         0    1,372,379 (62.5 %)
032-first-5.0-layouts, 3             a836bbf  sign-off   +0.775 s     0 s        +0.083 s     0         0    1,370,058 (62.4 %)
032-first-5.0-layouts, 4             39ae4ba  sign-off   +0.733 s     0 s        +0.090 s     0         0    1,360,948 (62.0 %)
033-clean-5.0                        1b53bef  sign-off   +0.733 s     0 s        +0.090 s     0         0    1,360,948 (62.0 %)
034-register-port-mend, 2.0 new      306e79c  sign-off   +0.890 s     0 s        +0.075 s     0         0    -
034-register-port-mend, 5.0 new      306e79c  sign-off   +0.783 s     0 s        +0.064 s     0         0    -
034-register-port-mend, 5.0 new 2    1a77e00  GR         -            -          -            2         -    -
034-register-port-mend, 2.0.1        84df50e  sign-off   +0.880 s     0 s        +0.070 s     0         0    1,416,774 (61.8 %)
034-register-port-mend, 3.0.2        84df50e  sign-off   +0.257 s     0 s        +0.103 s     2         0    1,447,648 (63.2 %)
034-register-port-mend, 4.0.1        84df50e  sign-off   +0.410 s      0 s        +0.087 s     4         0    1,670,062 (60.3 %)
034-register-port-mend, 5.0          84df50e  sign-off   +0.733 s     0 s        +0.090 s     0         0    1,360,948 (62.0 %)
035-clean-signoff, 2.0.1             c9e64fe  sign-off   +0.880 s     0 s        +0.070 s     0         0    1,416,774 (61.8 %)
035-clean-signoff, 3.0.2             c9e64fe  sign-off   +0.257 s     0 s        +0.103 s     2         0    1,447,648 (63.2 %)
035-clean-signoff, 4.0.1             c9e64fe  sign-off   +0.410 s     0 s        +0.087 s     4         0    1,670,062 (60.3 %)
035-clean-signoff, 5.0               c9e64fe  sign-off   +0.733 s     0 s        +0.090 s     0         0    1,360,948 (62.0 %)
===================================  =======  =========  ===========  =========  ===========  ========  ===  ==========================
