r19: the kit's delay cells in hold repair
=========================================

Before any cell joined the repair, we laid the 2.0 netlist out again with
the delay cells free and routed it to the end. The flow's don't-use list
had been the platform's pattern ``*xp*``, which also bars HB1xp67 to
HB4xp67. Both trials ran the 2.0 RTL through ``make final`` with only the
list changed, at four threads.

============================  =======  ==========  ==========  ============
layout                        hold     cells of    setup at    router
                              cells    the kit     SS (flow)   violations
============================  =======  ==========  ==========  ============
2.0 (r17)                     16,596   none        +11.9 ps    0
T1: HB1 to HB4 and buffers    14,958   13,130 HB1  -51.3 ps    0
T2: HB4 alone on the tree     12,583   9,712 HB4   -13.6 ps    0
============================  =======  ==========  ==========  ============

Setup is the flow's own figure on its final extraction. Sign-off read
the 2.0 layout 19 ps better (+30.9 ps).

- Pin access and routing: both layouts ended detailed routing with no
  violation, the router's DRC report empty, and no pin-access warning in
  the logs. The sign-off DRC of the 2.1 layout, which holds about 5,000
  HB4xp67, is in r21.
- With every delay cell free, the repair took HB1xp67 at nearly every end.
  It has a buffer's delay in less area, so it saved only 10% of the cells,
  and its chains on the APB crossings into ``clk`` (``tt_wr_data``) cost
  51 ps of setup at SS.
- HB4xp67 alone took the count 24% down. It still cost setup where it
  drives a long wire: at the header write data one cell gave 192 ps at SS.
- Most ends need one cell either way (r18), so the delay cell changes the
  count only where a chain stood.

From this trial the list keeps HB1xp67 to HB3xp67 and all SLVT delay cells
out, and frees HB4xp67 in LVT for hold repair on the tree. The header
macros' write data and the routed repair keep buffers (r20).

Not checked here: the sign-off DRC of the trial layouts themselves, which
were not kept.
