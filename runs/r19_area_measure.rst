r19: area of releases 1.3 and 2.0 at the floorplan's measure
============================================================

The record of release 2.0 gave its starting utilization as 47.0%, against
the 46% that the core was sized for. This run measured the netlists of both
releases the way the floorplan stage does, to find where the area went.

Commit 261dd80 (release 1.3) was checked out and built with its own flow,
``make eco`` with 4 threads, from synthesis to ``13_eco``. That commit
synthesizes the RTL of 1.2, whose base layers 1.3 changes in metal, so its
netlist is the netlist of 1.3. The netlist of 2.0 is the build of commit
5472391 signed off in r17. ``scripts/area_report.py`` read both with the LEF
sizes, the spare cells of each placement and each routed DEF. The timing of
the rebuild was not judged, since r11 and r13 signed that layout off.

::

    floorplan: starting utilization 45.05% against the target 46%      (2.0)
    area_report: starting utilization 45.19% with 1005 spare cells     (2.0)
    area_report: starting utilization 46.10% with 1050 spare cells     (1.3)
    [INFO DPL-0009] Utilization: 46.9%                                 (2.0, 8_place.log)
    Design area 2962436 um^2 47% utilization.                          (2.0, 8_place.log)

The 47.0% was the placer's design area after placement, which counts the
taps and the cells that placement repair adds. At the floorplan's measure
release 2.0 lies at 45.19% and release 1.3 at 46.10%, so the area fell by
57,135 um2 with the bank gates, and 1.3 had been 0.10 points over its
target. :doc:`../doc/area` gives the figures by class and by unit.

=============================================  ========  ========
measure                                        1.3       2.0
=============================================  ========  ========
starting utilization, spare cells in           46.10%    45.19%
placed, with placement repair and taps         48.01%    47.01%
after the back end, taps and fill out          47.32%    47.01%
enable flops in the netlist                    6,107     121
=============================================  ========  ========

A synthesis of the 2.0 RTL without the policy that keeps equal and constant
registers gave 45.00%, 207 flops and 12,372 um2 fewer. That netlist was not
placed.
