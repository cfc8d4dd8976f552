First placement of both levels
==============================

Run: ``make tile-place`` and ``make top-place`` at commit ce7fd75 (synthesis as in run 01), with the
tile in the plan's outline of 118.8 x 58.32 um and the die at 508 x 171 um.

The tile placed at 70% of its core, against 58%::

    [INFO GPL-0019] Utilization:                    72.527 %
    Design area 4811 um^2 72% utilization.
    worst slack max -157.0        (before repair)

Timing met after repair (WNS +24.8 ps at SS with ideal clocks), so the miss was area alone. The
synthesized area, 4,655 um2, is 35% over the plan, and the kit's growth of 8 to 24% from the scan
netlist to routing would put the routed tile near 80%. The outline became 140.4 x 66.96 um and the die
594 x 189.54 um (commit e2c3d74), derived in the specification's floorplan section.

The top placed at 43% global utilization with 62,371 cells, overflow 0.19 and WNS +1.2 ps at SS with
ideal clocks. Its closest paths are the pass-through bus::

    u_bus_stage/bus_out[160]$_DFF_P_/D    817.2  816.4    0.8 (MET)
    bus_out[12] (output)                  417.0  415.2    1.8 (MET)

as the plan's budget (375 ps in, 325 ps out of wire) expected. The worst register-to-register path was
``u_ingress/beat_rel`` to ``u_tracker/new_flip_q`` at +21.7 ps. Both levels passed
``signoff run --early`` (lock, taps, sdc, constrained, exceptions).

The project's floorplan check, run on these databases afterwards, found 12,756 supply pins of the top
and 3,254 of the tile off their nets: the repair buffers that placement adds are connected only at the
flow's final report. The placement and clock-tree hooks now run ``global_connect`` (commit e2c3d74).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - fec_tile
     - 118.8 x 58.32
     - 70%
     - +24.8
     - 0
     - n/a
   * - fec_top
     - 508 x 171
     - 43%
     - +1.2
     - 0
     - 0.19

Not run here: clock tree, routing, sign-off timing with extracted parasitics.
