.. ==============================================================================
.. congestion.rst
.. Global-route overflow and routing headroom of F9
.. ==============================================================================

=====================================
Ibiza-GNN: routing congestion of F9
=====================================

1 Overflow of the global route
==============================

The route stage of run F9 routes M2 to M7 globally with a quarter of the M2
and M3 tracks held back for pin access and a tenth of the M4 to M7 tracks
held back for the bank buses over the macros. Its first global route ended
with 642 gcell edges over that adjusted capacity, by 663 tracks in all. After
the repair on global routes it ended with 1,047 edges over by 1,112 tracks,
which is the figure in the run table, and the router found a free physical
track on every one of them. Detailed routing ended with no violation, and
sign-off run R4 passed its routing and DRC checks.

The later steps update the global routes of the nets that they change, and
each update adds to the count. These routes only guide the nets routed again
by those steps. The overflow of each state is given in the following table,
counted over the gcells of the router's report (a gcell can hold more than
one overflowing edge). The worst gcell is given as its demand on its adjusted
capacity, and the last two columns as shares of the grid, which has
576 x 291 = 167,616 gcells of 0.57 um.

======================  ===========  ===========  ======  ===========  ===========  ==============
State of F9             Gcells H/V   Tracks H/V   Tracks  Worst gcell  Over 100% H  Over 100% V
======================  ===========  ===========  ======  ===========  ===========  ==============
First global route      519 / 9      654 / 9      663     27 on 23     0.31%        0.01%
After repair            718 / 63     1,047 / 65   1,112   32 on 26     0.43%        0.04%
After routed tree       1,303 / 74   1,794 / 76   1,870   30 on 26     0.78%        0.04%
Final, after ECO        1,370 / 82   1,871 / 84   1,955   30 on 26     0.82%        0.05%
======================  ===========  ===========  ======  ===========  ===========  ==============

The first state is ``5_1_congestion.rpt``. The routed clock tree writes
``5_1_congestion_repair.rpt`` again, so that file holds the state after the
routed tree, not the one after repair. The states after repair and after the
ECO were read back from the overflow markers saved in ``5_1_global_route.odb``
and ``6_final.odb`` by ``flow/route_headroom.tcl``.

2 Adjusted and physical capacity
================================

An edge is counted as overflowing once its demand passes the adjusted
capacity, summed over the layers of its direction. On M2 the router finds
1,096,885 tracks summed over the gcell edges and keeps 781,757 of them after
the 25% adjustment and the blockages. Over M2 to M7 it keeps 6,839,294 of
8,359,516, and the adjustments alone hold back about 1,230,000. The worst gcell
after repair asked for 32 horizontal tracks against an adjusted 26, so its
6 extra tracks came out of the held-back share of M2, M4 and M6. The 1,112
tracks over are less than 0.1% of the held-back tracks. No edge asked for more
than its physical tracks, so none overflowed physically.

3 Location
==========

Of the 1,112 tracks after repair, 1,047 are on horizontal edges. The markers
carry no layer. The global route of section 4 puts 440 of its 796 tracks over
on M2, 193 on M6 and 157 on M4, and at most 4 on each vertical layer.

The overflow by tile of a 10 x 5 grid over the die is given in the following
table, after repair and after the ECO. The four western tile columns
(x < 131 um) hold none.

===============  ==========  ==========  ==========  ==========  ==========  ==========
y (um)           x 131-164   x 164-197   x 197-230   x 230-263   x 263-295   x 295-328
===============  ==========  ==========  ==========  ==========  ==========  ==========
133-166 (north)  .           5 / 21      15 / 5      . / 3       .           .
100-133          . / 5       215 / 339   108 / 247   21 / 59     3 / 10      . / 7
67-100           1 / 7       262 / 394   235 / 489   48 / 142    . / 1       .
33-67            .           124 / 155   66 / 60     2 / 7       . / 2       .
0-33 (south)     .           4 / 1       3 / .       . / 1       .           .
===============  ==========  ==========  ==========  ==========  ==========  ==========

