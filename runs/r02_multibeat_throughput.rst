r02: one pass per cycle on multi-beat traffic
=============================================

The first bench runs on the RTL passed everything but the two line-rate
stack runs:

.. code-block:: text

   ERROR cycle 5042: passes_per_kcycle 855.8 falls behind the offered 911.9
   ERROR cycle 5598: passes_per_kcycle 788.8 falls behind the offered 912.3

A monitor on the arbiter showed that every cycle without a grant while a beat
waited was a cycle in which the ingress was inside a packet. A new packet's
first pass could be granted only in the cycle of its sop beat, and a
continuation beat takes the ingress cycle, so each continuation cycle without
an eligible re-entry lost its grant. A 128-byte packet needs two beats and
about 2.8 passes, so the loss was about one grant in ten.

The fix holds up to two first beats (512-bit registers with slot, byte count
and end flag) and grants a held first pass in the next cycle without a
re-entry. ``in_ready`` between packets then depends on a free holding
register instead of on the re-entries. Line 0 is written in the cycle after
the first-pass grant, from the held copy. The per-macro write queues went
from two to four half-lines, because random 256-byte streams still backed
up with two.

=============================  ===============  ===============
run                            before           after
=============================  ===============  ===============
stacks128, passes per kcycle   855.8 of 911.9   900.6 of 902.4
stacks256, passes per kcycle   788.8 of 912.3   858.5 of 860.1
workload, passes per kcycle    1001.1           1000.0
latency, result / re-entry     18 / 4           18 / 4
=============================  ===============  ===============

Sizing, stacks256 over 16 extra seeds (runs passed):

==============  ================  =================
queue entries   one held beat     two held beats
==============  ================  =================
2               10                10
3               14                14
4               14                16
==============  ================  =================

With four entries and two held beats stacks256 passed 31 of 32 further
seeds. The miss (seed 28) offered 966.9 passes per kcycle and reached 933.2,
close to the limit of one grant per cycle; it is not among the bench's runs.

The cost is about 2,660 registers: synthesis went from 55,099 cells and
15,941 um2 to 60,947 cells and 17,090 um2 (an estimate from synthesis alone,
before this run's layout).
