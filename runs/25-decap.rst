Decap fill after routing
========================

The final stage and both ECO scripts filled the rows with plain fill after detailed routing, because the kit's
decap cells were said to break the Metal1 spacing rule beside some cells. No run showed it. The decaps
(``sg13g2_decap_4``, 1.92 um, and ``sg13g2_decap_8``, 3.36 um) carry large VDD and VSS shapes on Metal1 that reach
to 0.13 um from their left and right edges. Two causes were possible: a neighbour cell's own Metal1 near its edge,
or routed Metal1 in the empty sites, which the router never sees as decap metal because the rows are filled after
it. Both were tested on rel12a's base, and neither breaks a rule. The rows now get decap wherever it fits.

Neighbour cells
---------------

``scripts/decap_abutment.tcl`` places the 50 standard-cell masters of rel12a's base final database (fill included),
and each decap itself, between a decap_4 and a decap_8, once with the decap_4 on the left and once on the right.
Every group is placed in R0 and MX rows and in both orientations allowed in each (R0 and MY, MX and R180): 416
groups on 18 rows of a 288 x 68 um die, with plain fill between the groups. The layout was streamed with
``flow/gds.py`` and checked with the kit's DRC script, main and maximal rule sets, density aside. Every table
reports zero, and the Metal1 table alone reads:

.. code-block:: text

   metal1_drw has 7888 polygons
   Executing rule M1.b
   KLayout DRC run for tables 'metal1' completed in 1.15 seconds
   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

To show that the check sees such a fault, a 0.5 um Metal1 square was added 0.10 um left of the first decap_4's VDD
shape. The same run then fails, and its marker database holds that one edge pair:

.. code-block:: text

   ERROR   | Violated rules are : {'M1.b'}
   'M1.b'  edge-pair: (3.97,2.22;3.97,2.95)|(3.87,2.8;3.87,2.3)

Routed Metal1
-------------

Signals route on Metal2 to Metal5, so the only routed Metal1 in rel12a's base consists of the 181,151 Via1 landings
(108,706 ``Via1_YY`` and 72,445 ``Via1_XY``), with no Metal1 wire or patch. All Metal2 tracks lie on site edges,
so a landing on a pin at the end of a cell would reach 0.105 to 0.145 um into the next site. None does. On a copy
of the final database every gap was filled with decap (42,416 decap_8 and 10,530 decap_4), and no landing reaches
into any fill or decap site. No decap Metal1 comes within 0.18 um of a landing, 23 decaps come within 0.3 um and
16,891 within 0.5 um. The block was streamed and the kit's Metal1 table found no marker on it.

The kit's Metal1 table runs on the whole block for a long time on the supply rails (M1.b had not ended after 5
minutes in the deck's tiling mode, and that run was stopped). For this record the block's Metal1 was therefore cut
into 12 windows with 10 um of overlap, and the kit's deck ran with only the Metal1 table on each, four at a time on
one thread each, counting the markers away from the cuts (about 3.5 minutes). Every window reports M1.a markers
along its cuts, where the cut leaves slivers (2,126 in all on the decap fill, 1,710 on rel12a's own GDS). These
are dropped. The windowing was a probe for this record and is not kept in the repository, because the block's DRC
is sign-off's drc check, which runs the kit's deck on the whole GDS of each release.

The rule that the old comment had in mind is M1.b (0.18 um of Metal1 space or notch). On this block neither a
neighbour cell nor a routed shape breaks it, and no other Metal1 rule fires either.

Fill
----

``flow/fill.tcl`` holds the fill step (``fill_rows``). The final stage, the ECO on the final database and the ECO
on the extracted database source it in place of their plain ``filler_placement``. The step places decap_8 and
decap_4 in every gap they fit, with fill_2 and fill_1 in the narrow rest. It then gathers the Metal1 of every
routed signal net (Via1 landings, Metal1 segments and patches) and replaces each decap whose own Metal1, grown by
0.18 um, touches one of them with plain fill of the same width. On rel12a that replaces none, but an incremental
route in the ECO can land Metal1 elsewhere, and the check costs about 16 s. The netlist leaves decap out like fill,
and utilization still counts neither (``fill_tap_decap_excluded`` in the area table).

On a copy of rel12a's base ``6_final.odb`` the fill was removed, ``fill_rows`` run, and DEF, netlist and GDS
written as the final stage and the stream-out do:

================================  ==================  ==================
figure                            rel12a as released  decap fill
================================  ==================  ==================
decap_8 / decap_4                 0 / 0               42,416 / 10,530
decap area                        0                   615,140 um2
plain fill area                   688,438 um2         73,298 um2
decaps replaced beside routes     -                   0
fill step                         1.7 s               16.8 s
Metal1 markers (windows)          0                   0
utilization                       50.6%               50.6%
================================  ==================  ==================

The replacement found nothing to do there, so it was also run once with the margin raised to 0.3 um. Then 23
decaps (18 decap_8 and 5 decap_4) gave way to plain fill, and the rows stayed legal.

By region of the floorplan (``scripts/decap_report.tcl``), in core coordinates as the floorplan script sets them:

=====================  =======  =======  ===========  ==========  ===========
region                 decap_8  decap_4  decap um2    fill um2    decap share
=====================  =======  =======  ===========  ==========  ===========
main                   26,885   7,212    393,803      50,703      88.6%
capture channel 0      750      86       10,150       577         94.6%
capture channel 1      629      126      8,903        953         90.3%
persistence channel 0  2,992    506      41,673       3,389       92.5%
persistence channel 1  2,580    481      36,259       3,602       91.0%
capture strip          6,960    1,674    100,547      10,952      90.2%
capture and window     1,573    443      23,194       3,095       88.2%
persistence and FFT    47       2        612          27          95.7%
total                  42,416   10,530   615,140      73,298      89.4%
=====================  =======  =======  ===========  ==========  ===========

The kit's full main deck (density aside) also ran on four windows cut from the streamed block, in die
coordinates (um):

======================  ============  ============  ============  ============
window                  lower left    upper right   whole decaps  markers
======================  ============  ============  ============  ============
main region             1000, 1000    1150, 1150    742           0
capture strip           500, 300      650, 450      682           0
persistence channel 0   1000, 155     1150, 245     344           0
capture channel 0       100, 138      250, 224      256           0
======================  ============  ============  ============  ============

Markers away from the window edges are counted. Each window reports markers along its edges, where the cut leaves
slivers, and the main-region window of rel12a's own GDS gives the same kinds there.

Not run
-------

The flow itself has not run with the new step. ``fill_rows`` has run only in the check above, on rel12a's final
database, and not inside the final stage or either ECO script, so the ECO passes' own decap counts are still
unknown. The full main deck did not run on the whole block, only on the four windows above, and density was left
out everywhere. Sign-off did not run, so its layout-versus-schematic check and IR-drop analysis have not seen the
decaps, and neither has the drop.
