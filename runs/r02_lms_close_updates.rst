R02: LMS updates less than ten samples apart
=============================================

Run: the top-level bench on the RTL and the round-3 and round-4 cases
(commit 755d311 plus the round-4 changes), Verilator.

What was seen
-------------

workload failed from block 1489 and lock_slip from block 496 on the
round-4 cases:

.. code-block:: text

   ERROR block 1489 (edges 381184 to 381439): crc 3e9c9c02, expected 6bdf3352

The first wrong quantity was the gain step committed for sample 381289:
the RTL committed (73, -48), the step of sample 381338, where the model
gives (-52, 22).

Diagnosis
---------

A frame line cut by the next line start still adapts the LMS on the first
sample of its last frame, so two updates can come nine or five samples
apart. The time-shared LMS engine took a new update only every ten
cycles, and its five-entry queue of pending steps overran.

Fix
---

cci_lms_update starts a new update every nine cycles at most, holds an
update that arrives while it is busy for one turn without moving its
commit cycle, and keeps six pending steps. A unit bench of 19,682 random
updates with 1,198 short gaps gave 0 errors, against 4,676 before. Both
cases then passed with no mismatched block.

A second fault seen in the same run needed a specification change: after
a timing jump while still locked, the loop stretched the NCO line by more
than 1%, and the updater rewrote a word before the canceller read it.
Template writes now need a good line before them (commit c1cc1da).
