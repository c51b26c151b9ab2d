Hold margin and the routed layout's hold ECO
============================================

After the grid change (commit b704eb3) every layout check passed, and hold was the thinnest
margin: +7.2 ps at FF in shift mode (``u_ingress/read_gray_q[3]`` into its synchronizer) and
+7.4 ps at FF in func mode (``ho_time[3]`` into ``u_seq/time_q[3]``). A block read flat inside
its parent loses a few ps of hold, so we wanted at least 15 ps in the block.

The flow repaired hold to 15 ps at the clock tree and at global routing, and detailed routing
took up to 8 ps of that. Raising the repair margin to 25 ps (``hold_margin``) brought func hold to
+15.9 ps at FF in sign-off (``make signoff_layout``), but one shift path then missed:

::

    fail hold/shift/FF: -0.001469 ns (at least 0), scan_in[8] to u_ingress/storage_q[5][19]$_DFFE_PP_/SI

Shift-mode hold is repaired only at the scan clock stage, on placement estimates, so nothing
repaired it after routing. We added a stage on the routed layout (``flow/hold_eco.tcl``, between
detailed routing and finish). It loads the shift constraints, extracts the routed wires, locks
every placed cell, repairs hold to 15 ps at both corners, places only the new buffers, and routes
again the nets that reach them. On this layout it found 62 endpoints under the margin and added
244 buffers. The router then ended with 0 violations, and func timing was unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off slack unless noted)
     - b704eb3
     - Margin 25 ps
     - Margin 25 ps and hold ECO (08231e1)
   * - Setup at SS
     - +36.1 ps
     - +34.9 ps
     - +34.9 ps
   * - Hold, func, FF
     - +7.4 ps
     - +15.9 ps
     - +15.7 ps
   * - Hold, shift, FF
     - +7.2 ps
     - -1.5 ps
     - +20.4 ps
   * - Shift hold at FF in the flow's own timing, before and after the ECO
     - not run
     - -3.0 ps
     - +21.8 ps
   * - Flow's cell area (um²)
     - 20,228
     - 20,637
     - 20,657

The thinnest hold is now ``ho_time[15]`` into ``u_seq/time_q[15]`` at FF in func mode, +15.7 ps.
The port has a minimum input delay of 0, and the clock reaches the register about 165 ps after the
port at FF, so the path holds a chain of delay buffers that the repair sized to the margin.
