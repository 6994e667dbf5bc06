.. ===========================================================================
.. c14_reload_bench.rst : clean sign-off run with the split reload bench
.. ===========================================================================

===================================================
C14: clean sign-off run with the split reload bench
===================================================

Run C14 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` of commit
``8d9c126`` from a clean checkout into an empty build folder at eight
threads, on a machine that had none of run C13's folders. The RTL is
C13's. The reload testbench builds in minutes since that commit (run M4),
and the sign-off steps took 1,542 s (tile) and 1,309 s (array), against
3,308 s and an hour's time-out in C13. All 14 steps passed in one run:

.. code-block:: text

   tile-final           passed       7474
   tile-eco             passed       3245
   array-final          passed       5462
   signoff-tile         passed       1542
   signoff-array        passed       1309
   signoff: 14 of 14 steps passed in 18844 s

The figures against C13's are given below. The layouts are not C13's
(62,837 placed tile cells against 62,832), although the inputs of every
flow stage are; the cause was not traced.

=============================  ===============  ===============
Figure                         C13 (S54, S56)   C14
=============================  ===============  ===============
tile setup at SS               +6.1 ps          +7.0 ps
tile hold at FF                +4.3 ps          +4.0 ps
tile power, TT                 22.02 mW         22.02 mW
tile drop                      0.71%            0.71%
tile mutants, all and control  27/30, 18/20     27/30, 18/20
array setup at SS              +45.7 ps         +14.0 ps
array hold at FF               +3.2 ps          +3.3 ps
array power, TT                182.8 mW         183.0 mW
array drop                     1.05%            1.19%
array placed cells             --               17,338
array mutants, all, control    28/30, 20/20     29/30, 20/20
flat setup SS, hold FF         +6.6, +3.2 ps    +7.0, +3.3 ps
skew, worst link SS            38.5 ps          38.5 ps
IR sum, worst rail             1.605%           1.606%
=============================  ===============  ===============

Both sign-offs give SIGNOFF PASS (27 and 28 checks). The array's draw
catches survivor 22 with ``held_operand_port``; ``tied_output``, which
catches survivor 28, came after the run. Scan shifts 72,196 flops
through 9 chains, SLVT is 2.2% (tile) and 0.5% (array), and the widest
channel is 11.988 um. The release runs were not made on C14.
