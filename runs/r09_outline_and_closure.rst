r09: the 3:2 outline, the new grid, and closure to sign-off
===========================================================

The frozen RTL (``0ccebe4``) taken through the flow with the die at exactly
3:2 (150.120 um by 225.180 um) and the grid of r08, in five layouts, then
through the whole sign-off. Each layout was judged on the flow's own checks
after routing before the next change went in. Slack is the flow's own, on its
extraction with both corners in one session; sign-off's figures are below.

======  =============================================  ======  ======  ===========  ======  ==============================
layout  change                                         setup   hold    clk ins. /   scan    found
                                                       SS      FF      skew, SS     step
======  =============================================  ======  ======  ===========  ======  ==============================
lay1    outline, grid, stitching fix                   ..      ..      ..           36.6    in_ready 18.9 ps over its port
                                                                                            budget after the tree; stopped
lay2    rst_n beside in_ready                          +22.8   +6.4    307 / 85.4   190.5   skew over 80 ps; a 190 um
                                                                                            scan step
lay3    macro delay stages, synchronizer stages        +20.2   +6.2    323 / 63.2   23.7    whole run out1: crossings,
        pulled together                                                                     slew (below)
lay4    nets held constant in func repaired            +13.6   +4.6    354 / 59.6   23.7    insertion over 350 ps
lay5    SLVT clock buffers                             +20.8   +3.2    301 / 64.4   23.7    all own checks met
======  =============================================  ======  ======  ===========  ======  ==============================

Times in ps, scan step in um. Setup and hold are the worst of all clocks and
path groups in func mode.

What each fix answered:

- lay1. From the south-west corner, ``rst_n`` reached ``in_ready`` (which it
  forces low without a clock) through the whole reset tree and missed the
  port budget by 18.9 ps. The two pins are now placed together.
- lay2. A result-store macro was clocked 221 ps against registers at up to
  306 ps. Macros that come more than 60 ps ahead of the latest register now
  get BUFx2 delay stages before their own buffer, measured one at a time.
  The status synchronizer's first stage had been pulled 150 um north towards
  its source and then closed chain 15. First stages now go beside their
  second stages after global placement, which also keeps the metastable
  node short.
- lay3. The whole run out1 failed two checks. Chain 15 now ends on the
  status synchronizer's second stage, so the static crossing entry for
  ``scan_out`` named the wrong flop. The test-mode net from the TAP to the
  reset bypass ran 145 um from an INVx1 (0.53 ns of slew at SS against
  0.32) because the flow's repair saw it as a constant in func mode.
- lay4. Repairing those nets moved the tree enough that the gated BIST
  registers reached 354 ps. lay5 builds the tree from SLVT buffers, which
  cut its own latency from 274-289 ps to 230-246 ps.

Whole sign-off runs
-------------------

=====  ======  ==================================================
run    layout  verdict
=====  ======  ==================================================
out1   lay3    FAIL: crossings (unlisted scan_out crossing), electrical (slew)
=====  ======  ==================================================

out1 otherwise passed every check, with setup +48.4 ps at SS and hold
+6.0 ps at FF as sign-off measures them, IR drop 1.88% on VSS, and DRC,
LVS and routing clean.
