.. ===========================================================================
.. round_trip_1.rst
.. Throughput over the round trip, release 1.2 and 1.3 RTL
.. ===========================================================================

================================================================
Round trip 1: cycles per macroblock from R = 4 to R = 196
================================================================

1. Run
======

Every case of releases 1.0 to 1.2 runs at a round trip R of 150 cycles, so
no run had measured the period at the longest round trip that the
interface allows (196 cycles) or at a short one. The round-trip check
(``scripts/round_trip.sh``, ``make round-trip``) builds the locked
testbench with Verilator and runs it with ``+test=workload`` on the nine
``round_trip_*`` cases of ``tests/cases``. These are one sustained picture
of 24 macroblocks each, in B slices with spatial direct, B slices with
temporal direct and P slices, at R = 4, 98 and 196. The check fails above
256 cycles a macroblock at R up to 196 and above 43 cycles of loop at the
ports.

2. Release 1.2
==============

The check was run on the RTL of release 1.2 with
``scripts/round_trip.sh --rtl`` on a copy of ``rtl/`` at commit 6c6a664.
It failed with status 1 on both B cases at R = 196, as the following table
gives.

==========  =====  =========  ==========
Slice       R      Cycles     Worst loop
==========  =====  =========  ==========
B spatial   4      177        not timed
B spatial   98     218        not timed
B spatial   196    **259**    39
B temporal  4      177        not timed
B temporal  98     219        not timed
B temporal  196    **260**    39
P           4      79         not timed
P           98     152        39
P           196    250        39
==========  =====  =========  ==========

The testbench times the loop of a macroblock only when the next
macroblock's first original beat came at least 120 cycles before the last
direct beat, which no B macroblock meets below R = 128. The check
therefore requires a timed loop from R = 128 in B slices and from R = 98 in
P slices.

3. Cause
========

A trace of ``bbmd_pred_in`` over one steady-state macroblock at R = 196
showed the direct stream taking 25 cycles from its first to its last beat.
The 8 stored list-0 beats passed back to back, and the 8 costed list-1
beats at one every two cycles. Two limits set that rate:

* The decision took one direct cost a cycle, and a costed beat gives two.
  The cost writer queued the second, and the port held the last costed
  beat until the queue had drained.
* The fetch of the original and list-0 words read the word of beat j+2
  only after beat j had left and the word of j+1 had moved from the
  memory output into the fetch registers, so the registers were full
  every other cycle.

Removing the first limit alone gave 258 cycles at R = 196 in the workload
case moved to that round trip, since the second limit then set the same
rate.

4. Fix
======

The cost writer now hands both costs of a beat to the decision in one
cycle, and the decision adds them to its sums through a carry-save level.
The queue and the pacing counter are gone. The fetch reads the word after
next at the edge that moves the memory output into the registers, and a
direct list-0 store of the word that the list-0 register holds next is
loaded into it, so the first averaged beat does not wait for a read behind
the last store. The stream of 16 beats now takes 17 cycles: the first
averaged beat waits one cycle in the hold register for the second list-0
word, and the port closes once before the last costed beat, as before.

The same check on the changed RTL passed, as the following table gives.

==========  =====  ==============  =============  ==========
Slice       R      Release 1.2     Changed RTL    Worst loop
==========  =====  ==============  =============  ==========
B spatial   4      177             173            not timed
B spatial   98     218             205            not timed
B spatial   196    259             251            38
B temporal  4      177             173            not timed
B temporal  98     219             206            not timed
B temporal  196    260             252            38
P           4      79              74             not timed
P           98     152             145            38
P           196    250             243            38
==========  =====  ==============  =============  ==========

The workload run of the sign-off bench (R = 150) went from 213 to 205
cycles, and its worst loop from 39 to 38 cycles. The twelve sign-off bench
runs, coverage and mutants passed on the changed RTL
(``signoff run --only lock,design,bench,coverage,mutants``), with the same
three surviving mutants as release 1.2.

A sweep of the same cases over R = 4 to 196, by copies with header word 2
changed, gave the following cycles a macroblock. In B slices the period
is flat at 205 or 206 cycles from R = 80 to 128 and lower at R = 136, a
shape that release 1.2 showed as well (218 cycles from R = 85 to 126, 191
at R = 128). It was not traced further. The largest figure is at R = 196.

==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Slice       4    32   64   80   96   128  136  144  160  176  188  196
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
B spatial   173  186  195  205  205  205  191  199  215  231  243  251
B temporal  173  186  195  206  206  186  192  200  216  232  244  252
P           74   79   111  127  143  175  183  191  207  223  235  243
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

5. Not checked
==============

The sweep is not part of the check and its copies are not committed. The
loop is not timed in B slices below R = 128, by the testbench's own
conditions.
