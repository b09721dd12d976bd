Trial synthesis and sizing
==========================

The block was synthesized at one, two and three lanes from the RTL at
commit ad097c6, at the slow corner with the flow's synthesis script and
the lane count as the only change (``read_rtl -parameter LANES=N``, a copy
of the script in the build folder). Registers are kept for the equivalence
checks, so the counts include every register of the RTL. Each run took
under a minute on two threads.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - macros (um2)
     - standard cells (um2)
     - clock at SS, by the synthesis estimate
   * - 1
     - 33,772
     - 8,323
     - 13,908.6
     - 9,081.2
     - 4,827.4
     - met, 2 ps to spare
   * - 2
     - 63,292
     - 15,430
     - 26,551.8
     - 17,460.2
     - 9,091.6
     - met, 4 ps to spare
   * - 3
     - 93,722
     - 22,721
     - 39,296.9
     - 25,839.2
     - 13,457.7
     - met, 15 ps to spare

Lane count
----------

``LANES`` stays at 2. The coefficient bus carries two words a cycle, which
is the peak of two lanes, so a third lane adds 30,000 cells and nine
SRAMs' worth of area for no throughput (the cycle model gives 0.495 steps
per lane per cycle at three lanes, against a bus bound of 0.667), and one
lane halves the block's rate below what the core needs.

A lane costs about 29,000 cells against the plan's 21,800. The descriptor
queue of 64 blocks is most of the difference: synthesized alone it is
12,487 cells, where the plan counted 3,500 cells for the whole coefficient
buffer. The depth is set by the sequence of one 32x32 block followed by 64
4x4 blocks (run record Cycle model of the lanes). The planned size is
therefore corrected from 50,000 to about 63,000 cells before the clock tree
and repair. The locked cell limit of 100,000, with sign-off's allowance of
1.5 times that for the synthesized netlist, still holds.

Outline
-------

The outline follows from the two-lane count after the scan swap and the
first placement (flow run of the same RTL, placed design
``build/flow/results/3_place``):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan swap
     - 10,496 um2
   * - macros
     - 17,460.2 um2 (six 33.25 x 84 um, one 16.72 x 42 um)
   * - core at 53%
     - (10,496 + 17,460) / 0.53 = 52,748 um2, so 324.8 x 162.5 um at 2:1
   * - die
     - 329.1 x 166.9 um
   * - taps and end caps
     - 1,999 and 2,492
   * - buffers added in placement
     - 326 port buffers and 129 repair buffers in 112 nets

The hold buffers on the SRAM inputs (design review R12) are added with the
clock tree and are counted in the clock-tree run record. The outline is
frozen at RTL freeze; until then it follows the cell area.
