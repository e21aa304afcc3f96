Shad-ILD integration notes
==========================

Shad-ILD is delivered as one hard block, ``ild_top``, which holds eight placements of the hard tile
``ild_tile``. The chip sees only ``ild_top``. Its function and ports are given in the Shad-ILD
specification and the Shad-ILD interface specification. These notes cover what the chip team needs to
place, connect, time and power it.

Views
-----

================  ======================================================================================
View              Content
================  ======================================================================================
GDS               ``ild_top`` with the tile's layout merged in, and ``ild_tile`` on its own
LEF               abstract of ``ild_top`` for placement and routing, and of ``ild_tile``
Liberty           timing models of ``ild_top`` at the SS, TT and FF corners of the kit, one file each
netlist           Verilog of ``ild_top`` with the tile as a module of its own, after scan and repair
SPEF              extracted parasitics of each level
SDC               the functional constraints of each level as the layout flow wrote them, with
                  ``scan_en`` left free so that the shift paths are timed too (the sign-off
                  constraints of both modes are in constraints/)
================  ======================================================================================

The block is signed off from its own routed databases. Its results and any open items are listed in
runs/, and the README says whether it is signed off.

Clocks and resets
-----------------

``clk`` is the core clock, 1.111 ns in functional mode. Its pin sits at the middle of the south edge,
and the block's own tree balances every register behind that pin, so the chip delivers it as it would to
a single sink. ``reg_clk`` runs the register port at 10 ns and is asynchronous to ``clk``. Both clocks
run at 10 ns in scan shift.

``rst_n`` (with ``clk``) and ``reg_rst_n`` (with ``reg_clk``) are active low and synchronous. The chip's
reset controller must assert and release each of them synchronously to its own clock. Either may be
asserted alone, and the outcome at the ports is given in the interface specification, section Resets.
In shift mode both resets are held released.

Port timing
-----------

Every budget is the delay taken outside the block, counted from the mean clock arrival at the block's
port registers. The minimum delay of every port is 0 ps, so hold is checked against data that changes
right at the clock edge. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF
load.

==============================  ========  ================  =======================================
Ports                           Edge      Clock             Budget (in and out)
==============================  ========  ================  =======================================
``fetch_*``                     north     ``clk``           500 ps
``dec_*``                       south     ``clk``           445 ps
``flush``                       west      ``clk``           610 ps
``rst_n``                       west      ``clk``           610 ps
``reg_*``                       west      ``reg_clk``       4 ns
``scan_in``, ``scan_out``       west      chain's clock     half of the period
                                and east
==============================  ========  ================  =======================================

``rst_n`` takes the budget of ``flush`` because the core's reset controller sits with the retirement
logic that sends ``flush``. In shift mode every port gets half of the 10 ns cycle. The tile's own port
budgets, derived from these, are in the Port budgets document.

The register port's crossings into the core and back are bounded inside the block. The chip needs no
constraint on them beyond the 4 ns budget at the ports.

Pins
----

===========  ============================================================================================
Edge         Pins
===========  ============================================================================================
north        ``fetch_data`` byte i over lane i mod 8 of tile i/8, and the fetch control and address
             spread over tile 0's lanes, on M5
south        ``dec_data``, ``dec_start``, ``dec_end`` and ``dec_predecode`` of byte i under the same lane,
             ``dec_valid`` and ``dec_addr`` under tile 0, and ``clk`` and ``dec_ready`` at the middle of
             the edge, on M5
west         from the south up: ``flush``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register port,
             ``scan_en``, then ``scan_in`` and ``scan_out`` in pairs for chains 0 to 15, 32 to 35 and
             40, on M4
east         ``scan_in`` and ``scan_out`` in pairs for chains 16 to 31 and 36 to 39, beside the band,
             on M4
===========  ============================================================================================

The fetch unit should sit north of the block and the decode queues south of it, so that every byte lane
runs straight through. The outline is long and narrow, about 7:1. It was 468.56 x 66.96 um in run 008,
and the final size is reported in runs/.

Scan
----

The block has 41 scan chains, each with its own port pair. Every flop is a scan flop, and every chain
holds at most 700 flops. The ports of chains 16 to 31 and 36 to 39 sit on the east edge, the rest on
the west edge.

=================  ===========  =========================================
Ports              Clock        Chains
=================  ===========  =========================================
``[31:0]``         ``clk``      four in each tile, tile k at [4k+3:4k]
``[39:32]``        ``clk``      eight in the band
``[40]``           ``reg_clk``  one in the register port's front end
=================  ===========  =========================================

To shift, hold ``scan_en`` at 1, release both resets and run both clocks at 10 ns. ``scan_en`` also opens
every clock gate. In functional mode ``scan_en`` must be 0. The chain lengths are reported by the
placement of each level.

Power
-----

The block has no supply pins at its edges. It is fed from the chip's 50 um bump array over its whole
area, with bump centres at (25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is even and
VSS where it is odd. The block's supply pins are its own M9 straps, 1.6 um wide at an 8 um pitch, with
an M8 mesh of the same size below them. Each bump must land on its net's M9 straps inside the 20 um
square under it, so the chip places the block with its origin on the bump grid.

The static IR limit of 3% at 1.25 times the power-virus load is 2.4% at the virus load. The block takes
1.7% at the top and 0.7% inside the tiles, on VDD and on VSS, counted from the bumps. The chip's own
drop down to the bumps is not part of that budget. On the routed block of run 029, the virus run (``+test=virus``)
draws 26.1 mW and the sustained workload (``+test=workload``) 15.7 mW at the typical corner.

Layers
------

Signals use M2 to M7 at the top and M2 to M6 in the tiles. M7 also carries power straps. M8 and M9 carry
only power and are fully used by the mesh, so no chip net can cross the block on a routing layer.

Rebuilding
----------

Everything is built from a clean checkout with the installed tools:

* ``make views`` builds both levels and writes the views listed above under build/.
* ``make signoff`` rebuilds every level from the RTL to GDS and runs the sign-off at each level.
* ``make test`` runs the checks of the continuous integration.

The tool that each step uses is listed in tools/README.rst.
