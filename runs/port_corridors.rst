Macro column corridors
======================

The eight flit macros (``fakeregfile_64x64``, 8.36 x 28 um) stand in two
columns of four facing each other across an 18 um datapath channel, the
low halves in the west column and the high halves in the east column. Only
M5, which runs north to south, crosses a macro. Signals route on M2 to M5.
Run 7 was the first global route of the partition, and run 8 spaced the
banks to open east-west corridors through both columns.

Run 7
-----

In run 7 the banks were stacked at a pitch of 28.08 um, 0.08 um apart.
Global routing ended with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              176655         64423           36.47%             1 /  0 / 336
   M3              244101        153046           62.70%             0 /  0 /  0
   M4              189647         30091           15.87%             1 /  0 / 47
   M5              181275         55499           30.62%             0 /  0 /  0
   Total           791678        303059           38.28%             2 /  0 / 383

   [INFO GRT-0018] Total wirelength: 219394 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report lists 364 gcells, every one between x = 26.8 and
34.2 um, over the east flit column. They carry horizontal wires of the high
half's read data and of buffered nets that cross the column:

::

   violation type: Horizontal congestion
           srcs: net:u_vcbuf.g_bank\[1\].u_high.read_data\[39\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (27.9300, 77.5200) - (28.5000, 78.0900) on Layer -

With the banks abutting, a net from the datapath channel to the route logic
east of the column had no way across it except around its ends. A global
route of the same database with lower layer adjustments (0.15 on M2 and
0.1 above) made it worse, with 630 overflowing gcells over the same column.

Fix
---

The banks were moved to a pitch of 30.24 um, 2.24 um apart, which gives
each column three east-west corridors. The pitch is a multiple of 2.16 um,
so the macros' M4 pins stay on tracks. The row halo of 1.08 um above and
below each macro leaves no rows in the gaps, so the corridors hold wires
only. The column grew from 112.24 um to 118.72 um, which still fits the
core of 133.38 um, and the outline did not change:

::

   [INFO FLW-0903] u_vcbuf.g_bank\[0\].u_high.u_macro at (26.892 99.360) (35.252 127.360) R0
   [INFO FLW-0903] u_vcbuf.g_bank\[1\].u_high.u_macro at (26.892 69.120) (35.252 97.120) R0

Run 8 routed without overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              177593         63775           35.91%             0 /  0 /  0
   M3              244703        145125           59.31%             0 /  0 /  0
   M4              189590         26013           13.72%             0 /  0 /  0
   M5              181518         48165           26.53%             0 /  0 /  0
   Total           793404        283078           35.68%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 205292 um

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Bank pitch, gap (um)
     - 28.08, 0.08
     - 30.24, 2.24
   * - Outline (um)
     - 69.984 x 134.46
     - 69.984 x 134.46
   * - Overflow (M2, M4)
     - 383 (336, 47)
     - 0
   * - Usage M2 / M3 / M4 / M5
     - 36.5% / 62.7% / 15.9% / 30.6%
     - 35.9% / 59.3% / 13.7% / 26.5%
   * - Wire length (um)
     - 219,394
     - 205,292
   * - Setup WNS, SS, placement (ps)
     - -83.1
     - -82.0
   * - Setup WNS / TNS, SS, clock tree (ps)
     - -239.6 / -57,576
     - -237.7 / -55,885
   * - Utilization after the tree
     - 62.2%
     - 62.1%

The timing after the tree is set by the paths of the record
`xb_ready and the configuration edge`_, which the corridors do not touch.

Not checked
-----------

Both global routes ran without the stage's incremental repair
(``SKIP_INCREMENTAL_REPAIR=1``), to judge the congestion alone. Detailed
routing has not been run, so whether the corridors route without DRC
errors is not known. The layer adjustments of the trial route were not kept
in its log, and its total overflow was not recorded, only its congestion
report.

.. _xb_ready and the configuration edge: port_xb_ready.rst
