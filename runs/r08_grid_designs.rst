r08: grid designs for the sign-off count of macro power
=======================================================

The whole run full2 failed only static drop: VDD 3.64% and VSS 4.57% against
2.4%, worst at the result store on the east edge. Sign-off counts each macro
as its view's own power plus the specification's figure (about 91 mW of
macro power), and a grid that passes that count also passes the
requirement. We therefore sized the grid for it and aimed at 2.1% per rail.

The designs were compared on the placed layout of the new outline (flow
commit 6053c8d) with ``flow/ir_estimate.tcl``. It rebuilds the grid on the
placed cells and solves the drop with the sign-off resistances and sources,
the macros at the command's count (7.0, 7.3 and 6.6 mW) and 20.3 mW of logic
spread over the cells by area. The estimate is not a sign-off figure. On the
old grid it read 29.5 and 33.9 mV where full2 read 25.5 and 32.0 mV on the
old outline, so it errs high by 6 to 16%.

========================  =========  ===========  ===========  =======  ======  ======  ========
design                    M8, M9     M7           M6           macro    VDD     VSS     overflow
                                                               M5       (mV)    (mV)    (edges)
========================  =========  ===========  ===========  =======  ======  ======  ========
full2 grid                1.6 / 12.5 0.544 / 8.64 0.288 / 4.32 0.12     29.5    33.9    ..
grid study candidate      2.0 / 6.25 0.544 / 8.64 0.416 / 2.16 0.216    7.8     13.7    2
candidate, full2 M6       2.0 / 6.25 0.544 / 8.64 0.288 / 4.32 0.216    18.1    20.6    ..
candidate, M6 0.288       2.0 / 6.25 0.544 / 8.64 0.288 / 2.16 0.216    8.6     15.5    ..
M6 0.288, M7 doubled      2.0 / 6.25 0.544 / 4.32 0.288 / 2.16 0.216    7.3     13.5    3
chosen                    2.0 / 6.25 0.544 / 4.32 0.416 / 2.16 0.216    6.8     12.1    9
========================  =========  ===========  ===========  =======  ======  ======  ========

Widths and pitches are in um, pitches per net. Overflow is the number of
global-routing edges over capacity on the placed cells, before the clock
tree; the limit on the drop is 16.8 mV.

- M8 at its widest (2.0 um) and twice as dense, with the macro grid's M5
  widened, cut the drop by more than half, but only with M6 as well: with
  the old M6 VSS stays at 20.6 mV. The spread from the bump columns runs in
  M8 and M6, the two horizontal supply layers, since every layer from M4 up
  has about 0.4 ohm a square.
- M6 at 38% supply metal did not cost routing. Global routing left M6 at 24%
  and M7 at 25% of their signal capacity in every design, and the tightest
  spot (about 120% of what detailed routing can fill, near the state
  tables) was the same in all of them.
- Doubling M7 takes the current from M8 down to M6 and the macros at half
  the distance, and gives the most room. The chosen grid also reads 10.0 and
  11.3 mV in the checkerboard reading, and 3.8 and 3.2 mV with the
  specification's macro count.

The rebuild with the candidate grid had stalled in scan stitching (r06). The
cause was a loop in the relocation of flops from sparse bands, in which two
flops on one spot swapped places for ever. Stitching now takes about a
second. The sign-off figures of the chosen grid are in the record of the
layout that uses it.
