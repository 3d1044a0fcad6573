Runs
====

Each row is one run of the flow on the full design at the slow corner. The
stage is the last one that completed. Timing is placed timing with ideal
clocks, scan flops, clock gates, 5% OCV and the setup uncertainty in. WNS and
TNS are over all path groups, and the ``sys_hi`` column gives that clock's
own worst slack against its 888.9 ps period. Hold, overflow and DRC count
are not measured before clock tree synthesis and routing. Area is the cell
area including the macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - ``sys_hi`` WNS (ps)
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - 1, committed constraints
     - synthesis (floorplan stopped)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 31,382
     - Committed constraints stop the floorplan
   * - 2, flavours R
     - detailed placement
     - -786.1
     - -786.1
     - +79.1
     - not run
     - not run
     - not run
     - 33,765
     - Threshold flavour mix
   * - 3, flavours L R
     - detailed placement
     - -697.0
     - -697.0
     - +186.1
     - not run
     - not run
     - not run
     - 33,787
     - Threshold flavour mix
   * - 4, flavours L SL R
     - detailed placement
     - -718.8
     - -718.8
     - +163.5
     - not run
     - not run
     - not run
     - 33,718
     - Threshold flavour mix
   * - 5, flavours R L SL
     - detailed placement
     - -707.8
     - -707.8
     - +162.8
     - not run
     - not run
     - not run
     - 33,756
     - Placed timing of the full design

Runs 2 to 5 use a working copy of the constraints that adds input and output
delays to the asynchronous ports (see "Committed constraints stop the
floorplan"). In each of
them the one failing endpoint is ``m_axis_tvalid``, reached combinationally
from ``mac_rst_n``, which is a constraint question and not a long path. The
RTL changed between runs 2 to 4 and run 5, so their figures differ by a few
hundred cells. The grid is described in "Power grid through the M7
reservation".
