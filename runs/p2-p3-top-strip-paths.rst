P2 and P3: paths across the strip
=================================

After the MBIST fix, run P2 placed the top at -324.4 ps WNS. The worst path
started at ``u_port3.head_target_q[0]`` at the east end, went to the arbiter
copy in ``u_tap0`` at the west end and came back into ``pushed_q``, a single
register that marked a record granted to any slice so that STATUS.busy covered
it for one cycle. Three of its four inputs were a strip length away::

    u_port3.head_target_q[0]/QN          77.5
    u_tap0._0312_/Y (AO331x1)            490.1
    u_tap0._0322_/Y (OR3x4)              656.6
    pushed_q/D                          1433.6   slack -324.4

The next two paths ended at ``susp0_ready`` (-43.2 ps) and ``susp2_ready``
(-28.7 ps). The first started at ``u_control.u_regs.enable_q`` in the east
strip, so CTRL.enable crossed the whole strip to the west end within the
530 ps output budget of the port.

Fix (commit dcc3825): the push mark is now one register per tap, next to it,
and ``held`` ORs the four registered bits. Each suspend port copies CTRL.enable
into a register next to its pins, so the ready gate sees only local flops and
the synchronized core reset. The enable now takes effect one cycle later, which
the specification allows, and the testbench passed all twelve runs unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - P2
     - -324.4
     - -407.2
     - ``u_port3.head_target_q`` to ``pushed_q``
   * - P3
     - -4.3
     - -5.2
     - ``u_reset_sync.stable`` to ``u_slice3/rst_n``

In P3 the crossbar path from port 0 to ``u_slice3`` has +70.7 ps. The
remaining miss is the synchronized core reset reaching ``u_slice3/rst_n`` at
749.5 ps against the 395.8 ps setup that the slice's view gives that pin, that
is, the reset's own tree inside the slice. It is within the 59 ps allowed at
placement and will be read again with the clock trees. Placement added about 10,700 buffers at the
top (6,839 in repair_design, 2,538 in timing repair, 1,368 at the ports), which
should be read again once the tree and routing are in.
