Placement 1: timing-driven placer, detailed placement stalled
==============================================================

The first full netlist (60,389 cells at LANES = 3, 6,442 flops) went through the floorplan stages in about a minute. Global placement ran timing- and routability-driven and took 16 minutes, most of it in 1,846 routability iterations:

.. code-block:: text

   [INFO GPL-1003] Routability mode iteration count: 1846
   [INFO GPL-1012] Total routability artificial inflation: 3473.09 (+33.92%)

Detailed placement then ran for more than 15 minutes in rip-up and replace without finishing, and was stopped. A backtrace showed ``dpl::Opendp::diamondSearch`` under ``ripUpAndReplace``. The detailed placer treats the register file's partial blockage (50% density) as a hard blockage, so every register file cell had to find a site outside the file's slice. With the cap removed, the same placement legalized in one second:

.. code-block:: text

   max displacement           17.6 u
   dpl took 1 s

The timing-driven placer had also buffered ``scan_en`` as a chain of about 70 buffers in series (6.1 ns to the far lane), because the flow timed ``scan_en`` at the functional period and repair fixed slew only.

Fixes that followed:

- The density caps shape global placement only. ``place_detail.tcl`` removes them before the first legalization, and ``tools/check_floorplan.tcl`` measures the density of the file's slice instead of looking for the blockage.
- ``scan_en`` and ``test_mode`` change only between shift cycles, so the flow bounds their paths by the 10 ns shift period. Sign-off holds both by case analysis in each mode and is not affected.
- The register file's slice is sized for 42% fill, below its 50% cap, and the other east units share the rest by area.

No timing figure from this run is meaningful, because the stage did not finish.