After repair, 1,037 of the 1,112 tracks (93%) lie in the two tile columns from
x = 164 to 230 um, and 1,085 in the three middle rows. This is the lane band
between the north banks 0 and 1 and the south banks 4 and 5, from the channel
between the facing banks (x = 172.8 to 192.8 um) to about x = 210 um. The
densest gcell columns are at x = 196.7, 207.5 and 198.9 um, with 121, 79 and 70
overflowing gcells. All three lanes, the gather registers, the weight broadcast
columns and the bank registers of banks 0, 1, 4 and 5 meet there (figure in
Ibiza-GNN event classifier: specification, section 9). The router's own
estimate of demand against what detailed routing can fill peaks at 135% at
(192.7, 144.8) um, in the north channel between banks 0 and 1. After the ECO
the overflow grows in the same band and spreads further east.

The overflow of run F9 is shown in the following figure, after repair (upper)
and after the ECO (lower).

.. figure:: images/congestion_f9.png
   :width: 100%

   Global-route overflow over the adjusted capacity, run F9

4 Routing headroom
==================

The route stage prints no capacity or demand per layer.
``flow/route_headroom.tcl`` therefore repeats the global route of
``5_1_global_route.odb`` with the same adjustments and verbose output
(``build/flow/logs/headroom_5_1_global_route.log``). This fresh route of the
placement after repair ends with 796 tracks over, against the 1,112 of the
incremental route in the flow. On ``6_final.odb`` every net is routed in
detail, so the router routes nothing, and its resources lack the tracks that
the routed wires take (``build/flow/logs/headroom_6_final.log``). These free
tracks are the room left for a metal-only change.

The resources, demand and free tracks per layer are given in the following
table. Usage is demand over the adjusted resources. Free tracks are those of
``6_final.odb`` as a share of the tracks of the unrouted database.

=====  ===  ==========  ==========  ========  =====  ========  ===================
Layer  Dir  Tracks      Adjusted    Demand    Usage  Overflow  Free on 6_final
=====  ===  ==========  ==========  ========  =====  ========  ===================
M2     H    1,096,885   781,757     239,924   30.7%  440       696,680 (63.5%)
M3     V    1,531,054   1,140,609   453,320   39.7%  2         947,002 (61.9%)
M4     H    1,150,114   964,629     433,087   44.9%  157       618,702 (53.8%)
M5     V    1,824,895   1,516,420   447,833   29.5%  4         1,269,719 (69.6%)
M6     H    1,377,687   1,216,893   527,760   43.4%  193       820,361 (59.5%)
M7     V    1,378,881   1,218,986   357,070   29.3%  0         1,085,658 (78.7%)
=====  ===  ==========  ==========  ========  =====  ========  ===================

Over the whole die every layer has room, and M4 has the least. The headroom
is local, not global. In the band of section 3 the horizontal edges are over
their adjusted capacity on every horizontal layer at once, because the report
sums them, so a metal-only change there has no horizontal room under the
adjustments. It can go vertically on M5 and M7, which are the emptiest layers,
or horizontally outside x = 164 to 263 um. Only 0.43% of the gcells (0.82%
after the ECO) are over their horizontal capacity, and 0.04% (0.05%) over
their vertical one.

5 Regeneration
==============

For F9, ``make images`` at commit ``fc27da4`` ran ``flow/route_headroom.tcl``
on both databases and ``flow/congestion_map.py``, which drew the figure of
section 3 and wrote the tables to ``build/flow/congestion_f9.txt``. Since
release 1.1 the same target draws the map of section 7 instead. The script stops with an error on
a missing file, on any line of a report or marker table that it cannot parse,
and on a log without the two router tables, or whose tables fail to parse or
disagree. It failed, with exit code 1, on a copy of ``5_1_congestion.rpt``
whose line 7 read ``use:`` for ``usage:``, on a missing report, on
the route stage's log, which has no such tables, and on a log with one layer
direction changed. The global route of section 4 gave the same tables and
markers at two and four threads, and two runs of the script gave identical
pictures.

