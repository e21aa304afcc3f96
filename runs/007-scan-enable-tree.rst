Scan enable tree
================

The floorplan check failed on the tile of run 002::

    FAIL scan_enable_tree: 1055 sinks of 1055 SE pins, widest net 45 loads (at most 32)

The stitching step builds the scan enable tree after global placement, with at most 24 sinks on a leaf
buffer. The setup repair that run 002 added removed 136 buffers, some of them from this tree, because
``scan_en`` is held at 0 in the functional constraints and its buffers gain nothing there. Leaves were
merged into nets of up to 45 loads.

Fix
---

The stitching step now marks the tree's buffers as not to be touched. Run 007 repeated runs 002 (tile)
and 006 (top) with this change.

Results
-------

============================================  ==========  ==========
Check                                         Run 002     Run 007
============================================  ==========  ==========
Tile, widest scan enable net                  45 loads    17 loads
Top, widest scan enable net                   \-          18 loads
Tile worst slack                              +25.9 ps    +27.0 ps
Top worst slack                               \-          +18.3 ps
============================================  ==========  ==========

Both levels then passed every item of the floorplan check. The top's worst path is now a scan input on
the west edge to tile 7 (``scan_in[28]``, +18.3 ps).
