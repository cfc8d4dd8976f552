Top clock tree timed one corner at a time
=========================================

Run: ``flow/scripts/clock_report.tcl`` and a short STA session of our own on the top's ``4_cts.odb``
of run 07, with ``make run CORNERS=slow`` and ``CORNERS=fast``, so that each session holds one corner
as sign-off does. The SDC is read with ``clock_tree_built`` set, parasitics are estimated from the
placement.

The tree step's repair, which runs with both corners loaded, ended with setup and hold met (+0.1 ps
and +10.0 ps). One corner at a time, the same database reads::

    SLACK slow setup -37.2 tns -1647.6 hold -15.3 hold_tns -148.1
    SLACK fast setup 66.7 tns 0.0 hold -75.1 hold_tns -10562.1
    MEAN 576.0 (slow), 402.9 (fast)

At SS the setup misses are the ``bus_in`` paths into the stage (-37 ps), whose input delay counts from
the mean register arrival, and a few registers of ``u_select`` miss hold by up to 15 ps. At FF the hold
misses are scan inputs of ``u_delta/vector_q`` behind the ``term_clk`` gate (-75 ps) and a few ring
registers (-7 ps).

So the two-corner session gives the port budgets and the gated branch other arrivals than a session
with one corner, and its repair leaves these paths open. Sign-off times each corner alone, so it would
report them. The repair after the tree should run once with the slow corner alone and once with the
fast corner alone (with the hold margin), or be checked in that way before routing. This was found
after the last tree was built, so no run with that change exists yet.
