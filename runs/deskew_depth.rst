Deskew depth at the first synthesis
===================================

``DESKEW_DEPTH`` sets the lane skew that the link tolerates and no
throughput. It was chosen at the first synthesis of the full RTL, within its
accepted range of 6 to 12, as the depth that brings the cell count nearest
50,000. Both runs used the flow's synthesis (``make synth units``, flavours
``R L SL``, slow corner, registers kept) on the same RTL, with only the
top's default depth changed.

.. list-table::
   :header-rows: 1

   * - Unit (kept apart)
     - Cells, depth 8
     - Flops, depth 8
     - Cells, depth 12
     - Flops, depth 12
   * - ``dprx_link``
     - 21,245
     - 8,233
     - 24,455
     - 10,329
   * - ``dprx_output``
     - 8,429
     - 3,282
     - 8,445
     - 3,282
   * - ``dprx_unpack``
     - 6,138
     - 1,363
     - 6,126
     - 1,363
   * - ``dprx_linebuf``
     - 5,717
     - 1,774
     - 5,716
     - 1,774
   * - ``dprx_regs``
     - 2,996
     - 726
     - 2,995
     - 726
   * - ``dprx_time_sync``
     - 257
     - 128
     - 257
     - 128
   * - top and clocking
     - 374
     - 159
     - 373
     - 159
   * - Flat netlist
     - 44,090
     - 15,665
     - 46,728
     - 17,761

Each entry adds about 660 cells and 524 flip-flops to the flat netlist, less
than the plan's estimate of 1,100 cells. Even the largest depth leaves the
count below 50,000, so the depth is 12. The link then tolerates 10 blocks of
skew (1,320 bits, 66 ns at UHBR20), and its 10,329 flip-flops fit nine
chains of at most 1,148. The testbench runs ``skew_ok`` and ``skew_bad``
were moved to 10 and 12 blocks, and both pass.

Synthesis estimated the ``sys_hi`` clock 18 ps short at depth 8 and 30 ps
short at depth 12, before placement and buffering.
