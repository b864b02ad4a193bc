r60: the trunk pass and the detailed route on r57's global route
================================================================

r60 runs the trunk pass and the detailed route of the trial flow on a copy of run r57's build folder, at eight
threads, to see the marker passes and the stop rules on a tree whose cells between trunk nets are at clkbuf_4
or stronger. r57's gate miss on the latest sink (3.375 ns against 3.358 ns) is waived for this trial with
``TRIAL_GATE_WAIVE=latest``; the waiver serves the trial alone and no release run uses it. The trunk pass and
the first detailed route are commit 280c56f's, and the detailed route ran again with 88a45b4. The repair stage and sign-off's
routing, DRC and LVS groups did not run, since the detailed route stopped.

.. image:: r60_layout.png
   :alt: detailed route of r60, before the marker net's second route

Trunk pass
----------

Every one of the 469 trunk nets was routed alone on met3 and met4, and the first route left no marker on a trunk
net, so no second pass was needed (r47: 105 markers, r50's repair round: 25)::

    route: 469 trunk nets routed alone
    route: 5645 trunk guides lifted to met3
    route: the trunk pass left 0 markers on trunk nets

Detailed route
--------------

The signal route, with every trunk held, left four markers and none on a trunk net. All four sit at the read
data pin of the SRAM ``u_check.u_lim0`` for ``u_check.lim0_rdata[8]``, on met3 at (1677.1, 1481.2) um, where
the macro's bottom edge is::

    route: the signal route left 4 markers, 0 of them on trunk nets
    route: marker Short met3 {1677.0800 1481.2300 1677.3800 1481.3000} {} {obstruction: {} obstruction: {} {u_check.lim0_rdata\[8\]}}

Commit 280c56f stopped there, as the rule of review row T17 asks. Commit 88a45b4 routes the marker nets again in
a session of their own and stops if markers remain. With it the net was routed again and left two markers, a
met4 short against the trunk ``clk_core_input_5_out`` at (1677.3, 1480.6) um::

    route: u_check.lim0_rdata\[8\] is routed again
    route: the route of 1 marker nets left 2 markers
    violation type: Short
        srcs: net:u_check.lim0_rdata\[8\] net:clk_core_input_5_out
        bbox = (1677.3200, 1480.5500) - (1677.3800, 1481.3000) on Layer met4

So the trunk of the input stage passes over the SRAM pin's access. The held trunks stand in the signal route as
obstructions without a net name, so the first markers named none, and the flow does not yet map such a marker
back to its trunk and route that trunk again with the pin seen. That is the next change; the class is a trunk
that runs over a macro pin, not a narrow cell.
