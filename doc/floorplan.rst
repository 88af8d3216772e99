==================
Ojai-VMW floorplan
==================

1 Outline
=========

The block is a rectangle, long side east to west. Its core holds the standard cells and the
20 memory macros. The outline was computed from the netlist frozen with the RTL at 62%
utilization, counted as the area of the synthesized cells plus the macros over the core
area, with an even number of rows (0.27 um) and a width on the site grid (0.054 um), and
1.08 um between core and die for the pins. It is fixed from then on (``core_size`` in
flow/config.tcl): ``flow/floorplan.tcl`` prints the outline that the present netlist's area
would give and the utilization in the frozen one, 62.9% for the netlist of commit b042115. The scan flops, which replace the plain flops after that,
raise the utilization by about three points.

The macro row sets the least width, as the following table shows.

======================= ========== ============================================
Part                    Width (um) Content
======================= ========== ============================================
free ring               16.72      ``u_walk/u_alloc/u_ring``, MY, pins east
ring channel            8          pins of the free ring and the volume table
volume table            16.72      ``u_front/u_voltable``, R0, pins west
cache banks 0 to 3      4 x 86.88  two facing pairs a bank, 2 um between pairs
east column             6 or more  the rest of the core width
======================= ========== ============================================

A bank pair is a way in MY, an 8 um channel, and a way in R0, so both macros' pins (M4, on
the west edge of an R0 macro) face the channel. Pairs meet back to back with 2 um between
them. The free ring and the volume table form one more such pair at the west end. The row
needs 394.96 um. At 2.5:1 the area would give a core narrower than that, so the core takes
the row's width and its height follows from the area at 62%. For the synthesized netlist at
32 contexts (11,952 um2 of cells and 25,301 um2 of macros) the core is 395.01 x 152.28 um,
2.59:1, and about 69 um of it lie below the macro row. With the 1.08 um margin the die is
397.17 x 154.44 um, 61,339 um2.

The first layouts (runs R1 to R3 in runs/run_route.rst) had the free ring under the row, in
the south band. Its 42 um height then split the logic below the row: the east-west wires of
the pass-through, the response and the AXI side all crossed in the 28 um below the ring, and
global routing overflowed there (GRT-0232 in R3). In the row, the ring leaves the south band
whole; the pocket under it, 16.72 x 40 um at the west edge, holds logic.

2 Macros
========

The 17 large macros (fakeram_256x128) and the free ring stand in one row whose north edge is
that of the core, with each origin on the M4 pitch (0.048 um) so that the pins lie on tracks.
The two context memories (``u_walk/u_ctxmem0`` and ``u_ctxmem1``, fakeram7_128x64) stand 2 um
below the row, under the R0 ways of bank 1 way 3 and bank 2 way 1. Abutting the row, they left
the router a spacing fault on M4 where the pin wires of the macro above leave its south-west
corner. They are turned MY, so their pins face east into the open area under the next pair,
and neither blocks a channel; at 21.6 um tall, they leave most of the south band's height to
the wires below them. A halo of 1 um keeps rows off every macro, and soft placement
blockages of 8 x 12 um over each channel's south end keep global placement from crowding the
wires that leave the channel.

The scripts find each macro by its instance path and check its master, and stop on any macro
that the plan does not name.

Below the row at the west end, a placement region 70 um wide (``input_region_width``) holds
the zero detector and the first pass-through stage (``u_zero`` and ``u_pass.st1_*``, 7,821
cells and 1,351 um2, 43% of the region), beside the ``pt_in`` pins. Placed freely, they were
drawn to the east end with the output stage, and the 576 input paths then crossed the die
within the 45% of the cycle that their input budget leaves.

3 Pins
======

Ports are placed by edge, as the following table shows.

====== ============================== ============== ===================================
Edge   Ports                          Layers         Position
====== ============================== ============== ===================================
west   ``req_*``                      M4, M6         beside the row, below the free ring
west   ``pt_in_*``                    M4, M6         below the macro row
east   ``rsp_*``                      M4, M6         beside the macro row
east   ``pt_out_*``                   M4, M6         below the macro row
south  ``axi_*``                      M3, M5         whole edge
north  clocks, resets, scan, test     M5             middle 80%, chain by chain
====== ============================== ============== ===================================

The macros obstruct M1 to M4, so north pins are on M5 only. Over the macro row only M6 runs
east to west, since M4 is obstructed and M8 carries the supply. The pass-through ports
therefore stay below the row: with them beside the row, its 576 nets crossed on M6 over the
macros, and the placement's routing estimate rose from about 2,900 to 21,000 faults. ``flow/pins.tcl`` fails on a
pin whose layer is not its edge's, or whose first 5 um towards the core cross a macro that
blocks its layer.

4 Power grid
============

The grid runs from M1 rails, doubled on M2, through straps on M5 to M9. M8 and M9 are the
block's supply pins, and signals stay on M1 to M7. The macros' supply pins are M4 rails
across their width, which the M5 straps join through vias.

