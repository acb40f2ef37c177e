Eight lines a core
==================

The partition first went to ``LINES_PER_CORE`` 4 to come near the specification's size estimate of about 21,000
cells (``part_size.rst``). Once the power virus ran against the complete partition, four lines a core could not
carry one message a cycle, so we went back to 8 and accepted the larger partition.

What the bench said
-------------------

The workload run (``+test=workload``, memory read latency of about 100 cycles) on the RTL of commit 785683d, with
only ``LINES_PER_CORE`` changed and the expected offers regenerated for each value (``tests/gen_cases.py``),
seeds 1 to 3:

==============  ===============================
lines a core    ``FIGURE msgs_per_kcycle``
==============  ===============================
4               902 to 928
5               900 to 946
6               973 to 984
7               996 to 1000
8               1000 on every seed
==============  ===============================

Diagnosis
---------

Under the virus every message misses and writes back a dirty victim. With memory answering in about 100 cycles,
each core has up to a full round trip of fills in flight, and a line that is filling, offered or under scan is
not a victim. With fewer than eight lines a core, all of a core's lines are often in one of those states, and the
queue head then waits for a victim, which stops every later message of the partition.

Decision
--------

Throughput is a requirement of the engine's function, and the cell count is an estimate, so the partition keeps
eight lines a core. It synthesises to 56,853 cells (CI path, commit 57abca3), about 2.7 times the estimate, and
the partition die went back to 169.56 x 129.33 um (54.7% at the start of placement). The top die grows with it to
about 729 x 313 um. The size check of the sign-off (at most 1.5 times the planned cells) is expected to fail on
this, and stays listed as pending with its figure.
