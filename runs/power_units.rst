Power by unit of release 1.2
============================

The release 1.2 sign-off run of the idle ECO (``rdoq_idle``, SIGNOFF PASS)
gives 56.27 mW, of which 30.37 mW is the SRAM macros and 25.90 mW the
block's own logic. ``make power-units`` splits that run's instance power
into the units of the block, to show where the release 1.3 power recovery
can look.

Run
---

``make power-units`` on the release 1.2 run's sign-off folder (``report.json``
and ``power/instances.tsv``, 832,516 rows) and its final netlist
``7_idle.v`` (71,238 instances besides fill), with ``POWER_DIR`` set to
``build/power/rel12``. The script took 5.9 to 7.0 s in three runs on a
shared machine, about two thirds of it reading the netlist, the instance
table and twelve Liberty files (the Liberty files in three processes beside
the rest), and used 0.3 GB.

Every instance landed in exactly one row, the rows add up to the instance
table (43.671 mW), and the sums agree with ``report.json`` within 0.001 mW:
the total plus the 12.6 mW of SRAM adders gives ``power_mw``, and the table
less its SRAM row gives ``power_mw`` less ``macro_power_mw``. The clock tree
row, found by tracing the netlist, equals sign-off's own clock group
(7.535 mW) to the microwatt.

.. code-block:: text

   power_units: clock tree: 631 cells from clk, pclk
   power_units: assigned 71238 of 71238 instances (6.7 s)
   power_units: sums agree with report.json within 0.001 mW (SRAM adders 12.600 mW from signoff/rdoq.limits.toml)
   power_units: pass in 7.0 s

Results
-------

.. list-table:: Power by unit (mW), named cells by hierarchy, synthesis-named cells by the unit with most of the first registers in their fanout cone (else their fanin cone), clock tree traced from the clock pins to the ports, ``hold*``, ``spare_*`` and port buffers by name and port, fill, tap and decap by cell. SRAM adders of 12.6 mW are not included. The APB side holds the APB slave, core registers, the four reset synchronizers and the APB request and acknowledge synchronizers.
   :header-rows: 1

   * - unit
     - instances
     - internal_mw
     - switching_mw
     - leakage_mw
     - total_mw
   * - lane 0 coefficient buffer
     - 1036
     - 0.328
     - 0.022
     - 0.001
     - 0.351
   * - lane 0 descriptor queue
     - 13280
     - 3.513
     - 0.004
     - 0.020
     - 3.537
   * - lane 0 walk reader
     - 2631
     - 0.750
     - 0.027
     - 0.003
     - 0.781
   * - lane 0 branch metric
     - 6826
     - 1.662
     - 0.130
     - 0.020
     - 1.812
   * - lane 0 trellis
     - 1744
     - 0.330
     - 0.027
     - 0.004
     - 0.361
   * - lane 0 traceback
     - 3950
     - 0.892
     - 0.021
     - 0.009
     - 0.923
   * - lane 0 result buffer
     - 1295
     - 0.445
     - 0.020
     - 0.002
     - 0.468
   * - lane 1 coefficient buffer
     - 1049
     - 0.331
     - 0.019
     - 0.001
     - 0.351
   * - lane 1 descriptor queue
     - 13074
     - 3.568
     - 0.004
     - 0.019
     - 3.591
   * - lane 1 walk reader
     - 2595
     - 0.759
     - 0.026
     - 0.003
     - 0.788
   * - lane 1 branch metric
     - 6801
     - 1.667
     - 0.110
     - 0.019
     - 1.796
   * - lane 1 trellis
     - 1842
     - 0.336
     - 0.028
     - 0.004
     - 0.368
   * - lane 1 traceback
     - 3793
     - 0.899
     - 0.017
     - 0.008
     - 0.924
   * - lane 1 result buffer
     - 1291
     - 0.450
     - 0.018
     - 0.002
     - 0.470
   * - distributor
     - 1513
     - 0.475
     - 0.019
     - 0.002
     - 0.496
   * - merger
     - 1860
     - 0.403
     - 0.025
     - 0.003
     - 0.430
   * - cost generator
     - 1968
     - 0.352
     - 0.031
     - 0.003
     - 0.386
   * - survivor memory
     - 709
     - 0.166
     - 0.010
     - 0.001
     - 0.177
   * - APB side
     - 574
     - 0.098
     - 0.002
     - 0.001
     - 0.101
   * - SRAMs
     - 7
     - 16.858
     - 0.015
     - 0.902
     - 17.775
   * - clock tree
     - 631
     - 2.347
     - 5.186
     - 0.002
     - 7.535
   * - hold buffers
     - 1178
     - 0.006
     - 0.007
     - 0.001
     - 0.014
   * - spares
     - 1218
     - 0.214
     - 0.000
     - 0.001
     - 0.215
   * - port buffers
     - 373
     - 0.005
     - 0.018
     - 0.001
     - 0.023
   * - fill, tap and decap
     - 761278
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 832516
     - 36.851
     - 5.787
     - 1.033
     - 43.671
   * - block without SRAMs
     - 832509
     - 19.993
     - 5.772
     - 0.131
     - 25.896


.. list-table:: By kind, from report.json (mW)
   :header-rows: 1

   * - figure
     - mW
   * - power_mw
     - 56.271
   * - internal_power_mw
     - 36.851
   * - switching_power_mw
     - 5.787
   * - leakage_power_mw
     - 1.033
   * - clock_power_mw
     - 7.535
   * - sequential_power_mw
     - 17.538
   * - combinational_power_mw
     - 0.823
   * - macro_power_mw
     - 30.375
   * - power_mw - macro_power_mw
     - 25.896


.. list-table:: Instances and power that each rule assigned
   :header-rows: 1

   * - rule
     - instances
     - total_mw
   * - fill
     - 761278
     - 0.000
   * - macro
     - 7
     - 17.775
   * - clock
     - 631
     - 7.535
   * - spare
     - 1216
     - 0.215
   * - hold
     - 1178
     - 0.014
   * - port
     - 373
     - 0.023
   * - name
     - 15430
     - 17.324
   * - fanout
     - 51892
     - 0.762
   * - fanin
     - 511
     - 0.024
   * - ports
     - 0
     - 0.000

Of the block's own 25.90 mW, the clock tree takes 7.54 mW (29%), 5.19 mW of it
switching power on the tree's nets, and the two descriptor queues 7.13 mW
(28%), which is internal power of their 6,466 flops on the gated lane
clock. The branch metrics follow with 3.61 mW (14%). The two lanes are
within 1% of each other (8.23 and 8.29 mW). Logic cells placed by their
register cones hold 0.79 mW in all, so the split depends little on the
fanout rule, and 17.32 mW sits in named registers.

The SRAM row (17.77 mW) is mostly internal power that the kit's SRAM model
charges on every clock edge. It is left out of the release 1.3 target, as
that job's review states.

Not checked
-----------

The instance table is the average over the whole workload run
(141.6 us), table update included. The release 1.3 target is taken over the
sustained segment of that run, for which sign-off gives no instance table,
so this split is not that figure. The assignment of the 52,403 logic cells
by cones was not compared with any other split, and ties between units in a
cone were not counted.
