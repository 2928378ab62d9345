Duckweed-INA documentation
==========================

Duckweed-INA is the in-network aggregation stage of a switch ingress pipe, built in
ASAP7 as a top level with four identical hardened stage partitions. Its documents are:

* `Design specification <plan.html>`_: the plan of record, with the pipeline, clocking,
  test structure, floorplan and budgets.
* `Interface specification <interface.html>`_: what is seen at the ports and registers.
* `Integration notes <integration.html>`_: the hand-off views and the rules for the
  chip, the tester and the software.
* `Constraints <constraints.html>`_: the timing constraints by mode and their reasons.
* `Design review <design_review.html>`_: the findings of the review of the plan, their
  fixes and the runs that cover them.
* `Project checks <checks.html>`_: the scripts that check what the sign-off command
  leaves out.

Measured results are recorded in runs/.
