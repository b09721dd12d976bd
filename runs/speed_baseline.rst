Baseline at 1.0 GHz: release 1.3's layout at the faster clock
==============================================================

Before any change for the 1.0 GHz speed grade, release 1.3's final layout
(layout-13, final DEF SHA-256 ``fe24379061fa72be``, the file of its record
and release runs) was timed by sign-off's timing check with the functional
``clk`` at 1,000 ps. Nothing else changed: the same extraction, OCV of 5%,
33 ps of setup and 10 ps of hold uncertainty, and the same port budgets.

Run
---

At commit a39f148, which holds the new limits and ``core_period`` of 1,000
in the SDC::

    signoff run signoff/rdoq.toml --only timing --out build/signoff/base14 -j 4
    make timing-classes SIGNOFF_OUT=build/signoff/base14 CHECK_DEF=<layout-13 final DEF>

``make timing-classes`` (scripts/timing_classes.tcl) reads sign-off's SS
parasitics, takes the worst path of every failing endpoint and sorts it by
where it starts and ends: into a path-metric register from a path-metric
register (the loop), from an ACS input register of the branch-metric
pipeline, or from elsewhere; into or out of an SRAM; into a clock-gate
enable; at a port; and the rest. It was seen to read the same 350 failing
endpoints and the same worst slack as sign-off.

Results
-------

.. list-table:: Sign-off's timing of layout-13 at 1,000 ps, in ps
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - SS
     - -70.6
     - -10,720
     - 350 of 32,829
     - +25.4
   * - TT
     - +193.9
     - 0
     - 0
     - +16.0
   * - FF
     - +264.5
     - 0
     - 0
     - +8.6

Hold is unchanged from 900 MHz, as it must be. The shift mode, at 10 ns,
passes.

.. list-table:: Failing endpoints at SS by class and unit, in ps
   :header-rows: 1

   * - class
     - unit
     - endpoints
     - WNS
   * - loop (path metric to path metric)
     - trellis
     - 28
     - -60.7
   * - branch-metric register to path metric
     - trellis
     - 74
     - -64.6
   * - other
     - branch-metric pipeline
     - 224
     - -61.1
   * - other
     - traceback
     - 18
     - -70.6
   * - other
     - trellis (into the survivor row)
     - 6
     - -39.5

No SRAM input or output, clock-gate enable or port fails. The TNS is
-1,291 ps in the loop, -3,121 ps from the branch registers and -6,304 ps
in the rest.

Worst paths
-----------

- **Traceback, -70.6 ps.** From ``select_step_even[2]`` to
  ``product_even[24]`` of lane 1: the 15 by 11 bit dequantization product,
  built in one cycle. The data path takes 938 ps through a row of full
  adders and majority gates. It has no loop in it.
- **Branch register to path metric, -64.6 ps.** From lane 0's
  ``out_branch_10[0]`` to ``path_metric_1[17]``: the four-operand compare
  of release 1.3's ACS (both metrics and both branches), then the select,
  19 full-adder and majority stages in a row.
- **Branch-metric pipeline, -61.1 ps.** From ``m_rate_10[2]`` to
  ``s_scaled_10[18]``: the rate times the block's multiplier, in one cycle.
  No loop.
- **Loop, -60.7 ps.** From lane 1's ``path_metric_1[0]`` to
  ``path_metric_1[1]``: the same compare with the metrics as start points,
  22 full-adder and majority stages, then the select.

The loop path, shortened (``make timing-classes``, ps)::

    Startpoint: g_lane[1].u_lane.u_trellis.path_metric_1[0]$_DFF_P_
         4    5.1   26.0   55.2  371.4 ^ ...path_metric_1[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         1    1.9   61.8   31.7  415.6 ^ _066063_/CON (FAx1_ASAP7_75t_SL)
         ... 7 more full adders, then 13 majority gates in a row ...
         4    2.9   20.2   30.8 1176.0 v _066297_/Y (MAJx2_ASAP7_75t_SL)
         2    1.4   21.8   14.3 1223.2 ^ _066539_/Y (NOR2x1_ASAP7_75t_SL)
        10    6.3   42.9   42.2 1265.4 ^ _084033_/Y (AND3x2_ASAP7_75t_SL)
         1    0.8   24.3   10.1 1326.1 v _084038_/Y (AOI21x1_ASAP7_75t_SL)
                                 1326.2   data arrival time
                                 1265.5   data required time
                                  -60.7   slack (VIOLATED)

The compare's carry runs bit by bit through the adder and majority cells,
and the select's enable (the AND3 with 10 loads) comes after it.

The plan expected the two ACS classes to be the worst, at about -61 and
-71 ps (design review, S4). The loop is -60.7 ps as expected. The branch
register paths are -64.6 ps, not -71, and the worst path of the layout is
the traceback's product at -70.6 ps. Most failing endpoints (224 of 350)
are in the branch-metric pipeline's rate products. Every path outside the
ACS is a plain product with no loop, which synthesis built for the time
that 1,111 ps left it.

What followed
-------------

The ACS's branch-only terms moved a stage ahead (runs/layout14.rst), and
synthesis was given a late derate 5% over the layout's, so that it builds
the products and carry networks for the time that placement and the clock
tree leave. No stage was added outside the ACS: the first layout at 1.0
GHz closed every path without one.