The grid is sized for 2.5 W/mm2 over the logic and 3 W/mm2 over the macro row, at 0.63 V:
3.97 and 4.76 A/mm2. The static drop must stay under 2.5% of the supply, 15.75 mV on each of
VDD and VSS. Each level carries the current of its own area to the straps of the level above,
which are taken as ideal, so its drop is J s r L^2 / 8, with J the current density, s the
strap pitch of the level, r its resistance per um and L the pitch of the level above. The
sheet resistances are those of the platform's RC values (M1 1.27, M2 0.83, M5 0.46, M6 0.38,
M7 0.40, M8 0.34, M9 0.36 ohm a square). The sum of the levels' worst drops bounds the drop,
as the following table shows.

=========== ========== ========== =========== ============ ============
Level       Width (um) Pitch (um) Next pitch  Logic (mV)   Macros (mV)
=========== ========== ========== =========== ============ ============
M1 + M2     0.018      0.54       5.4         0.22         0.26
M5          0.120      5.4        10.8        1.21         1.45
M6          0.544      10.8       21.6        1.74         2.09
M7          0.544      21.6       10.8        0.92         1.11
M8          1.600      10.8       21.6        0.52         0.63
M9          1.600      21.6       pins        0            0
total                                         4.61         5.54
=========== ========== ========== =========== ============ ============

The bound leaves about two thirds of the limit for vias and for places that draw more than
the mean. Each pitch holds one VDD and one VSS strap. The M5 pitch of 5.4 um puts at least
two straps of each net over every macro, whose 58 uA a rail then flows at most 6 um on M4.
M6 pairs are 10.8 um apart over the macro row. The straps take 4.4% of M5, 10% of M6 and 5% of
M7. Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 0.114 um,
since the stock arrays break the kit's via spacing rules.

5 Taps
======

TAPCELL_ASAP7_75t_R stands at both ends of every row piece and every 25 um along it, in
alternate rows, within the kit's 30 um rule. Rows in the channels and columns are shorter
than 14 um, where the tap command may place none, so the floorplan adds a tap at the west end
of any row piece without one.

6 Scan
======

After the floorplan every flop becomes SDFH of the same drive and threshold. SDFH stores D
and drives QN as DFFHQN does, so the swap keeps the function; a flop with Q would get an
inverter behind QN, but synthesis does not use DFFHQx4. After the first global placement the
flops are cut into 16 chains: 15 of the clk_core flops and one of the clk_noc flops (chain
15), each a vertical slice of equal count, walked in bands, west to east in the order of
their pins. No chain ends on a synchronizer's first stage. The scan outputs, which the RTL
ties low, are taken from their tie cells, and ``scan_en`` gets a tree of BUFx4 with at most
24 loads each where placement has not buffered it.

7 Placement
===========

Global placement is timing-driven at a target density of 0.62, the share of the free area
that the cells fill, so that the logic spreads over the whole area below the row and into the
columns and channels. The scan chains are stitched after the first pass, and an incremental
pass places them among the rest. Repair then sizes and buffers, with SLVT cells only where LVT
and RVT do not close a path. Layout is timed with ``constraints/flow.sdc``: the functional
constraints with ``scan_en`` left free, so that the shift paths between neighbouring flops get
hold repair too. Since ``scan_en`` changes only with the clocks stopped, its paths have no
setup check there.

8 Clock trees
=============

``clk_core`` and ``clk_noc`` each get a tree from their pins at the north centre, of LVT
buffers (BUFx4, BUFx8, BUFx12f, BUFx16f at the root), with a skew limit of 40 ps and a slew
aim of 60 ps at the slow corner. Clock wires are estimated as M5. The macros' clock pins are
taken off the net before the tree is built, because the tree builder would give them a tree
of their own, clocked well ahead of the registers. Afterwards each macro gets a BUFx8 beside
its pin, fed from the ungated net of the register tree whose arrival, with the buffer and its
wire, comes nearest the mean clock arrival at the registers. Feeds are tried one macro at a
time, by the measured arrival, up to six per macro, and the best is kept.

Nets of the tree that drive only tree buffers take a rule of double spacing. Double width is
not used: the kit's vias are as wide as the metal, so the router draws such wires at the least
width and drops their spacing too. After the tree the constraints are read again, so that
port budgets count from the mean arrival, and setup and hold are repaired at the SS and FF
corners with 5 ps of hold margin. The macros ask 50 ps of hold on every input, so most hold
buffers sit on macro inputs and on the scan paths between neighbouring flops.

The tree builder sizes its leaves on estimated wires. On the routed wires a long leaf can
give its far registers more than the kit's 60 ps of clock-pin slew at TT, as one leaf of
``clk_noc`` along the south edge did (65.9 ps). The repair stage on the routed layout
therefore splits every leaf with a register or macro clock pin over 62 ps at SS. Its buffer
is cloned on the same parent net, the loads are divided at the median along the longer side
of their box, each buffer is placed at the centre of its half, and the changed nets are
routed again. The leaf keeps its depth in the tree. On ``clk_noc`` the split took the latest register
arrival at SS from 267.3 to 262.9 ps.

9 Routing
=========

Global routing uses M2 to M7 at full capacity and must end without overflow; setup and hold
are then repaired on its parasitics, and the routes are updated. Detailed routing uses M2 to
M7, and M8 and M9 carry only the supply straps. The database and DEF are saved after each of
the stages ``groute`` and ``route``, and the routed timing is read from extracted parasitics.