6 Not checked
=============

The router writes only the gcells over capacity and totals per layer, so the
share of gcells over 90% was not measured, and the split of overflow by layer
comes from the repeated route, not from the flow's own. The free tracks of
``6_final.odb`` are the router's count and were not compared with the wires
of ``6_final.def``. Track use of the detailed routes per region, and the
overflow of the global routes that the ECO leaves for a later change, were
not analysed further.

7 Release 1.1 ECO (E2)
======================

Run E2 is the functional ECO of release 1.1 on the final database of F9. Its
global route is that of F9, updated for the nets that the ECO and its repair
changed (2,245 nets rerouted, as the frozen check of sign-off run R8 counts them). The overflow
markers of both final databases are compared in the following table, read by
``flow/route_headroom.tcl`` and counted as in section 1.

==============================  ===========  ===========  ======  ===========  ===========  ===========
State                           Gcells H/V   Tracks H/V   Tracks  Worst gcell  Over 100% H  Over 100% V
==============================  ===========  ===========  ======  ===========  ===========  ===========
Release 1.0 final (F9)          1,370 / 82   1,871 / 84   1,955   30 on 26     0.82%        0.05%
Release 1.1 final (E2)          2,358 / 300  3,041 / 360  3,401   15 on 13     1.41%        0.18%
==============================  ===========  ===========  ======  ===========  ===========  ===========

The overflow by tile of the same 10 x 5 grid is given in the following table
for E2, as tracks over. The two tile columns of the lane band (x = 164 to
230 um) hold 2,227 tracks after the ECO, against 1,711 in F9.

===============  ======  ======  ======  ======  ======  ======  ======  ======
y (um)           x 66    x 98    x 131   x 164   x 197   x 230   x 263   x 295
===============  ======  ======  ======  ======  ======  ======  ======  ======
133-166 (north)  .       .       .       24      5       3       .       .
100-133          16      115     120     504     377     199     81      180
67-100           66      18      20      398     489     144     26      5
33-67            .       .       .       247     182     112     33      .
0-33 (south)     .       .       .       1       .       22      14      .
===============  ======  ======  ======  ======  ======  ======  ======  ======

.. figure:: images/congestion_e2.png

   Global-route overflow over adjusted capacity of F9 (top) and E2 (bottom),
   drawn by ``make images`` (run E2).

The new markers follow the new wires. The configuration loader, where the
sample count and the prescale registers sit, is in the west at x = 66 to
131 um, and the result queue with its four new sample flags is at the east
edge, so the sample flag and the header strobe that the flags need cross the
lane band once, at y = 100 to 133 um. The new scan flops were appended to the
ends of chains 1 to 5 and 13, and their scan wires run from the south end of
those chains' stripes to the new flops and back, which adds the trail at
y = 33 to 67 um. The queue's new logic adds the vertical markers at the east
edge. Of the 512 cells that E2 adds, the ECO placed none of its own cells in
the band but one inverter, and the repair on routes placed ten repeaters
there, all on nets that cross it. Every such gcell is over its adjusted
capacity by at most 7 tracks, detailed routing of E2 ended with no violation,
and the routing and DRC checks of R11 pass. Whether each gcell still had a
free physical track was not computed for release 1.1, because the markers
carry no layer. Section 8 counts it from the routed wires.

8 Release 1.2 spare cells (E4)
==============================

Run E4 adds 57 spare groups and their tie nets to E2. The incremental global
route of the spare stage left no overflow on any edge, and the database keeps
the 2,658 markers of E2 unchanged (3,401 tracks over), as the map below shows
with the groups drawn in.

