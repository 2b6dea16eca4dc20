Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (hold at the fast corner once the clock tree is built), in ps. Area is
standard cells plus macros, in um2.

=====  ==========  ===========  ===========  ======  ======  ======  ========  =====  =======
run    commit      stage        note         WNS     TNS     hold    overflow  DRC    area
=====  ==========  ===========  ===========  ======  ======  ======  ========  =====  =======
r01    12885e2     synthesis    STEPS = 4    ..      ..      ..      ..        ..     15,941
r01    12885e2     synthesis    STEPS = 3    ..      ..      ..      ..        ..     14,767
r01    12885e2     placement    STEPS = 4    +33.6   0       +21.7   ..        ..     15,941
r02    0ccebe4     synthesis    held beats   ..      ..      ..      ..        ..     17,090
r03    216f9d0     placement    stitched     +1.6    0       +13.6   ..        ..     19,154
r03    216f9d0     route        final        +3.2    0       +7.6    1 edge    0      20,710
r04    45d1399     sign-off     full1        +5.2    0       +6.2    ..        0      20,710
r05    26898b9     sign-off     IR readings  ..      ..      ..      ..        ..     20,710
r07    8dd97ff     sign-off     full2        +5.2    0       +6.2    ..        0      20,710
r08    6053c8d     placement    grid study   ..      ..      ..      2 to 9    ..     19,139
r09    31ad37f     route        lay3         +20.2   0       +6.2    23 edges  0      20,691
r09    31ad37f     sign-off     out1         +48.4   0       +6.0    ..        0      20,578
r09    04f33a6     route        lay5         +20.8   0       +3.2    ..        0      ..
r10    f12396a     route        lay6         +22.5   0       +5.3    38 edges  0      20,880
r10    f12396a     sign-off     out2         +16.7   0       +6.5    ..        0      20,766
r10    f12396a     release      rel1         +16.7   0       +6.5    ..        0      20,766
r11    778403f     sign-off     out3, 1.0    +16.7   0       +6.5    ..        0      20,766
r11    778403f     ECO route    eco          +21.9   0       +5.6    0 edges   0      20,854
r11    778403f     sign-off     eco1         +16.7   0       +6.9    ..        0      20,854
r11    778403f     release      rel11        +16.7   0       +6.9    ..        0      20,854
r12    2792044     ECO route    eco2 layout  +21.9   0       +8.0    ..        0      20,854
r12    2792044     sign-off     eco2         +16.7   0       +6.9    ..        0      20,854
r12    2792044     release      rel12        +16.7   0       +6.9    ..        0      20,854
r13    049c61c     placement    833 trial    -32.8   -519.0  +21.8   ..        ..     19,234
r13    049c61c     route        833 trial    -2.1    -2.1    +4.9    ..        0      20,823
r13    049c61c     sign-off     trial_1200   +2.5    0       +5.7    ..        ..     20,823
r14    befaa52     placement    2.0 RTL      -12.0   -18.8   ..      ..        ..     ..
r15    3c7bd31     sign-off     int5 IR      ..      ..      ..      ..        ..     ..
r16    2e2cd22     route        int1         +4.0    0       +4.8    ..        0      ..
r16    befaa52     route        int2         +12.7   0       +6.1    ..        0      ..
r16    c73d801     route        int3         -77.0   ..      +6.7    ..        0      ..
r16    93d2e4e     route        int4         -71.6   ..      +7.1    ..        0      ..
r16    3c7bd31     route        int5         +16.4   0       +5.7    ..        0      ..
r16    87d40f9     route        int6         +12.0   0       +8.1    6 edges   0      20,795
r17    b5a633b     route        2.0 layout   +12.0   0       +8.1    6 edges   0      20,795
r17    afe53cd     sign-off     833 ps       +30.9   0       +7.1    ..        0      20,795
r17    afe53cd     sign-off     943 ps       +122.5  0       +7.1    ..        0      20,795
r17    afe53cd     release      rel20        +30.9   0       +7.1    ..        0      20,795
r18    56631ed     sign-off     2.0 power    ..      ..      ..      ..        ..     20,795
r19    56631ed     route        T1 HB1-4     -51.3   -413.3  ..      ..        0      ..
r19    56631ed     route        T2 HB4       -13.6   ..      ..      ..        0      ..
r20    ..          route        T3 2.1 RTL   -22.1   ..      ..      ..        0      ..
r20    ..          route        T9           +14.5   0       +10.2   ..        0      ..
r20    ..          sign-off     T9 slack     +19.4   0       -169.0  ..        ..     ..
r20    b74d421     route        T13          +12.6   0       +7.8    ..        0      ..
r20    b74d421     sign-off     T13 pre21    +21.6   0       +7.7    ..        ..     ..
r21    17bbd5d     route        2.1 layout   +12.6   0       +7.8    ..        0      20,211
r21    17bbd5d     sign-off     833 ps       +25.8   0       +7.7    ..        0      20,211
r21    17bbd5d     sign-off     943 ps       +107.2  0       +7.7    ..        0      20,211
r22    a578963     sign-off     2.1 window   ..      ..      ..      ..        ..     20,211
r22    3603452     sign-off     G3 833 ps    +38.3   0       +3.6    ..        102    20,020
r22    0ed50bc     sign-off     G5b slack    +28.5   0       +8.1    ..        ..     20,333
r23    0ed50bc     route        2.2 layout   +24.0   0       +8.2    ..        0      20,333
r23    0ed50bc     sign-off     833 ps       +28.5   0       +8.1    ..        0      20,333
r23    0ed50bc     sign-off     943 ps       +138.5  0       +8.1    ..        0      20,333
r23    0ed50bc     release      rel22        +28.5   0       +8.1    ..        0      20,333
r24    1fe4825     route        2.3 layout   +24.0   0       +8.2    ..        0      20,333
r24    1fe4825     ECO route    hold forced  +28.8   0       +9.9    ..        0      20,333
r24    1fe4825     sign-off     forced       +28.5   0       +9.7    ..        ..     20,333
r25    f9127dc     route        2.3 layout   +24.0   0       +8.2    ..        0      20,333
r25    f9127dc     sign-off     833 ps       +28.5   0       +8.1    ..        0      20,333
r25    f9127dc     sign-off     943 ps       +138.5  0       +8.1    ..        0      20,333
r25    f9127dc     release      rel23        +28.5   0       +8.1    ..        0      20,333
r26    d354481     sign-off     padded       +28.5   0       +8.0    ..        ..     ..
r26    ..          sign-off     trial A      +28.8   0       +7.5    ..        ..     ..
r27    16a91f7     sign-off     833 ps       +28.7   0       +8.6    ..        0      ..
r27    16a91f7     sign-off     943 ps       +125.7  0       +8.6    ..        0      ..
=====  ==========  ===========  ===========  ======  ======  ======  ========  =====  =======
