Tile pins off the top's tracks
==============================

Global routing of run 012 stopped before its first route: 1,890 pins of the tiles had no access point.
They were all the lookahead pins (``la_in``, ``la_valid_in`` on the east edges, ``la_out``,
``la_valid_out`` on the west edges), which are M4 pins on the tile's own tracks.

Diagnosis
---------

The outline placed tile k at a corner snapped to the placement site (0.054 um across) and to the row
height, for example u_tile1 at (61.452, 14.580) um. The tracks of M4 (horizontal) and M5 (vertical)
have a pitch of 0.048 um from the die's origin in both levels, so a tile's pins lie on the top's tracks
only when its corner is on that pitch. 14.580 um is not, so every M4 pin sat 0.012 um off the nearest
track. The M5 pins on the north and south edges were reached only because the tile's x happened to lie
close enough.

Fix
---

``outline::tile_origin`` now puts the corner on the M5 pitch across and the M4 pitch up, moving the
tile down rather than into the strip's halo (u_tile1 at 61.488, 14.544 um in the first try). A tile
can then stand up to one pitch lower than the floorplan planned, so the rows and the tiles' grid keep
0.49 um from a tile instead of 0.54 um. With 0.54 um the grid refused the tiles (the halo overlapped the
band's top row), and cutting the rows at 0.54 um would have lost that row.

The next global route found access for every pin, and its congestion is in `Top congestion`_.

.. _Top congestion: 013-top-congestion.rst
