Floorplan check on bad inputs
=============================

The floorplan check (``checks/floorplan_check.py``, run by ``make slice-check`` and ``make top-check``) was run on damaged copies of placed databases, to see it fail.

- A slice database with the context memory turned to R0 and one ``east_act_out`` pin moved 2 um down. The check exited 1 with "53 passed, 2 failed": the pins of the turned macro no longer faced east (521 pins), and the moved pin broke the straight hop to its partner on the west edge.
- A slice database with one SRAM moved onto another and the VDD pin of one buffer left open. The check failed six items: the open supply pin, the missing supply vias, the macro order, the flush edge and the overlap, beside the utilization miss that the database already had.
- A database file that does not exist gives ``FAIL inputs: FileNotFoundError`` and exit 1.

The pin comparison of the two revisions (``checks/pin_compare.py``, run by ``make top-pins``) was run against a narrowed top built from an older, wider slice, and exited 1 with the north x positions, the east pins and the south pins failing.

The damaged copies were made by small scripts in the build folder, which are not kept.
