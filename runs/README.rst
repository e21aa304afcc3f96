Runs
====

Each row is one run of the layout flow, from a synthesized netlist to the stage it reached, at the SS
corner (0.63 V, 100 C) with ``clk`` at 1111 ps. Placed timing uses estimated wires and ideal clocks, so
hold is only read there and is repaired after the clock tree. WNS is the worst setup slack and TNS the
sum of the failing ones, both in ps, at the last stage reached. From run 010 on, hold is the fast
corner's (FF, 0.77 V), also in ps. Overflow counts the tracks above the adjusted capacity, at the end of
the global-routing stage from run 010 on (the router's count after its first route; run records from
040 on also give the count after the stage's repairs), and before that when the placed design was
routed globally as a trial (a dash where that was not done). DRC counts the detailed router's violations. Area is the
standard-cell area in um2 with taps, and for the tile its share of the core, and for the top its own
cells without the tiles.

===  =====  ======  ======  ========  =====  ========  ===  ===========  =================================
Run  Level  Stage   WNS     TNS       Hold   Overflow  DRC  Area         Record
===  =====  ======  ======  ========  =====  ========  ===  ===========  =================================
001  tile   placed  -5.9    -5.9      -9.9   \-        \-   1,319 (58%)  `First placement`_
001  top    placed  -604.1  -36,688   +5.7   4,596     \-   3,888        `First placement`_
002  tile   placed  +25.9   0         -9.9   \-        \-   1,319 (58%)  `Setup repair at placement`_
002  top    placed  -63.6   -565      +5.7   \-        \-   3,881        `Setup repair at placement`_
003  top    placed  -154.7  -2,404    +5.8   \-        \-   3,933        `Wrap register region`_
004  top    placed  -63.6   -565      +5.7   \-        \-   3,881        `Long nets on thick layers`_
005  top    placed  -62.8   -334      +5.7   \-        \-   \-           `Long nets on thick layers`_
006  top    placed  met     0         \-     3,682     \-   3,823        `Long nets on thick layers`_
007  tile   placed  +27.0   0         -9.9   0         \-   1,314 (57%)  `Scan enable tree`_
007  top    placed  +18.3   0         \-     3,409     \-   \-           `Scan enable tree`_
008  tile   placed  +27.0   0         -9.9   0         \-   1,314 (57%)  `Current netlists`_
008  top    placed  +42.4   0         +6.4   1,736     \-   3,697        `Current netlists`_
009  tile   placed  +26.1   0         -9.9   \-        \-   1,557 (57%)  `Current netlists`_
010  tile   final   +7.8    0         +11.4  0         0    1,093 (58%)  `Tile to GDS and sign-off`_
011  top    placed  -212.8  -14,361   \-     \-        \-   \-           `Scan enable at the top`_
012  top    tree    +26.1   0         +10.0  \-        \-   \-           `Tile pins off the top's tracks`_
013  top    grt     -163.1  -16,466   +1.3   7,810     \-   \-           `Top congestion`_
014  top    grt     -398.8  -110,997  +10.1  7,645     \-   \-           `Top congestion`_
015  top    grt     -331.9  -63,633   +7.9   3,804     \-   \-           `Top congestion`_
016  top    grt     -60.5   -2,060    +1.7   1,114     \-   \-           `Top congestion`_
017  top    grt     +17.1   0         +10.6  954       \-   \-           `Top congestion`_
018  tile   final   +8.6    0         +11.0  0         0    \-           `Top congestion`_
018  top    grt     +0.5    0         +10.8  29        \-   \-           `Top congestion`_
019  top    grt     -5.0    -8.9      +7.7   36        \-   \-           `Top congestion`_
020  top    grt     +0.9    0         +9.2   53        \-   \-           `Top congestion`_
021  top    grt     +10.3   0         +7.7   44        \-   \-           `Top congestion`_
022  top    final   +3.5    0         +6.5   23        0    \-           `Top routed`_
023  tile   signed  +27.8   0         +10.6  0         0    \-           `Top routed`_
023  top    signed  +37.4   0         +7.5   54        0    3,991        `Top routed`_
024  top    final   -99.1   -1,267    +7.8   33        0    \-           `Top routed`_
025  tile   signed  +30.7   0         +10.7  0         0    \-           `Top routed`_
025  top    final   +0.2    0         +5.6   59        0    \-           `Top routed`_
026  tile   signed  +23.1   0         +10.0  0         0    1,091 (58%)  `Top routed`_
026  top    signed  +17.3   0         -2.5   111       0    4,144        `Top routed`_
027  top    signed  +17.3   0         +4.3   111       0    4,157        `Top routed`_
028  tile   signed  +23.1   0         +10.0  0         0    1,091 (58%)  `Scan ports east`_
029  top    signed  +49.3   0         +10.6  21        0    4,010        `Scan ports east`_
030  tile   signed  +23.1   0         +10.0  0         0    1,091 (58%)  `Scan ports east`_
031  top    signed  +49.3   0         +10.6  21        0    4,010        `Scan ports east`_
032  tile   final   +11.0   0         \-     11        0    \-           `Crossing resolver`_
032  top    final   +17.1   0         \-     1         0    \-           `Crossing resolver`_
033  tile   signed  +28.5   0         +10.2  1         0    1,086 (58%)  `Crossing resolver`_
033  top    final   +1.3    0         +11.9  220       0    \-           `Crossing resolver`_
034  top    final   +18.6   0         +12.1  577       0    \-           `Crossing resolver`_
035  top    final   +17.4   0         +12.1  1,080     0    \-           `Crossing resolver`_
036  top    final   +16.1   0         +12.1  1,123     0    \-           `Crossing resolver`_
037  top    final   +13.2   0         +12.1  1,187     0    \-           `Crossing resolver`_
038  top    final   +18.3   0         +12.1  1,180     0    \-           `Crossing resolver`_
039  top    final   +17.7   0         +12.1  1,126     0    \-           `Crossing resolver`_
039  top    signed  +33.1   0         +10.8  1,126     0    4,001        `Crossing resolver`_
040  top    grt     \-      \-        \-     1,266     \-   \-           `Release 1.1`_
041  top    grt     -74.6   -513      \-     5,745     \-   \-           `Release 1.1`_
042  top    final   \-      \-        \-     334       0    \-           `Release 1.1`_
043  top    placed  \-      \-        \-     \-        \-   \-           `Release 1.1`_
044  top    grt     \-      \-        \-     30,251    \-   \-           `Release 1.1`_
045  top    final   \-      \-        \-     126       0    \-           `Release 1.1`_
046  tile   final   +8.5    0         +10.5  0         0    1,088 (58%)  `Release 1.1`_
046  top    final   +21.0   0         +12.1  222       0    3,749        `Release 1.1`_
047  top    grt     +31.0   0         \-     90        \-   \-           `Release 1.1`_
048  top    grt     +3.8    0         \-     737       \-   \-           `Release 1.1`_
049  top    final   +23.4   0         +12.1  167       0    3,860        `Release 1.1`_
050  tile   signed  +19.3   0         +10.8  0         0    1,076 (57%)  `Release 1.1`_
050  top    final   \-      \-        \-     319       0    \-           `Release 1.1`_
051  tile   signed  +25.7   0         +12.6  0         0    1,091 (58%)  `Release 1.1`_
051  top    signed  +44.3   0         +11.1  861       0    3,764        `Release 1.1`_
052  top    signed  +44.3   0         +11.1  \-        0    3,806        `Revision 2 ECO`_
053  top    grt     \-      \-        \-     203       \-   \-           `Revision 3`_
054  top    final   +37.2   0         +12.3  101       0    \-           `Revision 3`_
055  top    grt     \-      \-        \-     178       \-   \-           `Revision 3`_
056  top    final   +36.9   0         +10.1  98        0    \-           `Revision 3`_
057  top    final   +36.8   0         +12.2  150       0    \-           `Revision 3`_
058  top    grt     \-      \-        \-     107, 130  \-   \-           `Revision 3`_
059  top    signed  +46.0   0         +13.4  203       0    3,829        `Revision 3`_
060  tile   final   +30.6   0         +11.9  0         0    1,080 (57%)  `Function repairs`_
060  top    final   +26.1   0         +12.4  240       0    3,832        `Function repairs`_
061  tile   signed  +27.3   0         +11.1  0         0    1,088 (58%)  `Function repairs`_
061  top    signed  +30.1   0         +13.3  84        0    3,846        `Function repairs`_
062  top    signed  +26.0   0         +14.7  221       0    3,880        `Function repairs`_
===  =====  ======  ======  ========  =====  ========  ===  ===========  =================================

Release 1.0 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit a6799d6, which
repeated runs 033 and 039 with equal figures and passed the release bars at both levels.

Runs 032 to 039 carry the crossing resolver, the constant marks' removal, the top's new grid and the
drivers into the tiles (`Crossing resolver`_); hold there is the flow's own final figure. Records
without a run number: `IR hot spots`_ and `Virus activity`_, which measured on copies of the layouts
of runs 030 and 031, and `Clock skew of release 1.1`_, which measured run 051 and trial trees on copies
of it.

Run 052 is revision 2, the ECO on the routed top of run 051; it routes incrementally and has no global
route of its own to count overflow on.

Run 009 is the tile at ``FAST_LIMIT`` 15, placed for its cell count only. The tile sizing by
``FAST_LIMIT`` at synthesis is in `Tile sizing by FAST_LIMIT`_.

From run 010 on the tile has the 15-byte window in every position decoder and no long resolution
(8,390 cells at synthesis). Stage "tree" is after the clock tree and its repairs, "grt" after global
routing and its repairs, "final" the extracted layout with fill and GDS, and "signed" a whole
sign-off run, whose own figures then stand in the row. The sign-off reports' check lines are in
``signoff-tile.txt`` and ``signoff-top.txt``. Runs 054 to 058 give flat timing's setup at SS and hold
at FF (``make flat-timing``), and run 058 two placements of the clock trunk.

.. _First placement: 001-first-placement.rst
.. _Setup repair at placement: 002-placement-repair.rst
.. _Wrap register region: 003-wrap-region.rst
.. _Long nets on thick layers: 006-long-nets.rst
.. _Scan enable tree: 007-scan-enable-tree.rst
.. _Current netlists: 008-current-netlists.rst
.. _Tile sizing by FAST_LIMIT: sizing.rst
.. _Tile to GDS and sign-off: 010-tile-layout.rst
.. _Scan enable at the top: 011-top-scan-enable.rst
.. _Tile pins off the top's tracks: 012-top-pin-access.rst
.. _Top congestion: 013-top-congestion.rst
.. _Top routed: 022-top-routed.rst
.. _Scan ports east: 028-scan-ports-east.rst
.. _Crossing resolver: 032-crossing-resolver.rst
.. _Release 1.1: 040-release-1.1.rst
.. _Revision 2 ECO: 052-rev2-eco.rst
.. _Revision 3: 053-revision-3.rst
.. _Function repairs: 060-function-repairs.rst
.. _Clock skew of release 1.1: skew-cause.rst
.. _IR hot spots: ir-hot-spots.rst
.. _Virus activity: virus-activity.rst
