r80: the routed stages again with the shared repair scripts (flow taken back)
=============================================================================

Run r80 ran the flow of commit 2488772, which moved the gate before the detailed route into its own reader
(it stopped on a missing or unreadable report line) and moved the repair and antenna stages' copied session
driver, net signature, unrouting and locked legalization into the shared library. Those changes alter the hashes
of the detailed route, repair and antenna stages. The run was not a clean rebuild: its build folder was a copy of
run r79's through the global route stage (``9_groute``), and ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record``
ran from a clone of 2488772 at 08:40 UTC.

Stages::

    flow: inputs of route_detail changed
    flow: inputs of eco changed
    flow: inputs of antenna changed
    flow: 10_droute_trunks done in 434 s
    flow: 10_droute done in 2021 s
    flow: 11_eco done in 3728 s
    flow: 11_antenna done in 658 s

The repair database (``11_eco.odb``), the antenna stage's database (``11_antenna.odb``) and the final DEF are
byte-equal to run r79's; the detailed route's SPEF differs only in its date line, and the GDS in its time stamps.

The sign-off command passed every group that it reached (27 of them, from ``lock`` to ``lvs``, with ``gatesim``
24 of 24 and ``antenna`` 1 of 1). The session ended while the DRC group was running, so DRC, the record and the
own checks were not run, and the run has no verdict.

The flow of commit 2488772 was taken back at commit 9dfb1e5, because no clean rebuild of it had been laid out and
signed off, and its test of the gate's reader was a test of a build script. Main's flow is again the flow of
commit 2947dad, which built and signed off release 1.6 (run r79). No layout picture: the layout is r79's.