.. figure:: images/congestion_e4.png

   Global-route overflow over adjusted capacity of E2 (top) and E4 (bottom),
   with the centres of the spare groups, drawn by ``make images`` (run E4).

8.1 Free tracks in the marked gcells
------------------------------------

Because the markers carry no layer, ``flow/free_tracks.py`` (``make
headroom``) counts the free tracks per layer from the routed wires of the
final DEF. A track of a layer's preferred direction is free across a gcell
when no shape on that layer (wires with their widths, vias, supply straps and
rails, pins, cell shapes and macro obstructions) comes within the spacing
that the layer's spacing table gives for a default-width wire beside it.
Unblocked tracks are clear of every shape but the routed wires. The sums over
the marked gcells of E4 are given in the following table, with the free
tracks of E2 beside them. Each horizontal marker is counted on M2, M4 and M6,
and each vertical one on M3, M5 and M7.

=====  ====  =======  ================  ======  =========  ==========  ==========
Layer  Dir   Markers  No free track     Tracks  Unblocked  Free (E4)   Free (E2)
=====  ====  =======  ================  ======  =========  ==========  ==========
M2     H     2,358    1,670             34,890  18,133     1,230       1,238
M3     V     300      161               4,775   3,978      276         275
M4     H     2,358    1,738             28,104  24,829     998         1,006
M5     V     300      189               3,533   2,715      189         187
M6     H     2,358    1,672             21,078  19,626     1,215       1,217
M7     V     300      136               2,622   2,534      389         389
=====  ====  =======  ================  ======  =========  ==========  ==========

Of the 2,358 horizontal markers, 1,127 have no free track on any of M2, M4
and M6 (1,119 on E2), and of the 300 vertical ones 72 have none on M3, M5 and
M7 (72 on E2). So about half of the gcells over their adjusted capacity are
full on every layer of their direction, and a wire there must cross in
another direction or in the next gcell. Detailed routing of E4 ends with no
violation. Over the whole die, 26% of the M2 tracks, 30% of M4 and 54% of M6
are free, and 33%, 64% and 73% of M3, M5 and M7.

The counts agree with the router on the whole die within 6% on M2 and M3 and
within 1% above (free tracks against the router's resources on E2). Three
gcells were also counted by hand from the DEF text and agree. The count does
not model end-of-line, corner, cut or minimum-area rules, only tracks of the
preferred direction on the DEF grid are counted, and whether a via can land
on a free track is not checked.

8.2 Free tracks around the spare groups
---------------------------------------

Around each group the count is taken over the 10 x 10 um box centred on the
group, as the mean number of free tracks per gcell of the box. The figures of
E4 are given in the following table for the 22 groups in the lane band
between the bank rows (x 139 to 316 um, y 40 to 117 um) and the other 35.

=====  =============  =============  =============  =============
Layer  Band, least    Band, mean     Others, least  Others, mean
=====  =============  =============  =============  =============
M2     0.1            1.8            1.6            6.2
M3     1.1            4.5            1.0            8.3
M4     0.2            2.2            2.5            6.8
M5     1.0            4.0            0.5            7.3
M6     0.2            2.1            2.2            6.5
M7     1.5            4.9            0.6            6.5
=====  =============  =============  =============  =============

Summed over the layers of a direction, the band groups keep 0.5 to 17.1
horizontal and 3.7 to 25.9 vertical free tracks per gcell, and the others
6.5 to 32.9 and 2.0 to 34.4. The least room is at ``g036`` (194.9, 95.5 um)
and ``g035`` (191.1, 89.6 um) in the middle of the band. Thirteen band groups
and two others have no horizontal track free across the whole box, and two
band groups and one other no vertical one, so a fix there must route in short
jogs or leave the band on a vertical layer first. Every group keeps a free
track in some gcell of its box in each direction and reaches M2 and M3, which
``make headroom`` checks; it failed, as it should, on a group placed over the
features 0 macro (``make headroom-bad``).
