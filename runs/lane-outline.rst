..
   ============================================================================
   lane-outline.rst : lane and block outlines for a lane of 1:1.2
   ============================================================================

Lane Outline Study, Runs lane-f10 and top-f10
=============================================

1 Method
--------

The lane ``harq_lane`` is built at 820.32 x 1,833.30 um (1:2.23), where the
specification asks for about 1:1.2, and the block holds four lanes in a row
along its north edge over the logic band. This study lays out a lane of 1:1.2
and the block around four of them, so that the deviation is settled with
figures rather than estimates.

``make outline_study`` (``scripts/outline_study.tcl``) builds every outline
with the floorplan stage in query mode. OpenROAD reads and links each level's
synthesized netlist (``build/harq_lane/synth.v`` of run lane-f10 and
``build/harq/synth.v`` of run top-f10) and runs the floorplan steps that
change the cell area, as the flow runs them. These are dead logic removal,
tie cells, removal of the synthesis buffers and the scan flops of the level's
floorplan script. ``initialize_floorplan`` then builds each outline, the
macros are placed, and the figures are read back from the database. No
standard cell is placed, and a whole run takes about 3 s.

Both levels are first built at the outlines of their ``config.mk`` and
compared with the floorplans of the same runs. The lane gives 8,665 cells of
167,081 um2 and 602,601 um2 of SRAMs, as ``build/harq_lane/floorplan.odb``
holds. The top gives 26,611 cells of 532,936 um2, a die of 3,440 x 2,300 um,
lanes at x = 20 + 860p and y = 446.7 um and 109 band rows, as
``build/harq/floorplan.odb`` holds. The study fails if either differs.

The limits, from the README's targets and the die area goals of the two
limits files, are given in the following table.

==================================  =================
Item                                Limit
==================================  =================
lane outline, width to height       about 1:1.2
lane starting utilization           52%
lane die area                       1,505,000 um2
block outline, long to short side   1.5:1
block die area                      7,920,000 um2
channel between lanes               at most 40 um
==================================  =================

The lane's core is a whole number of 0.48 um sites and 3.78 um rows, with
the core margins of its ``config.mk`` (0.96 um east and west, 3.78 um north
and south). Its utilization counts the floorplan-stage cells and SRAMs, and
"about 1:1.2" is taken as within 0.05 of it. In the block every lane stands
in R0 at x = 20 + p times the pitch, where the pitch is the lane width plus
40 um rounded down to a whole micron, and the block is a whole number of
pitches wide. The north margin and the keep-out below the lanes are 20 um,
as in the top's floorplan script. The band keeps the built band's area
(3,440 x 426.7 = 1,467,848 um2), so the band's cells keep their density, and
the block height is rounded up to 0.01 um. Rows above the band are removed
as the top's floorplan script removes them.

2 Lane at 1:1.2
---------------

The lane outlines are given in the following table. The placed utilization
adds the 11,112 um2 that placement added to the lane of run lane-f10.

======================  ===================  ======  ============  ============  ===========  ===========  ===========
Outline                 Die (um)             Aspect  Area (um2)    Sites x rows  Floorplan    Placed       Area goal
======================  ===================  ======  ============  ============  ===========  ===========  ===========
built                   820.32 x 1,833.30    1:2.23  1,503,893     1,705 x 483   51.51%       52.26%       meets
1:1.2 at 52%            1,115.04 x 1,338.12  1:1.20  1,492,057     2,319 x 352   51.97%       52.72%       meets
1:1.2, built core area  1,120.32 x 1,345.68  1:1.20  1,507,592     2,330 x 354   51.43%       52.17%       misses
======================  ===================  ======  ============  ============  ===========  ===========  ===========

A lane of 1:1.2 at 52% is 1,115.04 x 1,338.12 um and meets the lane's area
goal with 12,943 um2 to spare. It would place at 52.7%, within the 3 points
that the floorplan check allows. At the built lane's core area it misses the
goal by 2,592 um2, because the whole rows and the longer north and south
margins of a squarer die add about 3,700 um2. The goal therefore holds only
when the lane is sized to 52% of its floorplan-stage cells and SRAMs.

