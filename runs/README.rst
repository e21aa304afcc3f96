Runs
====

Each row is one run of the layout flow, from a synthesized netlist to the stage it reached, at the SS
corner (0.63 V, 100 C) with ``clk`` at 1111 ps. Placed timing uses estimated wires and ideal clocks, so
hold is only read there and is repaired after the clock tree. WNS is the worst setup slack and TNS the
sum of the failing ones, both in ps. Overflow counts the tracks above the adjusted capacity when the
placed design is routed globally as a trial (a dash where that was not done). DRC needs a detailed
route. Area is the standard-cell area in um2 with taps, and for the tile its share of the core.

===  =====  ======  =======  =======  =====  ========  ===  ============  ================================
Run  Level  Stage   WNS      TNS      Hold   Overflow  DRC  Area          Record
===  =====  ======  =======  =======  =====  ========  ===  ============  ================================
001  tile   placed  -5.9     -5.9     -9.9   \-        \-   1,319 (58%)   `First placement`_
001  top    placed  -604.1   -36,688  +5.7   4,596     \-   3,888         `First placement`_
002  tile   placed  +25.9    0        -9.9   \-        \-   1,319 (58%)   `Setup repair at placement`_
002  top    placed  -63.6    -565     +5.7   \-        \-   3,881         `Setup repair at placement`_
003  top    placed  -154.7   -2,404   +5.8   \-        \-   3,933         `Wrap register region`_
004  top    placed  -63.6    -565     +5.7   \-        \-   3,881         `Long nets on thick layers`_
005  top    placed  -62.8    -334     +5.7   \-        \-   \-            `Long nets on thick layers`_
006  top    placed  met      0        \-     3,682     \-   3,823         `Long nets on thick layers`_
007  tile   placed  +27.0    0        -9.9   0         \-   1,314 (57%)   `Scan enable tree`_
007  top    placed  +18.3    0        \-     3,409     \-   \-            `Scan enable tree`_
008  tile   placed  +27.0    0        -9.9   0         \-   1,314 (57%)   `Current netlists`_
008  top    placed  +42.4    0        +6.4   1,736     \-   3,697         `Current netlists`_
009  tile   placed  +26.1    0        -9.9   \-        \-   1,557 (57%)   `Current netlists`_
===  =====  ======  =======  =======  =====  ========  ===  ============  ================================

Run 009 is the tile at ``FAST_LIMIT`` 15, placed for its cell count only. The tile sizing by
``FAST_LIMIT`` at synthesis is in `Tile sizing by FAST_LIMIT`_.

.. _First placement: 001-first-placement.rst
.. _Setup repair at placement: 002-placement-repair.rst
.. _Wrap register region: 003-wrap-region.rst
.. _Long nets on thick layers: 006-long-nets.rst
.. _Scan enable tree: 007-scan-enable-tree.rst
.. _Current netlists: 008-current-netlists.rst
.. _Tile sizing by FAST_LIMIT: sizing.rst
