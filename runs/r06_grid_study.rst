r06: where the IR drop sits in the grid (study, not built)
==========================================================

A study on the layout of r03 to find which part of the grid carries the
drop under the command's macro power (full1: VDD 25.5 mV, VSS 32.0 mV). The
figures come from a replica of the sign-off IR step (the same solver,
resistances, instance powers and sources), which reproduces full1 exactly on
the unchanged grid. They are not sign-off figures, and the candidate grid was
not taken through routing, timing or DRC.

Each layer's resistance was set to nearly zero in turn (VSS, worst point, in
the layout tool's copy of the step, 33.7 mV as it stands):

===========================  ========
layer made ideal             VSS (mV)
===========================  ========
none                         33.7
M9                           26.2
M8                           16.8
M7 and V7                    23.8
M6                           14.5
M5 and V5                    23.7
M5 to M9, V5 to V8           2.8
===========================  ========

The drop is the sideways spread in the two horizontal supply layers, M8 and
M6, from the bump columns to the macros, then the M7 to M5 path into the
macros. The rails, the macros' M4 pins and V1 to V4 add at most 2.8 mV. The
four result-store macros are worst for VSS because the nearest VSS bump
column is 45 um away (a pad at the east edge would overhang the die).

A candidate grid (M8 and M9 at their 2.0 um maximum width every 6.25 um per
net, M6 0.416 um at 2.16 um, the macro grid's M5 0.216 um) read 8.1 mV (VDD)
and 14.7 mV (VSS) in the replica, 1.16% and 2.10%, and 11.2 and 13.0 mV in
the checkerboard reading. The rebuild with it did not finish: scan stitching
ran past 57 minutes against about 20 before, so it was stopped. M6 would
become 43% supply metal, which may cost routing. The committed flow keeps the
grid of r03.