3 SRAMs in the Lane
-------------------

Each lane holds four RM_IHPSG13_2P_512x32_c2_bm_bist macros of 685.49 x
219.77 um (the kit's LEF), with all pins on the south edge in R0. The lane's
floorplan script keeps 40 um of cells out in front of each pin edge, 20 um
between facing pinless edges and 10 um east of the column. The placements
tried in the core of the 1:1.2 lane (1,113.12 x 1,330.56 um) are given in
the following table. The column at keep-outs stands flush with the west
edge from the north keep-out down, and the turned row stands the macros
upright (R90 and R270) along the north edge with the pin edges facing in
pairs.

===================  ===================  ===========================
Placement            Needs (um)           Fits the core
===================  ===================  ===========================
column as built      695.49 x 1,662.15    no
column at keep-outs  695.49 x 1,079.08    yes, placed
turned row           1,079.08 x 685.49    yes, placed, 34 um to spare
two by two           1,400.98 x 539.54    no
===================  ===================  ===========================

The column with the built port band (300 um) and shared channel (400 um)
is 332 um taller than the core, and two macros side by side are 288 um wider.
The column fits only with the keep-outs alone. Its channels are compared
with the built lane's in the following table. The port band and north
channel are measured to the die edge, and the rows before the pin edges
count the channel rows beyond the keep-outs.

=====================  =========  ===============  =============  ===========  ===================
Column                 Port band  Shared channel   North channel  Strip east   Rows before the
                       (um)       (um)             (um)           (um)         pin edges (um)
=====================  =========  ===============  =============  ===========  ===================
built lane             302.40     400.15           207.37         132.91       742.36
1:1.2 lane             287.28     82.63            44.83          427.63       247.18
=====================  =========  ===============  =============  ===========  ===================

In the built lane each RMW pipeline sits at its macro's pin edge, with its
DOUT registers beside the DOUT pins. In the 1:1.2 lane the shared and north
channels are keep-out only (2.6 and 1.1 um of rows beyond them), so the
pipelines of M1, M2 and M3 would move into the strip east of the column, up
to the macro width of 685 um from their far DOUT pins. The turned row leaves
the same 40 um keep-outs between its pin edges. The macros can be placed,
but not in the arrangement that the lane's timing was closed on.

4 Arrangements
--------------

4.1 One Row at the Outline Limit (a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes stand in one row along the north edge as built, and the
block height is raised until the block is 1.5:1. The figures are given in
the following table.

======================  ==============================  =============  ==============
Item                    Figure                          Limit          Result
======================  ==============================  =============  ==============
lane outline            1,115.04 x 1,338.12 um, 1:1.20  about 1:1.2    meets
lane area               1,492,057 um2                   1,505,000 um2  meets
SRAMs in the lane       column at keep-outs only        section 3      placed
block outline           4,620.00 x 3,080.00 um, 1.50:1  1.5:1          meets
block area              14,229,600 um2                  7,920,000 um2  misses by 80%
channels between lanes  39.96 um                        40 um          meets
margins W / E / N       20.00 / 19.96 / 20.00 um
band                    4,620 x 1,701.88 um, 6.9%
lane pin edges to band  20 um
======================  ==============================  =============  ==============

4.2 Two by Two (b)
~~~~~~~~~~~~~~~~~~

Lanes 0 and 1 stand in a row over the band along the south edge, and lanes 2
and 3 in a second row above them, with 39.96 um channels between the columns
and between the rows. The figures are given in the following table.

======================  ==============================  =============  ==============
Item                    Figure                          Limit          Result
======================  ==============================  =============  ==============
lane outline            1,115.04 x 1,338.12 um, 1:1.20  about 1:1.2    meets
lane area               1,492,057 um2                   1,505,000 um2  meets
SRAMs in the lane       column at keep-outs only        section 3      placed
block outline           2,310.00 x 3,391.64 um, 1:1.47  1.5:1          meets on its
                                                                       side only
block area              7,834,688 um2                   7,920,000 um2  meets
channels between lanes  39.96 um, both directions       40 um          meets
margins W / E / N       20.00 / 19.96 / 20.00 um
band                    2,310 x 635.44 um, 37.3%
lane pin edges to band  20 um (lanes 0, 1),
                        1,398.08 um (lanes 2, 3)
======================  ==============================  =============  ==============

The block meets 1.5:1 only with its long side running north to south. Its
decoder edge becomes 2,310 um instead of 3,440 um, and read as width over
height, as the specification gives the built block, it is 0.68:1. Lanes 2
and 3 face the backs of lanes 0 and 1, so their 246 signal pins route down
the middle channel and the side margins for about 1,400 um. By the layer
pitches these give about 360 vertical tracks on Metal2, Metal4 and TopMetal1
before the power grid and the H-tree take their share (an estimate, not a
routing result). Their responses to the band would carry that wire as well,
where lane 3's response now closes with 2.0 ns at the slow corner
(``runs/clock-trees.rst``, section 7).

4.3 Built Arrangement (c)
~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes stand in one row along the north edge over the band along
the south edge, as the top's floorplan script places them. The figures are
given in the following table.

======================  ==============================  =============  ==============
Item                    Figure                          Limit          Result
======================  ==============================  =============  ==============
lane outline            1,115.04 x 1,338.12 um, 1:1.20  about 1:1.2    meets
lane area               1,492,057 um2                   1,505,000 um2  meets
SRAMs in the lane       column at keep-outs only        section 3      placed
block outline           4,620.00 x 1,695.84 um, 2.72:1  1.5:1          misses
block area              7,834,781 um2                   7,920,000 um2  meets
channels between lanes  39.96 um                        40 um          meets
margins W / E / N       20.00 / 19.96 / 20.00 um
band                    4,620 x 317.72 um, 37.8%
lane pin edges to band  20 um
======================  ==============================  =============  ==============

5 Conclusion
------------

No arrangement of four 1:1.2 lanes meets the block's figures as the block
is specified. In the built arrangement the block is 2.72:1. Holding it to
1.5:1 needs 14.23 mm2, 1.8 times the 7.92 mm2 goal, with a band of 6.9%
utilization. Two by two meets both numbers only as a block on its side,
with a 2,310 um decoder edge and two lanes 1.4 mm behind the other two from
the band. Inside a 1:1.2 lane the SRAM column fits only at its keep-outs,
which removes the pin-edge channels that the RMW pipelines use.

The built outline is therefore kept, and ``lane_outline`` stays in
``signoff/pending`` as a deviation with these figures. With the band along
the south edge, the two by two arrangement leaves the band against the
decoder and puts lanes 2 and 3 behind lanes 0 and 1. The earlier reason,
two lanes between the top logic and the decoder edge, holds only with the
band between the two rows of lanes.

6 Failing Input and Not Checked
-------------------------------

With a stale lane view (``harq_lane.lef`` at 820.32 x 2,071.02 um, the
outline of run lane-p1) the study fails and reports the reference outline as
missing the area goal.

.. code-block:: text

   NOTE  reference: block 3,440.00 x 2,537.72 um (1.36:1), 8,729,757 um2; meets the 1.5:1 limit, misses the area goal
   FAIL  outline study: the reference does not rebuild build/harq/floorplan.odb: die 3,440.00 x 2,537.72 um, built 3,440.00 x 2,300.00 um

A missing netlist fails with ``is missing or empty``, and with
``OUTLINE_BLOCK_ASPECT=1.4`` the built block (1.50:1) is reported as
missing the limit.

No arrangement was placed, routed or timed, and no H-tree, pin placement or
power grid was drawn for one. The track count for two by two comes from the
layer pitches alone. The band utilization counts the floorplan-stage cells
(532,936 um2), before placement adds its repair buffers. Two other
arrangements were not built: two by two with the band between the rows, and
the band beside a two by two group of lanes.
