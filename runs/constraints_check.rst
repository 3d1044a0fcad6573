Committed constraints stop the floorplan
========================================

The first run of the flow on the full RTL used ``constraints/r1.sdc`` as
committed. Synthesis completed (43,617 cells, 15,667 flops). The floorplan
stage then stopped at ``check_setup``, as the flow is meant to:

.. code-block:: text

   Warning: There are 85 input ports missing set_input_delay.
   Warning: There are 33 output ports missing set_output_delay.
   Warning: There are 33 unconstrained endpoints.
   Error: floorplan.tcl, 8 check_setup reports 154 lines
   2_1_floorplan: FAILED

Cause
-----

The register port, the time count and the three reset pins are bounded with
``set_max_delay -ignore_clock_latency`` but carry no input delay, and the
register port and scan outputs carry no output delay. The timer propagates
no arrival from an input without a delay, so the bound constrains nothing.
The 33 unconstrained endpoints are the first stages of the ``time_gray``
synchronizers (``u_time.u_sync.stage1[*]``, 32) and of the request
synchronizer (``u_regs.u_port.u_req_sync.stage1``). Sign-off counts
``check_setup`` as well, so the same set would fail there.

Fix
---

A working copy of ``constraints/functional.tcl`` adds three lines, each a
delay of 0 on the core clock beside the existing bound:

.. code-block:: tcl

   set_input_delay 0 -clock $core_clock $async_inputs
   set_output_delay 0 -clock $core_clock $async_outputs
   set_input_delay 0 -clock $core_clock $reset_ports

With these ``check_setup`` is clean and every later run in this folder uses
that copy. The committed file is for its owners to change.

Once the reset pins are timed, ``mac_rst_n`` reaches ``m_axis_tvalid``
through the gate that synthesis made of the reset synchronizer's test-mode
bypass (an ``OA222``) and the gate on ``tvalid``. With ``test_mode`` at 0 the
pin is masked logically, but the arc stays in the timing graph. The path
gets the 889 ps bound of the reset pins less the 1,400 ps output delay of the
egress port, so it misses by about 700 ps in every run:

.. code-block:: text

   Startpoint: mac_rst_n (input port clocked by sys_hi)
   Endpoint: m_axis_tvalid (output port clocked by mac_clk)
   Path Group: path delay
        888.9  888.9   max_delay
      -1400.0 -511.1   output external delay
                192.3   data arrival time
               -703.4   slack (VIOLATED)

It needs a written exception, since the reset asserts asynchronously by
specification, rather than a faster circuit. Repair spends buffers on it
until it is excepted.

Not checked
-----------

The early sign-off run could not be made, because ``design.json`` does not
exist yet.
