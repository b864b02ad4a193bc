r77: the merged flow from a fresh clone rebuilds run r76
========================================================

Commit bf8f6e4 merges the trial flow into the flow: each script of ``flow/lionrock_spc/trial/`` takes the place of
the release script of its name or joins the flow beside them, ``FLOW_TRIAL`` and the trial folder go, and the
stage hashes list the merged scripts. Against the trial scripts of commit ae987ba (run r76's), three scripts
differ in more than their source paths: the gate's waiver switch is taken out of ``route_trunks.tcl``, the repair
stage's script lookup in ``eco.tcl`` reads one folder, and a comment of ``calibrate.tcl`` no longer names the trial
flow. Since file names enter the stage hashes, the merged flow's hashes cannot equal r76's, so the merged flow was
run again from a fresh clone.

``make signoff FLOW_THREADS=7 SIGNOFF_ARGS=--record`` from a fresh clone of bf8f6e4 with an empty build folder,
started at 03:51 UTC beside r76, not restarted. Seven threads, not r76's eight, were taken so that the two runs
together stay within the machine's 15 cores.

Stages::

    flow: 1_synth done in 47 s
    flow: 5_global done in 500 s
    flow: 7_placed done in 93 s
    flow: 8_cts done in 1552 s
    flow: 9_groute done in 3391 s
    flow: 10_droute_trunks done in 703 s
    flow: 10_droute done in 1336 s
    flow: 11_eco done in 2842 s
    flow: 15_model done in 33 s
    flow: 16_model_compare done in 31 s

The same layout as r76
----------------------

Compared with ``cmp`` against r76's build folder:

* ``synth.v``, ``10_droute.odb``, ``11_eco.odb``, ``final.odb`` and ``final.def`` are byte for byte r76's;
* the hand-off views are byte for byte r76's (LEF abstract, Liberty model, both netlists, the SDC files),
  except the two SPEF files, which differ in their ``*DATE`` line;
* ``final.gds`` differs in 2,012 bytes, all of them in the time stamps of its BGNLIB and BGNSTR records: with
  those two record types' contents set aside, the 14,058,420 records of the two files are equal (a short
  Python reading of the GDS records, not a project script).

So the merged flow at seven threads makes r76's layout; run r74 (the trial flow at seven threads) had made the
same detailed route.

Sign-off
--------

The run ended at 07:26 UTC (3 h 35 min), and every step passed::

    SIGNOFF PASS lionrock_spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-scan: PASS 8 chains, 11051 flops, from final.odb
    check-xprop: PASS
    check-clocks: PASS insertion, skew and slew within limits in final.odb
    check-trunks: PASS every trunk net on met3 and met4 at double width
    check-cross-pass: PASS cross pass within 16 cycles at EVALUATORS 1 and 4
    floorplan rules: 7 passed, 0 failed
    signoff: every step passed

All 29 groups passed, as in r76. Every figure of the sign-off report equals r76's but the RTL simulation's time
(16.5 s against 12.6 s), ``runs/signoff.csv`` as written by ``--record`` equals r76's, and ``check-clocks`` prints
r76's table line for line (``r76_one_make.rst``).
