run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,route_violations,logic_cells,cell_area_um2,core_pct,signoff,record
layout-1,471931f,cts,38.1,0,15.0,,,,,55.7,not run,layout_first.rst
layout-2,471931f,route (stopped at fill),43.6,0,10.0,0,0 + 8 macro,,,55.3,not run,layout_first.rst
layout-3,471931f,final,42.8,0,5.1,0,0 + 8 macro,,,55.3,"slack pass, electrical and clocks fail",layout_first.rst
layout-4,471931f,final,42.9,0,8.1,0,0 + 8 macro,75012,11598,55.0,"whole run stopped in drc, netlist older than the bench",layout_first.rst
layout-4a,471931f,route,42.9,0,7.3,0,0,,,,not run (abutted macros in a scratch floorplan),layout_first.rst
layout-5,471931f,final,28.5,0,11.6,0,0 + 8 macro,75530,11623,55.1,not run,layout_first.rst
layout-6,0db9efe,final,43.9,0,12.4,0,0 + 8 macro,74728,11574,55.0,"whole run stopped, the floorplan changed",layout_first.rst
layout-7,cd0b59b,final,42.1,0,12.2,0,0 + 8 macro,75159,11615,55.1,"whole run stopped, the macros abut now",layout_first.rst
layout-8,420b4aa,final,28.1,0,12.4,0,0,75461,11660,55.2,"SIGNOFF PASS (record run); first run failed only record",signoff_layout8.rst
layout-9,a0bbadc,final,47.5,0,11.9,0,0,69994,11192,54.5,"SIGNOFF PASS in the record run and in the release run, each make signoff from a clean clone; hold buffers 6,979 to 1,543",signoff_layout9.rst
layout-10,a0bbadc,final,40.4,0,10.2,0,0,69923,11229,54.3,"SIGNOFF PARTIAL (equiv, slack, clocks, electrical passed; no whole run); spares 1,083 cells; hold buffers 1,142",layout10.rst
layout-11,a0bbadc,final,30.4,0,9.9,0,0,71231,11368,54.6,"SIGNOFF PASS in the record run and in the release run (release 1.1), each make signoff from a clean clone; spares 1,216 cells; hold buffers 1,178",layout11.rst
idle-eco,a0bbadc + eco/idle,final (metal ECO on layout-11),28.3,0,9.8,0,0,71231,11368,54.6,"SIGNOFF PASS rdoq_idle in the record run of make signoff (fresh clone of 2b44b3d) and in the release run (fresh clone of 00253d1, 30 passed with record 20/20, same final DEF); sign-off setup +36.2, hold +27.9 SS / +9.9 FF; 7 spares used, 28 nets rerouted, no base cell changed; flow figures read from the DEF (the base reads the same 28.3 / 9.8 that way)",idle_eco.rst
spares-rule,c1fe3b3 (revision 2),final,58.4,0,10.1,,0,70486,11309,54.5,"not run; spares 1,216 cells in 64 groups placed by the rule, check-spares passes, the rule holds on the placement and 11 moved copies",spare_rule.rst
layout-13,c260593 (revision 2 with clock-gated banks),final,33.4,0,10.0,0,0,56696,10259,52.8,"SIGNOFF PASS rdoq: 28 passed in the record run of make signoff at c260593 and 29 passed in the release run (fresh clone of dedae05, record 21/21, same final DEF); block_power_mw 17.613 (goal at most 24.872); sign-off setup +40.4, hold +25.4 SS / +8.6 FF, loop +50.3; spares 1,273 cells in 67 groups by the rule; hold buffers 1,554",layout13.rst
layout-14a,428a6e8 (ACS terms a stage ahead; synthesis margin),final,25.9,0,10.0,0,0,57997,10492,52.9,"sign-off timing at 1.000 ns only: setup +30.0 SS, hold +27.1 SS / +9.5 FF; hold buffers 1,241",layout14.rst
layout-14b,428a6e8 (with ACS regions and SLVT; bank gates at their banks),global route,27.7,0,8.1,,,,,,"not run; the flow stopped on the clock slew of the survivor SRAM's clock buffer (87.9 ps at SS, limit 60); 14c, with the lane gates left in place, gave the same figures",layout14.rst
layout-14d,428a6e8 (14b without the gate move),global route,31.1,0,8.2,,,,,,"not run; the flow stopped on the clock slew at an SRAM clock buffer's input (62.2 ps at SS)",layout14.rst
layout-14e,428a6e8 (14b with BUFx12f SRAM clock buffers and trunk drivers),final,32.3,0,8.5,0,0,58359,10525,53.0,"sign-off timing and clocks at 1.000 ns only: setup +37.4 SS, hold +23.6 SS / +8.3 FF, loop +50.4, ACS term registers +57.2, skew 31.3 ps; block_power_mw 20.279; hold buffers 1,282",layout14.rst
layout-14,428a6e8 (ACS terms a stage ahead; ACS regions and SLVT; bank gates at their banks; skew bound 20 ps),final,22.4,0,8.2,0,0,58139,10540,53.0,"SIGNOFF PASS rdoq: 28 passed in the record run of make signoff at bd0b156 and 29 passed in the release run (fresh clone of 9831363, record 21/21, same final DEF 9bccd0c7); clk 1.000 ns; sign-off setup +31.2, hold +23.4 SS / +8.0 FF, loop +41.4, ACS term registers +57.1; block_power_mw 20.580 (goal at most 24.872); skew 26.5 ps; hold buffers 1,205; spares 1,216 cells in 64 groups by the rule",layout14.rst
layout-15a,428a6e8 (release 1.4's RTL; 43,936 um2 outline; release 1.4's macro row; survivor SRAM at 4.32 um; density 0.6),final,41.9,0,8.8,0,0,58906,10635,66.8,"not run; placed setup -3.7 ps (lane 0 branch-metric squarer on LVT), loop +39.2, ACS terms +33.1, so not frozen; hold buffers 1,441, 503 serving no endpoint",layout15.rst
layout-15b,428a6e8 (15a with the cells of paths under 50 ps after the first placement on SLVT),global route,23.5,0,8.0,0,,,,,"not run; placed setup +18.9, loop +29.1, ACS terms +35.3; the flow stopped on an SRAM clock buffer's input at 65.3 ps at SS (limit 60), hung two levels up beside another SRAM's buffer",layout15.rst
layout-15c,428a6e8 (15b with hold repair only at endpoints under the margin),global route,23.2,0,8.1,0,,,,,"not run; placed as 15b; the same SRAM clock buffer at 65.5 ps",layout15.rst
layout-15d,428a6e8 (15c with no SRAM clock buffer taken as a register leaf),final,22.3,0,8.1,0,0,57742,10560,66.7,"sign-off timing, clocks, power and IR only: setup +28.1 SS (TT +254.0, FF +306.4), hold +23.9 SS / +7.1 FF, skew 16.2 ps, block_power_mw 20.383, IR 0.94%; the record run of bf02d8e on this layout gave SIGNOFF PASS rdoq: 28 passed but check-scan failed (chain 1 one inversion off); hold buffers 906",layout15.rst
layout-15,428a6e8 (release 1.4's RTL; 43,936 um2 outline; 15d with the scan chain ends on an inverter where the kept port paths invert),final,31.2,0,8.1,0,0,57750,10542,66.6,"SIGNOFF PASS rdoq: 28 passed in the record run of make signoff at 35ba622 and 29 passed in the release run (fresh clone of 99b8f6c, record 21/21, same final DEF 90e43bc9); die 43,936.3 um2; sign-off setup +39.2, hold +24.1 SS / +5.6 FF, loop +42.4, ACS term registers +61.6; block_power_mw 20.268 (goal at most 24.872); skew 16.0 ps; hold buffers 914 (45 serving no endpoint); spares 855 cells in 45 groups by the rule; DRC 0 in three draws",layout15.rst
layout-16,6a681de (release 1.5's flow and outline; the core registers' request start qualified by both resets),final,23.0,0,8.2,0,0,58197,10605,66.8,"SIGNOFF PASS rdoq: 29 passed in the record run of make signoff at 6a681de; the release run of aade001 failed the faults check alone (fault patch did not apply); 30 passed in the release run of d406944 (record 21/21, faults 2/2, same final DEF 29b353e1); sign-off setup +31.0, hold +17.7 SS / +5.4 FF, loop +38.5, ACS term registers +43.3; block_power_mw 21.763 (goal at most 24.872), the rise over layout-15 all in the clock tree (1,744 clock buffers against 1,381); skew 18.8 ps; hold buffers 945 (39 serving no endpoint); spares 855 cells in 45 groups",layout16.rst
