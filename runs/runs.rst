=====================
ROOIBOS-DFU run table
=====================

1 Runs
======

Every flow run that decided something is listed below. Slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5 % OCV, 30 ps uncertainty and ideal
clocks, from OpenSTA inside the flow. Overflow and DRC columns stay empty until
global and detailed routing have run. Areas are standard-cell areas without
macros.

=====  ==========  ============  ===========  =========  ======  ========  =======  ==========  =====================
Run    Level       Stage         WNS (ps)     TNS (ns)   Hold    Overflow  DRC      Area (um2)  RTL
=====  ==========  ============  ===========  =========  ======  ========  =======  ==========  =====================
S1     dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      10,761      ``63c310f``
F1     dfu_slice   floorplan     -472.6       -1,565.5   n/a     n/a       n/a      10,761      ``63c310f``
P1     dfu_slice   placement     -605.0       -2,350.3   n/a     n/a       n/a      12,080      ``63c310f``
S2     dfu_top     synthesis     n/a          n/a        n/a     n/a       n/a      1,647       ``63c310f``
F2     dfu_top     floorplan     -344.0       -41.4      n/a     n/a       n/a      1,647       ``63c310f``
P2     dfu_top     placement     -385.7       -1.5       n/a     n/a       n/a      2,156       ``84fedd0``
S3     dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      10,800      ``974d3c6``
F3     dfu_slice   floorplan     -98.6        -48.8      n/a     n/a       n/a      11,688      ``974d3c6``
G3     dfu_slice   global place  -483.5       -756.4     n/a     n/a       n/a      11,688      ``974d3c6``
P3     dfu_slice   placement     -164.5       -356.4     n/a     n/a       n/a      13,176      ``974d3c6``
S4     dfu_top     synthesis     n/a          n/a        n/a     n/a       n/a      1,450       ``974d3c6``
F4     dfu_top     floorplan     -127.4       -1.9       n/a     n/a       n/a      1,640       ``974d3c6``
P4     dfu_top     placement     -93.6        -0.3       n/a     n/a       n/a      2,231       ``974d3c6``
S5     dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      10,579      ``d801ff4``
F5     dfu_slice   floorplan     -42.0        -17.3      n/a     n/a       n/a      11,468      ``d801ff4``
G5     dfu_slice   global place  -326.1       -647.3     n/a     n/a       n/a      11,468      ``d801ff4``
P5     dfu_slice   placement     -103.4       -209.1     n/a     n/a       n/a      12,812      ``d801ff4``
S6     dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      10,796      ``7dc763c``
F6     dfu_slice   floorplan     +1.2         0.0        n/a     n/a       n/a      11,695      ``7dc763c``
G6     dfu_slice   global place  -256.4       -440.5     n/a     n/a       n/a      11,695      ``7dc763c``
P6     dfu_slice   placement     -93.5        -154.0     n/a     n/a       n/a      12,867      ``7dc763c``
C3     dfu_slice   clock tree    -197.8       -490.0     +4.5    n/a       n/a      14,127      ``974d3c6``
R3     dfu_slice   global route  -463.5       -1,234.8   -63.1   63,442    n/a      14,127      ``974d3c6``
G7     dfu_slice   global route  n/a          n/a        n/a     116,025   n/a      n/a         ``7dc763c``
G8     dfu_slice   global route  n/a          n/a        n/a     39,352    n/a      n/a         ``7dc763c``
P8     dfu_slice   placement     -173.4       -336.7     n/a     29,669    n/a      12,938      ``7dc763c``
C8     dfu_slice   clock tree    -343.2       -516.4     -8.8    n/a       n/a      13,967      ``7dc763c``
R8     dfu_slice   global route  -457.6       -1,088.7   -83.7   39,604    n/a      13,967      ``7dc763c``
D8     dfu_slice   detail route  n/a          n/a        n/a     39,604    136,355  13,967      ``7dc763c``
P9     dfu_top     placement     -55.2        -1.1       n/a     n/a       n/a      2,270       ``7dc763c``
C9     dfu_top     clock tree    -269.0       -56.6      -381.1  n/a       n/a      2,642       ``7dc763c``
R9     dfu_top     global route  -395.7       -66.8      -389.2  37,668    n/a      2,642       ``7dc763c``
D9     dfu_top     detail route  n/a          n/a        n/a     37,668    34,749   2,642       ``7dc763c``
E8     dfu_slice   final         -480.8       -1,422.1   -82.0   39,604    136,355  13,967      ``7dc763c``
E9     dfu_top     final         -369.5       -107.9     -375.2  37,668    34,749   2,642       ``7dc763c``
G10    dfu_slice   global place  -480.9       -773.6     n/a     n/a       n/a      11,695      ``7dc763c``
P10    dfu_slice   placement     -190.1       -347.2     n/a     21,043    n/a      12,946      ``7dc763c``
C10    dfu_slice   clock tree    -372.8       -611.5     +4.3    n/a       n/a      13,998      ``7dc763c``
R10    dfu_slice   global route  -654.4       -1,195.7   -149.8  26,976    n/a      13,998      ``7dc763c``
D10    dfu_slice   detail route  n/a          n/a        n/a     26,976    100,736  13,998      ``7dc763c``
E10    dfu_slice   final         -687.1       -1,366.1   -113.5  26,976    100,736  13,998      ``7dc763c``
P11    dfu_top     placement     -57.7        -1.4       n/a     n/a       n/a      2,214       ``7dc763c``
C11    dfu_top     clock tree    -254.8       -86.5      -397.7  n/a       n/a      2,505       ``7dc763c``
R11    dfu_top     global route  -624.2       -114.3     -387.4  26,615    n/a      2,505       ``7dc763c``
D11    dfu_top     detail route  n/a          n/a        n/a     26,615    26,026   2,505       ``7dc763c``
E11    dfu_top     final         -443.1       -111.7     -398.9  26,615    26,026   2,505       ``7dc763c``
G12    dfu_slice   placement     -141.9       -62.7      n/a     1,570     n/a      12,782      ``7dc763c``
P12    dfu_slice   placement     -52.4        -31.2      n/a     n/a       n/a      12,800      ``7dc763c``
C12    dfu_slice   clock tree    -145.4       -157.0     +4.9    n/a       n/a      13,763      ``7dc763c``
R12    dfu_slice   global route  -285.1       -300.8     -74.3   1,402     n/a      13,763      ``7dc763c``
S13    dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      11,743      ``0095708``
F13    dfu_slice   floorplan     -13.2        -0.0       n/a     n/a       n/a      11,743      ``0095708``
G13    dfu_slice   global place  -315.1       -276.4     n/a     n/a       n/a      11,743      ``0095708``
P13    dfu_slice   placement     -78.0        -53.7      n/a     n/a       n/a      12,776      ``0095708``
C13    dfu_slice   clock tree    -239.9       -260.3     +3.1    n/a       n/a      13,739      ``0095708``
R13    dfu_slice   global route  -311.1       -473.4     -78.7   1,853     n/a      13,739      ``0095708``
D13    dfu_slice   detail route  n/a          n/a        n/a     1,853     293      13,739      ``0095708``
E13    dfu_slice   final         -353.5       -514.7     -42.4   1,853     293      13,739      ``0095708``
F14    dfu_top     floorplan     -0.2         -0.0       n/a     n/a       n/a      1,640       ``0095708``
P14    dfu_top     placement     -35.9        -0.3       n/a     n/a       n/a      2,644       ``0095708``
C14    dfu_top     clock tree    -159.0       -59.4      -437.2  n/a       n/a      2,981       ``0095708``
R14    dfu_top     global route  -192.7       -60.4      -456.8  52,230    n/a      2,981       ``0095708``
G15    dfu_slice   global place  -277.7       -301.3     n/a     n/a       n/a      11,743      ``0095708``
P15    dfu_slice   placement     -49.2        -11.4      n/a     n/a       n/a      12,787      ``0095708``
P16    dfu_slice   placement     -8.7         -0.0       n/a     n/a       n/a      12,787      ``0095708``
S17    dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      11,743      ``0095708``
F17    dfu_slice   floorplan     -13.2        -0.0       n/a     n/a       n/a      11,743      ``0095708``
G17    dfu_slice   global place  -207.2       -266.9     n/a     n/a       n/a      11,743      ``0095708``
P17    dfu_slice   placement     -30.8        -0.05      n/a     n/a       n/a      12,668      ``0095708``
C17    dfu_slice   clock tree    -118.8       -36.2      -2.0    n/a       n/a      13,610      ``0095708``
R17    dfu_slice   global route  -255.6       -239.4     -39.0   538       n/a      13,610      ``0095708``
D17    dfu_slice   detail route  n/a          n/a        n/a     538       56       13,610      ``0095708``
E17    dfu_slice   final         -327.3       -397.8     -17.6   538       56       13,610      ``0095708``
Q18    dfu_top     global route  n/a          n/a        n/a     40,636    n/a      n/a         ``0095708``
Q19    dfu_top     global route  n/a          n/a        n/a     17,389    n/a      n/a         ``0095708``
Q20    dfu_top     global route  n/a          n/a        n/a     17,713    n/a      n/a         ``0095708``
Q21    dfu_top     global route  n/a          n/a        n/a     19,763    n/a      n/a         ``0095708``
Q22    dfu_top     global route  n/a          n/a        n/a     7,504     n/a      n/a         ``0095708``
Q23    dfu_top     global route  n/a          n/a        n/a     8,515     n/a      n/a         ``0095708``
Q24    dfu_top     global route  n/a          n/a        n/a     6,111     n/a      n/a         ``0095708``
F25    dfu_slice   floorplan     -13.2        -0.0       n/a     n/a       n/a      11,743      ``0095708``
G25    dfu_slice   global place  -220.2       -199.5     n/a     n/a       n/a      11,743      ``0095708``
P25    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,609      ``0095708``
C25    dfu_slice   clock tree    -132.4       -57.3      +3.2    n/a       n/a      13,558      ``0095708``
R25    dfu_slice   global route  -176.0       -117.8     -31.7   396       n/a      13,558      ``0095708``
Q26    dfu_top     global route  -8.4         -0.04      n/a     5,083     n/a      n/a         ``0095708``
K17    dfu_slice   ECO repair    -133.0       -119.7     -9.6    n/a       n/a      n/a         ``0095708``
P27    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,609      ``0095708``
C27    dfu_slice   clock tree    -132.4       -57.3      +3.2    n/a       n/a      13,558      ``0095708``
R27    dfu_slice   global route  -176.0       -117.8     -31.7   396       n/a      13,558      ``0095708``
D27    dfu_slice   detail route  n/a          n/a        n/a     396       47       13,558      ``0095708``
E27    dfu_slice   final         -215.2       -158.6     -15.3   396       47       13,558      ``0095708``
C28    dfu_slice   clock tree    -55.8        -27.4      +3.2    n/a       n/a      n/a         ``0095708``
R28    dfu_slice   global route  -130.1       -94.2      -42.5   393       n/a      n/a         ``0095708``
P29    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,626      ``0095708``
C29    dfu_slice   clock tree    -132.4       -57.3      +3.2    n/a       n/a      n/a         ``0095708``
R29    dfu_slice   global route  -148.5       -119.8     -24.7   304       n/a      n/a         ``0095708``
Q31    dfu_top     global route  -8.4         -0.04      n/a     7,298     n/a      n/a         ``0095708``
Q32    dfu_top     global route  -32.9        -0.28      n/a     6,531     n/a      n/a         ``0095708``
Q33    dfu_top     global route  -537.5       -10.6      n/a     3,433     n/a      n/a         ``0095708``
Q34    dfu_top     global route  -44.7        -0.93      n/a     3,497     n/a      n/a         ``0095708``
D29    dfu_slice   detail route  n/a          n/a        n/a     304       48       13,574      ``0095708``
E29    dfu_slice   final         -147.0       -164.1     -12.7   304       48       13,574      ``0095708``
S30    dfu_top     synthesis     n/a          n/a        n/a     n/a       n/a      1,919       ``0095708``
F30    dfu_top     floorplan     -0.2         -0.0       n/a     n/a       n/a      1,640       ``0095708``
G30    dfu_top     global place  -301.5       -42.0      n/a     n/a       n/a      n/a         ``0095708``
P30    dfu_top     placement     -67.0        -0.7       n/a     n/a       n/a      2,700       ``0095708``
C30    dfu_top     clock tree    -175.0       -46.6      -334.9  n/a       n/a      3,176       ``0095708``
R30    dfu_top     global route  -210.7       -51.2      -341.8  19,682    n/a      3,176       ``0095708``
D30    dfu_top     detail route  n/a          n/a        n/a     19,682    18,737   3,176       ``0095708``
E30    dfu_top     final         -255.8       -59.5      -336.2  19,682    18,737   3,176       ``0095708``
C31    dfu_slice   clock tree    -62.5        -39.9      +4.7    n/a       n/a      n/a         ``0095708``
R31    dfu_slice   global route  -132.3       -109.3     -40.4   498       n/a      n/a         ``0095708``
S35    dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      n/a         ``0095708``
F35    dfu_slice   floorplan     -13.2        -0.01      n/a     n/a       n/a      11,743      ``0095708``
G35    dfu_slice   global place  -210.6       -206.8     n/a     n/a       n/a      11,743      ``0095708``
P35    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,646      ``0095708``
C35    dfu_slice   clock tree    -107.4       -41.3      +3.5    n/a       n/a      13,622      ``0095708``
R35    dfu_slice   global route  -230.3       -144.7     -37.6   2,395     n/a      13,622      ``0095708``
D35    dfu_slice   detail route  n/a          n/a        n/a     2,395     1,397    13,622      ``0095708``
P36    dfu_top     placement     -56.5        -0.8       n/a     n/a       n/a      n/a         ``0095708``
C36    dfu_top     clock tree    -169.1       -50.1      -385.1  n/a       n/a      4,117       ``0095708``
R36    dfu_top     global route  -203.2       -55.0      -398.2  41,120    n/a      4,117       ``0095708``
R37    dfu_top     global route  -205.1       -52.9      -405.9  20,927    n/a      n/a         ``0095708``
S38    dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      n/a         ``0095708``
F38    dfu_slice   floorplan     -13.2        -0.01      n/a     n/a       n/a      11,743      ``0095708``
G38    dfu_slice   global place  -210.6       -206.8     n/a     n/a       n/a      11,743      ``0095708``
P38    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,608      ``0095708``
C38    dfu_slice   clock tree    -114.4       -47.9      +3.5    n/a       n/a      13,592      ``0095708``
R38    dfu_slice   global route  -162.1       -138.2     -34.6   445       n/a      13,592      ``0095708``
D38    dfu_slice   detail route  n/a          n/a        n/a     445       65       13,592      ``0095708``
E38    dfu_slice   final         -206.9       -174.9     -18.6   445       65       13,592      ``0095708``
K38    dfu_slice   ECO repair    -120.3       -97.1      -22.7   n/a       n/a      n/a         ``0095708``
Q38    dfu_top     global route  n/a          n/a        n/a     44,341    n/a      n/a         ``0095708``
Q39    dfu_top     global route  n/a          n/a        n/a     34,512    n/a      n/a         ``0095708``
Q40    dfu_top     global route  n/a          n/a        n/a     34,984    n/a      n/a         ``0095708``
S40    dfu_top     synthesis     n/a          n/a        n/a     n/a       n/a      1,919       ``0095708``
F40    dfu_top     floorplan     -0.2         -0.0       n/a     n/a       n/a      1,744       ``0095708``
G40    dfu_top     global place  -200.4       -23.5      n/a     n/a       n/a      n/a         ``0095708``
P40    dfu_top     placement     -16.6        -0.04      n/a     n/a       n/a      2,246       ``0095708``
C40    dfu_top     clock tree    -182.9       -57.8      -337.5  n/a       n/a      2,583       ``0095708``
R40    dfu_top     global route  -293.4       -81.6      -333.3  3,440     n/a      2,583       ``0095708``
D40    dfu_top     detail route  n/a          n/a        n/a     3,440     7,259    2,583       ``0095708``
D41    dfu_top     detail route  n/a          n/a        n/a     3,440     0        2,583       ``0095708``
E41    dfu_top     final         -258.1       -81.9      -317.1  3,440     0        2,583       ``0095708``
Q46    dfu_top     placement     n/a          n/a        n/a     n/a       n/a      n/a         ``0095708``
F46    dfu_top     floorplan     -0.2         -0.002     n/a     n/a       n/a      1,744       ``0095708``
G46    dfu_top     global place  -260.8       -41.2      n/a     n/a       n/a      n/a         ``0095708``
P46    dfu_top     placement     -72.6        -0.82      n/a     n/a       n/a      2,575       ``0095708``
C46    dfu_top     clock tree    -142.8       -40.3      -285.9  n/a       n/a      3,171       ``0095708``
R46    dfu_top     global route  -159.5       -38.1      -300.9  33,930    n/a      3,171       ``0095708``
D46    dfu_top     detail route  n/a          n/a        n/a     33,930    35,541   3,171       ``0095708``
P47    dfu_top     placement     -72.6        -0.82      n/a     n/a       n/a      2,835       ``0095708``
G48    dfu_top     global place  -346.8       -52.8      n/a     n/a       n/a      n/a         ``0095708``
P48    dfu_top     placement     -72.1        -0.51      n/a     n/a       n/a      2,913       ``0095708``
C48    dfu_top     clock tree    -137.0       -39.5      -263.1  n/a       n/a      3,450       ``0095708``
R48    dfu_top     global route  -1,116.7     -45.8      -255.5  10,271    n/a      3,450       ``0095708``
K41    dfu_top     ECO repair    n/a          n/a        +5.1    n/a       n/a      n/a         ``0095708``
K38    dfu_slice   ECO route     -120.2       -104.5     -5.8    n/a       57       n/a         ``0095708``
E50    dfu_slice   final         -131.4       -123.3     -5.8    n/a       57       13,701      ``0095708``
Q52    dfu_top     floorplan     n/a          n/a        n/a     n/a       n/a      n/a         ``0095708``
P52    dfu_top     placement     -58.5        -0.62      n/a     n/a       n/a      2,891       ``0095708``
C52    dfu_top     clock tree    -194.5       -49.6      -289.6  n/a       n/a      3,400       ``0095708``
R52    dfu_top     global route  -1,042.1     -85.7      -259.9  1,899     n/a      3,400       ``0095708``
R52m   dfu_top     global route  -877.5       -93.6      -231.2  1,919     n/a      3,389       ``0095708``
F53    dfu_top     floorplan     -0.2         -0.002     n/a     n/a       n/a      2,728       ``0095708``
G53    dfu_top     global place  -266.7       -37.7      n/a     n/a       n/a      n/a         ``0095708``
P53    dfu_top     placement     -39.3        -0.32      n/a     n/a       n/a      3,196       ``0095708``
C53    dfu_top     clock tree    -168.8       -41.0      -285.2  n/a       n/a      3,696       ``0095708``
R53    dfu_top     global route  -161.8       -33.0      -293.7  1,711     n/a      3,696       ``0095708``
D53    dfu_top     detail route  -180.0       -27.9      -92.1   1,711     0        3,696       ``0095708``
K53    dfu_top     ECO route     -243.4       -54.9      +4.3    n/a       0        3,754       ``0095708``
E53    dfu_top     final         -328.0       -77.3      -230.5  1,711     0        3,754       ``0095708``
C54    dfu_top     clock tree    -158.3       -40.6      -285.2  n/a       n/a      3,695       ``0095708``
R54    dfu_top     global route  -313.3       -34.1      -306.5  1,689     n/a      3,695       ``0095708``
C55    dfu_top     clock tree    -158.3       -40.3      -285.2  n/a       n/a      3,692       ``0095708``
R55    dfu_top     global route  -146.6       -33.6      -306.0  1,714     n/a      3,692       ``0095708``
D55    dfu_top     detail route  -198.3       -30.4      -116.6  1,714     0        3,692       ``0095708``
K55    dfu_top     ECO route     -236.9       -56.6      +2.1    n/a       0        3,723       ``0095708``
E55    dfu_top     final         -325.2       -81.0      -227.2  1,714     0        3,723       ``0095708``
S56    dfu_slice   synthesis     n/a          n/a        n/a     n/a       n/a      n/a         ``3b9d213``
F56    dfu_slice   floorplan     +20.6        0.0        n/a     n/a       n/a      11,719      ``3b9d213``
G56    dfu_slice   global place  -180.8       -115.7     n/a     n/a       n/a      11,719      ``3b9d213``
P56    dfu_slice   placement     +0.0         0.0        n/a     n/a       n/a      12,537      ``3b9d213``
C56    dfu_slice   clock tree    -136.1       -42.9      +4.1    n/a       n/a      13,528      ``3b9d213``
R56    dfu_slice   global route  -187.5       -149.5     -37.7   431       n/a      13,528      ``3b9d213``
D56    dfu_slice   detail route  -182.2       -174.2     -32.4   431       40       13,528      ``3b9d213``
K56    dfu_slice   ECO repair    -142.1       -126.9     -15.2   n/a       n/a      n/a         ``3b9d213``
K56    dfu_slice   ECO route     -195.2       -145.9     -14.3   n/a       37       n/a         ``3b9d213``
E56    dfu_slice   final         -196.1       -147.2     -12.9   n/a       37       13,601      ``3b9d213``
F57    dfu_top     floorplan     +3.9         0.0        n/a     n/a       n/a      2,730       ``3b9d213``
G57    dfu_top     global place  -231.4       -22.3      n/a     n/a       n/a      2,730       ``3b9d213``
P57    dfu_top     placement     -13.2        -0.09      n/a     n/a       n/a      3,191       ``3b9d213``
C57    dfu_top     clock tree    -192.5       -58.1      -364.4  n/a       n/a      3,546       ``3b9d213``
R57    dfu_top     global route  -254.6       -61.6      -347.8  1,744     n/a      3,546       ``3b9d213``
F58    dfu_top     floorplan     +16.5        0.0        n/a     n/a       n/a      2,730       ``3b9d213``
G58    dfu_top     global place  -349.6       -49.1      n/a     n/a       n/a      2,730       ``3b9d213``
P58    dfu_top     placement     -71.0        -0.48      n/a     n/a       n/a      3,204       ``3b9d213``
C58    dfu_top     clock tree    -182.0       -36.3      -281.5  n/a       n/a      3,713       ``3b9d213``
R58    dfu_top     global route  -223.4       -39.9      -254.4  1,745     n/a      3,713       ``3b9d213``
D58    dfu_top     detail route  -172.2       -21.8      -105.7  1,745     0        3,713       ``3b9d213``
K58    dfu_top     ECO repair    n/a          n/a        +5.0    n/a       n/a      n/a         ``3b9d213``
K58    dfu_top     ECO route     -263.9       -46.3      +2.7    n/a       0        3,760       ``3b9d213``
E58    dfu_top     final         -276.4       -80.0      -232.7  1,745     0        3,760       ``3b9d213``
K62    dfu_slice   ECO repair    -142.1       -126.9     -2.7    n/a       n/a      n/a         ``3b9d213``
K62    dfu_slice   ECO route     -195.0       -143.1     -6.6    n/a       38       n/a         ``3b9d213``
K63    dfu_slice   ECO repair    -132.3       -113.4     -2.0    n/a       n/a      n/a         ``3b9d213``
K63    dfu_slice   ECO route     -193.3       -113.1     +1.4    n/a       39       n/a         ``3b9d213``
E63    dfu_slice   final         n/a          n/a        n/a     n/a       39       13,636      ``3b9d213``
Q64    dfu_slice   ECO route     -193.3       -113.1     +1.4    n/a       3        n/a         ``3b9d213``
K64    dfu_slice   ECO repair    -113.3       -13.0      -6.3    n/a       n/a      n/a         ``3b9d213``
K64    dfu_slice   ECO route     -188.2       -8.8       -6.5    n/a       2        n/a         ``3b9d213``
E64    dfu_slice   final         -170.6       -7.4       -11.3   n/a       2        13,643      ``3b9d213``
G65    dfu_top     global place  -300.8       -53.3      n/a     n/a       n/a      2,730       ``3b9d213``
P65    dfu_top     placement     -76.1        -0.73      n/a     n/a       n/a      3,195       ``3b9d213``
C65    dfu_top     clock tree    -164.2       -31.2      -260.5  n/a       n/a      3,688       ``3b9d213``
R65    dfu_top     global route  -140.4       -15.9      -289.4  1,723     n/a      3,688       ``3b9d213``
D65    dfu_top     detail route  -151.9       -18.5      -85.4   1,723     0        3,688       ``3b9d213``
K65    dfu_top     ECO repair    n/a          n/a        +5.0    n/a       n/a      n/a         ``3b9d213``
K65    dfu_top     ECO route     -244.2       -24.9      +4.0    n/a       0        3,783       ``3b9d213``
E65    dfu_top     final         -225.6       -43.2      -207.9  1,723     0        3,783       ``3b9d213``
C67    dfu_top     clock tree    -164.2       -31.2      -260.5  n/a       n/a      3,688       ``3b9d213``
R67    dfu_top     global route  -148.4       -25.1      -284.5  1,684     n/a      3,688       ``3b9d213``
D67    dfu_top     detail route  -168.7       -28.9      -95.6   1,684     0        3,688       ``3b9d213``
K67    dfu_top     ECO repair    n/a          n/a        +5.0    n/a       n/a      n/a         ``3b9d213``
K67    dfu_top     ECO route     -247.8       -30.8      +5.1    n/a       0        3,770       ``3b9d213``
E67    dfu_top     final         -220.3       -48.1      -210.8  1,684     0        3,770       ``3b9d213``
=====  ==========  ============  ===========  =========  ======  ========  =======  ==========  =====================

