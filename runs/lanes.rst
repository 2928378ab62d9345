LANES at the first synthesis
============================

The plan sets ``LANES`` after the first synthesis of both levels, to the value whose
placed cell count lands nearest the planned 95,000. We synthesised both levels with
``LANES`` of 6, 8 and 10 (``make -f flow/flow.mk LEVEL=... synth``, commit 804c046 with the
package constant edited in a scratch copy for 6 and 10), and placed both levels at 8
(``make -f flow/flow.mk LEVEL=... place``, same commit).

========  ============  ==========  =============  ============  ==================
LANES     Stage synth   Top synth   Total synth    Total placed  Elements per cycle
========  ============  ==========  =============  ============  ==================
6         14,370        19,663      77,143         93,500 (est)  24
8         17,730        23,346      94,266         114,195       32
10        22,095        27,011      115,391        139,800 (est) 40
========  ============  ==========  =============  ============  ==================

Totals count four stages and the top's own cells. The placed figures at 6 and 10 are
estimates, scaled from the synthesis count by the growth we measured at 8 (21% at the
stage, 22% at the top). At 8 the placed stage holds 21,441 cells and the top 28,431, as
``scripts/count_cells.tcl`` reports.

``LANES`` = 6 would land nearest 95,000, but it cannot serve the mission. A pass would
carry 24 elements, so the block could sum at most 24,000 elements per 1,000 cycles
against the specification's goal of 31,680, and a packet would hold 48 elements, not
the 64 that workers send. It would also leave 14 macros instead of 18. ``LANES`` = 10
moves the count further from the plan. We therefore keep ``LANES`` = 8.

At 8 the placed total is 20% above the plan. Most of the difference is cells that the
estimate did not carry: about 3,300 port buffers in each stage and 1,700 at the top,
which sign-off's electrical check requires on every switching port, and an inverter on
the output of most flip-flops, because every ASAP7 flip-flop has only an inverted
output. The ceilings of the specification (40,000 a stage, 30,000 for the top's own
cells) are met. The excess stands in signoff/pending as ``cells_over_plan``.
