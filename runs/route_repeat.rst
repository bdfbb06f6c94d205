Detailed routing repeats
========================

A rebuild of commit 9028ec7 from an empty build folder repeated the lane
up to global routing, with the same placement, tree and guides, but its
detailed routing came out different (424,501 um and 75,466 vias against
424,454 um and 75,461 vias), and the lane's views moved by up to 0.30 ns.
We looked for an input of the router that changes between runs.

Same input, two routes
----------------------

Two detailed routes of run L7's ``5_1_grt.odb``, side by side on 6 threads
each, gave byte-identical ``5_2_route.odb`` files, equal to the one L7
itself wrote. The router repeats exactly on identical input.

What differs between the builds
-------------------------------

The two builds' ``5_1_grt.odb`` files have the same size but differ in
755,874 bytes. Their DEFs differ only in the order of eight cells' supply
pins on VDD and VSS, and the guides are identical. A dump of the
databases showed the cause: eight buffers that the resizer adds during
placement (``u_blend/fanout2820`` to ``2823``, ``u_reader/fanout2819``,
``u_blend/wire2824``, ``wire2825``, ``wire2826``) carry other internal
ids in each build. The database gives a new cell the id of a deleted
one, and the ids free after global placement came in another order:

==========================  ====================================================
Build                       First ids handed out after global placement
==========================  ====================================================
L7                          9595 9593 406 408 9596 9594 9592 407
rebuild of 9028ec7          9596 9594 9592 407 9595 9593 406 408
==========================  ====================================================

Up to the stage before, both builds hand out the same ids. Ids 406 to 408
and 9592 to 9596 were eight tie cells that the lane's scan stitching
removes once the scan-out ports have their own nets. The script took the
nets in ``lsort -unique`` order of their object handles, which are
memory addresses, so the cells were deleted in an order that changed from
run to run.

Two more routes separated the two differences. L7's database with its
supply pins put in name order routed exactly as L7 did, and the rebuild's
database so treated routed as the rebuild did (424,454 um and 424,501 um
again). The supply pin order does not matter, and the ids do.

Fix and check
-------------

``flow/scripts/scan_stitch.tcl`` now removes the tie cells in net name
order (commit 943b8ec). Two lane builds of commit c23edfd from empty build
folders, one in the clean sign-off run C15 and one beside it, gave
byte-identical databases at every stage:

=================  ==============  ==============
Database           C15             second build
=================  ==============  ==============
``3_place.odb``    f58b4c2288dc    f58b4c2288dc
``4_cts.odb``      0474a570ddb8    0474a570ddb8
``5_1_grt.odb``    df53e34cab42    df53e34cab42
``5_2_route.odb``  313225dfd04f    313225dfd04f
``6_final.odb``    189d1257f7bf    189d1257f7bf
=================  ==============  ==============

The figures are the first twelve hex digits of each file's MD5. The two
lanes' ``6_final.gds`` files differ in 400 bytes, the date stamps that the
GDS writer puts in the library and cell headers, and KLayout's layout
comparison finds them identical. The
chip's stages were not built twice; its scripts delete cells in orders
taken from the database's own lists, not from handles.
