First four-state simulation
===========================

``bash checks/fourstate.sh`` (Icarus, four-state, the design read through Yosys) failed on the first RTL. Three control outputs were unknown after both resets had been released:

::

    m_axis_tlast  X or Z for 351 cycles
    s_axil_rresp  X or Z for 141 cycles
    s_axil_bresp  X or Z for 5 cycles

Each stayed unknown until its first transfer, because those flip-flops took data but no reset. The AXI4-Lite responses and ``m_axis_tlast`` are now reset. After the change the check passed with no unknown cycle on any listed output. The bench's ten runs passed again on the changed RTL.

The check was shown to fail on a bad input: a copy of the RTL with the ``irq`` reset removed adds ``irq`` to the failures.
