r15: power grid of the 1.2 GHz grade
====================================

At 833 ps the block draws about 124 mW at SS against 109.7 mW at 1.2, and
the macro figures of the limits rise by 1.2/1.06 (4.53, 1.70 and 0.91 mW).
On the 1.x grid VSS would drop about 2.6% per rail and 2.55% under the
checkerboard reading, against the limit of 2.4% and our aim of 2.2% per
rail.

Cause
-----

VSS has two bump columns on the die (x = 50 and 100 um) and VDD three (25,
75 and 125 um), since a VSS pad at x = 150 um would overhang the die. The
result store on the east edge is fed 44 um from the west on VSS and 19 um on
VDD. Along its row the VSS drop rose from about 3 mV at the bump column to
12.2 mV at the macro, so about three quarters of it is the sideways spread
and the rest the descent into the four macros.

Halving each layer's resistance in turn on the placed layout
(``flow/ir_estimate.tcl``) showed where the spread runs:

=====  ========  ========
layer  VDD (mV)  VSS (mV)
=====  ========  ========
none   6.80      12.20
M6     6.14      10.20
M7     6.44      11.70
M8     6.19      9.35
M9     6.22      10.90
=====  ========  ========

M8 carries most of it, then M6. M8 is already at its widest strap (2.0 um)
and near its spacing rule, but it carries no signals, so its straps can be
shared differently between the nets at no routing cost.

Designs
-------

Each design was rebuilt on the placed cells and estimated, calibrated on the
1.2 sign-off figures (factor 1.06 to 1.26 by reading) and scaled to 124 mW.
Overflow is the number of global-routing edges over capacity.

======  ===============  ===================  =============  ======  ======  =======  =======  ========
design  M8 period        M6 period            macro M5       VDD     VSS     VDD      VSS      overflow
                                                             rail    rail    check.   check.
======  ===============  ===================  =============  ======  ======  =======  =======  ========
1.x     VDD VSS          VSS VDD              0.216          1.43%   2.60%   1.90%    2.55%    4
A       VDD VSS VSS      VSS VDD              0.216          1.67%   2.22%   2.24%    2.25%    4
C       VDD VSS VSS      VSS VDD VSS          0.216          2.01%   1.93%   2.57%    2.06%    3
G       VDD VSS VSS      VSS VDD              0.408 all      1.57%   2.11%   2.19%    2.13%    7
chosen  VDD VSS VSS      VSS VDD              0.408 result   1.67%   2.02%   2.19%    2.14%    4
                                              store only
======  ===============  ===================  =============  ======  ======  =======  =======  ========

- Two of every three M8 straps on VSS (design A) took VSS from 2.60% to
  2.22% and left VDD with room.
- Biasing M6 towards VSS as well (C) pushed the checkerboard VDD reading over
  2.4%.
- Widening the macro grid's M5 straps to 0.408 um (the widest with a V4 cut
  class) cut the descent into the result store. Over every macro (G) it cost
  three more overflowing edges; over the result store alone it cost none.

The 2.0 grid keeps M5 to M7 and M9 as at 1.x and changes M8 and the result
store's macro grid. The bump sources are unchanged, since M9 is.

Sign-off
--------

``signoff run signoff/tirano_prs_1200.toml --only frozen,crossings,power,ir``
on layout int5 (r16), with the same grid as the 2.0 layout::

    PASS  power   124 mW on the run test=workload +period_ns=0.833, mode func, corner SS
    PASS  ir      drop/VDD 1.6349 % (at most 2.4), 10.3 mV at g_step[0].u_step.u_state_table.u_macro
                  drop/VSS 2.0962 % (at most 2.4), 13.2 mV at u_result_assembly.g_store[1].u_store.u_macro

Both rails are within the 2.2% aim per rail. The estimate had read VSS 0.08
points low and VDD 0.04 points high. The checkerboard reading of the 2.0 layout is
in the release record (r17). DRC of the new straps is judged by the whole
sign-off run.