Hold is the worse of the slow and fast corners, and it was analysed only
from the clock tree on. Runs G7 and G8 are probes, global routes of
placements made without timing on changed floorplans, and P8's overflow is
that of a global route of its placed database before the tree. Runs P8 to
R8 use the flow of commits ``c21f098`` to ``0cb475e`` on the netlist of run
S6, with 8 threads to the tree and 10 from there. Runs P9 to R9 build the
top on the slice's clock-tree views of run C8 (``SLICE_VIEWS``) with the flow
of commits ``be4c219`` to ``b2807c9``, 4 threads. The DRC figures of runs D8 and
D9 are the detailed router's counts of violations after its first pass;
both runs were stopped in their second pass, so their databases were not
saved. Runs C3 and R3 continue run P3 with the flow of
commit ``fe67ce9``. Run P2 times the top through the slice's view from run P1, and run P4
through the view from run P3. Both views carry the slice's failing paths.

Runs D8 and D9 were repeated with the same settings and counts, and saved,
and runs E8 and E9 finish them with the flow of commit ``796db81``. Runs G10
to E10 rebuild the slice with the flow of commit ``6a278c2`` (rails on M1
only, a buffer for each SRAM clock pin) on the netlist of run S6, with 8
threads. Runs P11 to E11 build the top on the clock-tree views of run C10
with the flow of commit ``d6ef557``, 4 threads to global route and 6 from
there. G12 is a probe of the slice with its outline stood tall, placed with
3 threads and routed globally before the tree, and P12 to R12 run that
outline through the flow of commit ``0b5663b`` with 4 threads; the outline
change was not committed. The hold figures of the top's runs come from one
session holding both corners, where ``cfg_clk`` takes the slow corner's
latency, and sign-off, one corner at a time, does not show those misses.

