Global-route capacity on the strap layers
=========================================

With the clock tree's slew bound at 50 ps (run pd-4), global routing ended with
six M6 edges in one row (x 58.7 to 61.6 um, y 41.6 to 42.2 um) one track over capacity. Detailed
routing closed them with no violation, but the flow starts detailed routing only from a global
route without overflow.

The platform takes 0.25 of the capacity off every layer. M5 and M6 carry the supply straps, whose
tracks are already out of their capacity, so the adjustment counted them twice there.
``flow/grt.tcl`` now takes 0.15 off M5 and M6 and 0.25 off the other layers. With it, global
routing (run ``grt-adjust``, commit 4bfa43c) ended with no overflow:

::

    M4              452574        108863           24.05%             0 /  0 /  0
    M6              401616         84973           21.16%             0 /  0 /  0
    Total          2888026        417866           14.47%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

===================== ============= =============
Figure                adjustment    adjustment
                      0.25 on M6    0.15 on M6
===================== ============= =============
overflow edges        6             0
M6 usage              not recorded  21.2%
router violations     0             0
===================== ============= =============
