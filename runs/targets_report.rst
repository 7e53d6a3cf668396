Targets report of the first final database
==========================================

``make views targets-report`` ran at commit 169cf59 on the final database
that the stage scripts of commit 8d1f02f build (window width 5). The report
covers what the sign-off command does not print: the outline and the
utilization at the floorplan and at the end, the insertion delay and skew of
each clock, the lead of the SRAM clock pins on the registers, hold at the
SRAM inputs, and the worst setup and hold slack per clock. Each corner is
timed in a session of its own, with propagated clocks and parasitics
extracted with the platform's rules. Excerpt of ``reports/targets.rpt``::

    stage        cells   cell area  macros   macro area  utilization
    floorplan    33494     503,253      11      944,222        0.519
    final        42846     655,657      11      944,222        0.574

    clock     corner  registers     min    mean     max    skew
    clk_core  slow         4635   1.313   1.392   1.485   0.172
    clk_core  fast         4635   0.572   0.608   0.653   0.081
    clk_out   slow           58   0.458   0.465   0.467   0.008
    clk_out   fast           58   0.197   0.201   0.202   0.005

    corner  srams     min    mean     max  offset of the mean  least offset
    slow       11   0.815   0.840   0.918               0.553         0.474
    fast       11   0.372   0.382   0.435               0.225         0.173

    clock     corner   setup    hold
    clk_core  slow     0.778   0.251
    clk_core  fast     2.139   0.081
    clk_out   slow     3.586   0.442
    clk_out   fast     4.523   0.152

The die is 2,076.00 x 1,402.38 um (aspect 1.480) and the core 2,043.36 x
1,364.58 um (aspect 1.497). The SRAM clock lead of 0.553 ns at the slow
corner and 0.225 ns at the fast one lies within 2 ps of the figures in the
run record "Clock tree depth and the SRAM branch". Hold at the SRAM inputs
is met at both corners, by 0.251 and 0.081 ns.

The worst hold path at both corners ends at ``A_DIN[13]`` of a winner-row
SRAM. The byte masks (``A_BM``) are tied high and have no timing path, so
the report lists them as tied.

The same run wrote the LEF abstract, the netlist, and a Liberty view and a
SPEF for each of the slow, typical and fast corners, and
``tests/check_views.py`` found every one of the 77 ports in each, with its
self-test failing on a copy without one Liberty pin as it must. The
platform's extraction rules hold a single model, so the three SPEF files
carry the same wires, and the sign-off command's own minimum and maximum
extraction was not run here. The SRAMs' fast views are characterized at
-55 C against -40 C for the cells. The timing model leaves out exceptions
given with ``-to``, which in the functional constraints bound the scan
outputs and the clock crossings. The Liberty views were not compared with
the block's own timing of those paths, nor read by a top level.
