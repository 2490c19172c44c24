.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

===================
Design Review Table
===================

1 Findings
==========

The plan was reviewed against the requirements before design work started.
Each finding below was shown on a concrete case, and the plan was corrected.
The table gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Rows R1 to R12 come from the review
of the architecture, rows S1 to S5 from a second review of the plan, and rows
from C1 on from later changes of the architecture. Rows C15 to C23 come from
a review of changes A10 to A17 (the request journal with status 4, status 5,
the error log, the age ID table, PHY management and the SRAM window, the
floorplan, the credit-based reads with the token stage, and the reset of
control state only) against the requirements and the interface document.
Rows F1 to F20 come from a review of the configuration flash change (change
A20) against the requirements and the changed plan. The flash RTL was begun
while that review ran, and its findings were applied to the plan first and
then to the RTL and its tests.

.. include:: review_table.rst

2 Status
========

The status column gives the result of the named test in the run recorded in
the README. A row whose test is not yet written or fails is also listed in the
known issues.
