First mutation run
==================

``signoff run signoff/otoro_cgra.toml -j 6 --only mutants`` on the first RTL and the first ten bench runs took 509 s and failed:

::

    FAIL  mutants      1 of 2 items passed, 509 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The control draw passed. Of the nine survivors of the general draw, seven sat in loop-mode logic of one PE or slice (an operand select in slice 5, the MIN/MAX compare in slice 4, the register-file bypass in slice 6, bank B's read register in slice 7, the write-age compare in slice 5, a context address bit in slice 7, a carry term of the product adder). The loop runs used a few PEs and contexts with hand-written programs, so most of the array's loop logic was never compared against the model. The other two were the accumulator's write clock inverted and the first stage of the clock-domain reset synchronizer stuck.

Fix: a run of random loop programs over all 32 PEs, with every operation, operand source, result select, age and bank access, II up to 64 and a gap pattern that the model reproduces, and directed cases for the remaining survivors. The design was not changed.