Runs S13 to E13 build the frozen RTL in the tall slice outline with the flow
of commit ``1f298ce`` and 8 threads; R13 and later runs take the hold setting
of ``eaf5b38``, D13 the pass limit of ``e520961`` (``ROUTE_END_ITERATIONS=10``), and C13 was run twice with the same result, because that
setting's file is an input of the tree stage. Runs F14 to R14 build the top
on the clock-tree views of run C13 with the flow of commit ``d5043b6`` and
4 threads (3 from the tree on). The slice's grid of commit ``738f468`` is in
none of these runs.
Runs G15 and P15 place the slice with the flow of commit ``eaf5b38`` (the
slice's new grid, its outline fixed) and 5 threads, and P16 repeats P15's
placement stage from G15's database with the flow of ``5b00849`` (sizing
repair again after legalization) and 4 threads.

Runs S17 to E17 rebuild the slice from the frozen RTL with the flow of
commit ``2e2f4d7`` (the grid of ``738f468``, the west keep-out of
``6c4ad58`` and the second sizing repair of ``5b00849``) and 8 threads. D17 takes the pass limit at 16
(``ROUTE_END_ITERATIONS=16``), after a run with the flow's limit of 64 was
stopped in pass 46.
Runs Q18 to Q24 are probes of the top's global route on placed databases,
with slice views written from the slice's floorplan and 2 threads (4 for
Q18): Q18 is the committed flow, Q19 and Q20 two slice pin plans, Q21 the
texel wires kept from repair, Q22 and Q23 pins and texel wires together
with two spans on the channel edge, and Q24 Q23 with smaller via stacks
down to the slices. Their overflow is that of a global route of the placed
top, before any tree, and their placed slack is left out because it moved
by up to 36 ps between runs that differ only in pin spans. Runs F25 to R25
repeat F17 to R17 on S17's netlist with the flow of Q24 and 4 threads. Of
its changes only the slice pin plan reaches the slice, and only that plan
was committed. Q26 places the top of Q24 on the clock-tree views of C25 and
routes it globally as Q18 to Q24 do. The texel wires that Q21 to Q26 keep
from repair failed the 320 ps slew limit at SS in Q26 (up to 847 ps on
global-route parasitics), so that change was not committed.
Runs P27 to E27 build the slice with the committed pins from G25's global
placement, whose inputs have the same content at commit ``3e82ce9``, with
that commit's flow and 8 threads, and D27 takes the pass limit at 16. K17 is
the ECO stage of ``32b66ee`` run on a copy of E17's routed database with
4 threads; its figures are the repair session's, before any detailed route,
since that route stopped on DRT-1231. C28 and R28 repeat the tree and global
route stages on P27's database with the clock gates split by location,
3 threads; that change was not committed. P29 to R29 repeat the placement,
tree and global route stages from G25 with the tie cells of commit
``4588353``, 3 threads. Q31 to Q34
probe the top's texel wires as Q26 does, on C25's views with 4 threads (2 in
places): Q31 keeps the wires from repair on the committed via stacks, Q32
drives them with ``INVx8``, and Q33 and Q34 also move the texel pins and
stage rows away from the spine. None of those changes was committed.
D29 routes R29's database in detail with 8 threads and the pass limit at 16,
in a checkout of ``95d5ab1``, whose flow files equal those of ``4588353``.
P29 to R29 were copied into its build folder with stamps of the same
content. S30 to E30 build the top from synthesis with that checkout and
4 threads, on E27's routed database and views, which make was told not to
rebuild (``-o``); the top's detailed route runs one pass, as committed. C31
and R31 repeat the tree and global route stages on P29's database with the
clock gates split by location and a buffer at each group, 4 and 3 threads;
that change was not committed. The
sign-off runs X28 to X32 are listed in the run record "Slice with its tie
cells, and the top on the slice".
S35 to R35 rebuild the slice with the flow of ``c0713b1`` and ``ea6756d``
(the first tree stage on a placement with dont_touch buffers stopped, see
the record) and 8 threads, D35 with 12 threads. P36 to R36 place and route
the top globally on C35's views with that flow and 3 threads, R37 (placed
and built as P37 and C37) with ``e4b9791``. They are recorded in the run
record "Slice with buffered SRAM nets".
Runs S38 to E38 rebuild the slice from synthesis with the flow of
``fa9156f`` and 8 threads (3 for E38). Q38 to Q40 are placed probes of the
top on slice views written from F38's floorplan, with a global placement
without timing, port buffers and ``repair_design`` only, and ten
congestion iterations, 4 threads (3 for Q38): Q38 is the committed texel
floorplan, Q39 and Q40 the texel bus kept from repair on two bands, of
which Q40's was committed in ``ee40b7a``. S40 to D40 build the top from
synthesis on C38's clock-tree views with that commit's flow and 6 threads
(4 for F40), D41 repeats D40 from R40's database with the pass limit of
16 set after it, and E41 streams D41 on E38's GDS with 4 threads. K38 is
the ECO stage (``make eco-slice``, 6 threads) on D38's database; its
figures are the repair session's, before its detailed route, which had
not finished. These
runs are recorded in the run record "Texel bus off the spine".
Q46 runs ``repair_design`` with the slew limit of ``7e5320c`` on P40's
placed database with E38's routed views, 4 threads; it counts repairs
and places nothing new. F46 to R46 build the top from S40's netlist on E38's routed views with the
flow of ``7e5320c`` and 6 threads. D46 routes R46 in detail; it was
stopped in its second pass (27,915 violations at 40 %), so its DRC figure
is that of its first pass and its database was not saved. P47, G48 and
P48 to R48 repeat the top from the floorplan in a clone of ``7e5320c``,
whose synthesis gave S40's netlist again,
with changes that were not committed (buffers beside the links' pins,
and for G48 on partial placement blockages at the crossing of spine and
channel), 6 threads; P47 was stopped in its tree stage, and P48's first
attempt stopped on the blockages in detailed placement.
K41 is the ECO stage of ``7e5320c`` on D41's routed database with E38's
views, run step by step outside make with 6 threads; its repair session
holds the fast corner alone, so its figures are the fast corner's, and
its detailed route and the route's retry both stopped on DRT-1231.
The second K38 row is that stage's detailed route, run again from K38's
repaired database outside make with the pass limit at 16 and 3 threads,
and timed by the flow's extraction, one corner a session. E50 streams it
with the final stage of ``a7c1c75`` outside make, 6 threads; its figures
come from one session with both corners, as every final row's do. These
runs and
the sign-off runs X44 to X50 are recorded in the run record "Links
between slices, and sign-off runs of E38 and E41". Q52 puts a strong driver at every slice output of F46's floorplan and
times the links on the placement estimate. P52 to R52 build the top with
``1264c1e``'s link buffers in their first form (one driver a net) in a
folder of their own, placed on E38's views and continued on E50's (4 and
6 threads); R52m repeats them through make in the working build on E50's
views (6 threads). F53 to E53 build the top of ``1264c1e`` on E50's views
in a folder of their own with the committed scripts, 4 threads to global
route and 6 from there, through the recipes of ``flow.mk``; D53's figures
are the ECO stage's extraction of its database, one corner a session.
C54, R54 and C55 to E55 continue P53 with the scan chain changes that
became ``486da14``. These runs and the sign-off runs X51 and X52 are
recorded in the run record "Link buffers at the top, and E50 judged
whole".
S56 to K56 build the slice from the RTL of ``3b9d213`` through make with
8 threads, with the flow of ``afbc3c2`` to D56 and of ``e53e24b`` for
K56 and E56; D56's figures are the ECO stage's extraction of its database, one
corner a session. F57 to R57 are a probe of the top on C56's clock-tree
views in a folder of its own (``7db8d51``, 4 threads), whose views were
written there by the committed views script. F58 to E58 build the top
of ``3b9d213`` on E56's routed views through make (``make views-top``) in
the working build with 8 threads and the flow of ``e53e24b``; D58's
figures are the ECO stage's extraction of its database, one corner a
session, and K58's repair session holds the fast corner alone. These runs
and the sign-off runs X58 (the slice, whole), X59 and X60 (the top,
every group but drc) and X61 (the top's LVS alone) are recorded in the
run record "Reset mends taken into both levels".
K62 and K63 are the two rounds of the ECO stage of ``9e7c56f`` on D56's
routed database, through make (``make build/dfu_slice/5_4_eco.odb``)
with 8 threads, and E63 streams K63 (``make views-slice``), whose timing
was not read; the first round's stamps of C56 to D56 were renewed by
hand, since the only change to their inputs was the ECO stage's hold
margin, which moved out of ``back_end.tcl`` and which those stages do not
read. The repair rows give the repair sessions' own figures, on
parasitics estimated for the nets they changed, and the route rows the
flow's extraction, one corner a session. These runs are recorded in the
run record "Two ECO rounds on the slice, and the supply short".
Q64 is a probe: K63's database with only the guides step of ``e1634be``
(``flow/eco_guides.tcl``) and the ECO stage's route script, in a folder
of its own with 6 threads, read by the flow's extraction. K64 is the third
ECO round of ``e1634be`` on K63's database with 8 threads: its repair step
(``flow/eco_paths.tcl``) was run by hand with the committed script and
make's stamp then written, and the guides, route and extraction steps ran
by hand in the recipe's order with the same scripts; E64 streams it
through make (``make views-slice``). The stamp of K64 was renewed by hand
after two comments of ``flow/eco_paths.tcl`` changed. G65 to E65 build
the top of ``3b9d213`` on E64's views through make (``make views-top``)
with 8 threads from global placement on, with the flow of ``e1634be``,
whose clock tree stage then moved port registers to other leaves; F58's
floorplan stands, as its inputs did not change. The repair row of K64
gives its session's figures, on parasitics estimated for the nets it
changed. C67 to E67 build the top again from P65's placement through
make with 8 threads, with the flow of ``52d9c98``, which takes the port
register step out of the clock tree stage. The tree stage writes its
report before that step ran in C65, so C65 and C67 read the same. These
runs and the sign-off runs X64 (the slice, whole), X65 (the top, every
group but drc, power, ir and levels), X66 (the slice's lvs and clocks
groups) and X67 (the top, every group but drc) are recorded in the run
record "Third ECO round on the slice, and the top on its views".

2 Records
=========

Runs D29, E29, S30 to E30, C31 and R31 with the sign-off runs X28 to X32 are recorded
in the run record "Slice with its tie cells, and the top on the slice".

Runs P27 to E27 with the sign-off run X27, K17, C28, R28, P29 to R29 and
Q31 to Q34 are recorded in the run record "Slice routed with the paired pins, and
its probes".
P27 to E27 ran in a checkout of ``3e82ce9`` with no uncommitted change.

Runs S17 to E17, Q18 to Q24, F25 to R25 and Q26 are recorded in the run
record "Slice route on the frozen RTL, and the top's crossing". S17 to E17
ran in a checkout of ``2e2f4d7`` with no uncommitted change, the others in
clones of it with the changes that the table's notes give.

Runs S13 to P16 are recorded in the run record "Tall slice, frozen RTL and
a full route". Runs G7 to R8, P10 to D10 and G12 to R12 are recorded in the run record
"Slice floorplan for global routing", and runs E8 to E11 with the sign-off
runs X8 to X11 in the run record "First full pass of both levels". Runs S3
to P6 are recorded in the run record "Second placement of the slice and the
top", and runs C3 and R3 in the run record "First clock tree and
global route of the slice". Each slice run from S5 to P16 was made in a clean clone of its
commit.

The record of runs S1 to P2, with the tool's lines, the causes in the RTL, the
flow changes that followed and what went unchecked, is the run record "First
placement of the slice and the top". Its figures are those of the table above.

Runs S1 to P2 found the slice missing by 605 ps in the window's admission
and by 599 ps in the pick loop; the RTL changes that followed are in that
record. The first pass of both levels, E10 and E11 with sign-off runs X10 and
X11, fails on routing, DRC, LVS, IR drop, slack, clocks and electrical
checks, each listed in ``signoff/pending``.
