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
=====  ==========  ===========  ===========  ======  ======  ======  ========  =====  =======
