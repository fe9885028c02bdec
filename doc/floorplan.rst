Auklet-TBTX floorplan
=====================

The block is placed as one flat level in a rectangle 1:1.3 wide to tall. Data
enters on the west edge, turns north to the tone side and the IFFT link, comes
back down through the sequencer buffers in the middle and leaves on the south
edge. The receive bus keeps to the east edge. The flow scripts in ``flow/``
build this floorplan by query, and ``scripts/check_floorplan.tcl`` holds the
placed design to it.

Outline
-------

The core is sized from the first synthesis at ``LANES`` = 1 for a starting
utilization of 54%. Every plain flop becomes a scan flop at the floorplan, so
the area of the scan flops is counted in, and so are the tap and end cells.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - standard cells
     - 5,467
     - 39,931 cells after synthesis at the slow corner
   * - scan flops
     - 524
     - 7,193 flops, ``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``
   * - SRAMs
     - 3,862
     - five ``fakeram_256x64`` (16.72 x 42.0 um) and one ``fakeram7_256x32``
       (8.36 x 42.0 um)
   * - tap and end cells
     - 104
     - 3,576 cells, one at each end of every row and one every 25 um
   * - total
     - 9,958
     -

The core area is then 9,958 / 0.54 = 18,441 um2, which gives a core width of
119.1 um at a height of 1.3 times the width. The width is rounded to 2,208
sites (119.232 um). The height is 575 rows (155.25 um), one row more than
1.3 times the width, so that die and core both lie within 0.3% of the ratio
once the margin of 1.08 um is added on every side. The core then has
18,510 um2, and the utilization measured at the floorplan is 53.8%.

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - height to width
   * - die
     - 0, 0
     - 121.392, 157.410
     - 1.297
   * - core
     - 1.080, 1.080
     - 120.312, 156.330
     - 1.302

Macros
------

Every SRAM has its pins on one long edge in M4. Each macro is turned so that
this edge faces the logic that uses it. ``MY`` puts the pins on the east
side and ``R0`` on the west side. Macros are never rotated by 90 degrees,
because the M4 pins would then lie across their preferred direction.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - lower left
     - orientation
   * - sequencer buffers 0 and 1 of stream 0
     - ``u_seq.g_stream[0].u_stream.u_buffer0``, ``u_buffer1``
     - flush with the west core edge, then one pin channel further east,
       centred in height
     - ``MY``
   * - sequencer buffers 0 and 1 of stream 1
     - ``u_seq.g_stream[1].u_stream.u_buffer0``, ``u_buffer1``
     - mirrored about the sequencer, the east one 8.64 um from the east core
       edge
     - ``R0``
   * - training table
     - ``u_train.u_table``
     - flush with the north core edge, 25% of the core width from the west
     - ``MY``
   * - sine table of lane 0
     - ``u_rotator.g_lane[0].u_lane.u_sine``
     - flush with the south core edge, 35% of the core width from the west
     - ``MY``
   * - sine table of lane 1 (``LANES`` = 2)
     - ``u_rotator.g_lane[1].u_lane.u_sine``
     - flush with the south core edge, west of the receive fence
     - ``R0``

The four sequencer buffers form a row across the middle of the core. Within
each pair the outer buffer shows its pins to an 8.64 um pin channel, which
holds its data and address registers, and the inner buffer shows its pins to
the sequencer between the pairs. About 26 um is left for the sequencer
between the pairs, and its logic also spreads into the rows above and below
the row of buffers. The
channel of 8.64 um between the east buffer and the east core edge carries
the receive bus past the row.

The training table sits in the north-west next to the tone mapper, with its
pins towards the training generator and the pre-corrector. The sine table
sits in the south beside the rotator, which lies east of it, and the control
and APB logic take the south-west corner.

Each macro has a halo of 2.16 um on every side, in which the rows are cut, so
no standard cell comes closer. Tap and end cells are placed at both ends of
every row, including the short rows in the pin channels.

Receive strip
-------------

The receive pipe is placed in two exclusive fences of 17.28 x 8.1 um at the
east end of the core. The fence of the first stage is in the south-east
corner, next to ``rx_in``, and the fence of the second stage in the north-east
corner, next to ``rx_out``. Each fence holds the 129 flops of its stage (and,
for the first stage, the clock gate of its data flops), which are found from
the ports by their timing fan-out and fan-in. The flops of a stage fill about
30% of their fence, which leaves room for the placer's padding. A band of
2.7 um along the edge is kept outside each fence for the port buffers. The 129 wires between the
stages run north along the east channel on the vertical layers.

Pins
----

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges. The spans were set from the macro positions and the die.

Since release 1.1 every signal pin stands at release 1.0's position.
``flow/pin_positions.tcl`` is release 1.0's own pin placement, generated by
``make -f flow/flow.mk pin-positions``, which runs the flow of release 1.0's
commit through pin placement in a folder of its own. The pin placement stage
places each pin from that list (``flow/pins.tcl``) and stops on a port that
it lacks, so the pin placer moves no pin. The floorplan check compares every
pin's layer and centre with the list. The table gives the spans that release
1.0's placement followed.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
   * - west
     - 101.9 to 157.4
     - ``clk``, ``rst_n``, encoder link
   * - west
     - 0 to 55.6
     - ``pclk``, ``presetn``, PPDU control, APB
   * - north
     - 41.4 to 71.4
     - IFFT tone link
   * - north
     - 71.4 to 101.4
     - IFFT sample link, ``ifft_flush``, ``ifft_flush_ack``
   * - north
     - 101.4 to 121.4
     - receive bus out, in bit order
   * - south
     - 61.7 to 101.4
     - front-end output
   * - south
     - 101.4 to 121.4
     - receive bus in, in the same bit order as the outputs
   * - east
     - whole edge
     - scan

The span of the west edge beside the west sequencer buffer has no pins,
because the macro blocks M4 there.

Every input and output is buffered at its port. The two scan controls get
their port buffers from the flow's own script, because the stock port
buffering passes over inputs held by case analysis. For the same reason the
scan enable tree is built in a repair pass with the case analysis of
``scan_en`` and ``scan_mode`` released.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The grid leaves its block pins on M9
for the level above.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps between the rails and the mesh
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 1.2 (VDD and VSS 0.6 apart)
     - straps across the M4 supply bars of each SRAM
   * - M8
     - horizontal
     - 1.2
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.2
     - 21.6
     - mesh and block pins

The rails reach the mesh through via stacks to the M5 straps and from the M5
straps to M8. A direct stack from M9 to the rails is not used, because M8
runs parallel to the rails and would leave the rails below each M8 strap
unconnected, and because the short rows in the pin channels lie between two
M9 straps. The M5 straps take 4.4% of the M5 tracks. The stacks from M5 to
M8 and the arrays between M8 and M9 use a cut pitch of 0.114 um, because the
default arrays break the cut spacing rules of V6 and V8. The stacks are
held to three rows of cuts, because a taller M6 landing pad breaks M6's
largest width, so each SRAM is fed through many narrow stacks rather than a
few wide ones. Each SRAM draws about 4.3 mW, and at a strap pitch of 4.8 um
the 8.36 um training table got a single VDD strap and a drop of 7.1%. At a
pitch of 1.2 um the worst drop is 2.0% on VDD and 1.9% on VSS, both at
standard cells (run route-5).

Scan flops
----------

Synthesis maps every flop to ``DFFHQNx1``. At the floorplan each of them is
replaced by ``SDFHx1`` of the same threshold voltage, which has the same QN
output, with its scan enable on ``scan_en``. Until the chains are stitched,
each scan input is tied to the flop's own output. The four flops of the two
reset synchronizers keep their asynchronous reset and stay outside the
chains.

Scan chains
-----------

The chains are stitched by location after the first global placement
(``flow/scan_chains.tcl``), before the pins are placed. In release 1.0 the
pin placer then put each scan port next to the end of its chain; since
release 1.1 the scan ports keep those positions (Pins), and a chain end that
lies elsewhere is joined to its port by a longer wire. ``SDFHx1`` has only a QN
output, so every link inverts the data.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - equal shares of the ``clk`` flops, within one flop
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - every ``pclk`` flop

The ``clk`` flops are sorted from south to north and cut into seven bands
of equal flop count. Within a band the southern half is taken in columns of
2.16 um from east to west, and the northern half comes back from west to
east, so both ends of a chain lie towards the scan ports on the east edge.
The first stage of every ``tbtx_sync`` synchronizer is placed in its chain
directly ahead of its own second stage, so the first stage never feeds any
other flop and no chain ends on it. The last flop of each chain reaches
``scan_out`` through an AND gate with ``scan_mode`` and a buffer of its own,
so ``scan_out`` is low outside test mode and known from reset on.

Once the clock tree is built, each chain is reordered
(``flow/scan_reorder.tcl``). It keeps its flops and its ports, and its flops
are grouped by clock gate and then by clock leaf, in the order in which the
chain first met them. A link inside one leaf shares the whole clock path
and needs no hold buffer, where a link between two gates' branches sees the
skew between them with the derates on both. The reorder took the links
across gates from 3,713 to 382 and the hold buffers from 7,406 to 2,345
(runs/closure-pass.rst). The order of shift is the final netlist's.

Clock tree
----------

Both clocks get their trees from the stock tree builder
(``clock_tree_synthesis``) with ``BUFx12`` leaves and a ``BUFx12`` root, in
LVT. The builder also balances with its root cell, and ``BUFx16f`` there
spent 0.42 mW of the idle run in delay chains that only served the few
free-running registers. The builder's wire estimate is set to the RC of M5, which the clock
nets are routed on, in place of the platform's value of 51 ohm/um.

The SRAM clock pins are taken off their nets before the tree is built,
because the builder would put the SRAMs on a macro tree of their own and
clock them well ahead of their registers. After the tree is built each SRAM
clock pin is joined to the leaf of its own clock net whose driver is nearest
to the pin, and is then delayed with the branches below to the arrival of
the registers. Every clock gate is sized up from ``ICGx1`` (RVT) to
``ICGx3`` (LVT) before the tree is built. Gates are nested two deep in the
pre-corrector and the rotator, and the weak gate added about 80 ps to the
deepest branch, to which the builder then padded every other branch.

The builder places each clock gate on the tree by its own estimate of the
subtree below it. On the first placement this left whole branches of
``clk`` up to 90 ps apart, while the registers within a branch lay within a
few picoseconds of each other. After the tree is built the flow measures
the mean arrival of the registers in every branch of the root tree, where
a branch is a clock gate with everything below it (nested gates included),
a subtree of buffers that holds registers and no gate, or a single register
or SRAM. The transmit gate ``u_cg_tx`` holds the unit gates, so the branches
below it are found the same way from its output. It puts ``BUFx4`` buffers ahead of each early branch, one for
every 25 ps that it lies ahead of the latest branch. On the first placement
this brought the register branches within 25 ps of each other and the SRAM
clocks within 30 ps of them, with about 170 buffers.

After the tree the flow reads ``constraints/flow.sdc`` again, with the
tree marked as built, so that every port budget counts from the mean clock
arrival at the registers. That file takes the functional constraints and
releases the case analysis of ``scan_en``, so that hold is repaired on the
shift paths as well. Setup is then repaired at both corners, and hold with
a margin of 10 ps above the clock uncertainty of 8 ps.

Routing
-------

Signals are routed on M2 to M7 and clock nets on M4 to M7. The global router
keeps a reserve of 45% of the tracks on M2, 30% on M3 and 20% on M4 to M7
(``flow/route_layers.tcl``). After global routing the flow's own repair
(``flow/route_repair.tcl``) fixes slew, capacitance and fanout, then setup
and hold, on the parasitics of the global routes, and routes the changed
nets again. The final report reads M8 and M9 with a resistance of 8.4 and
8.9 mohm per square from the extraction rules, because the platform gives
them none.

ECO and hand-off views
----------------------

The ECO stage (``flow/eco.tcl``) starts from the routed database and its
extracted parasitics at both corners. If setup slack is at least 25 ps,
hold slack at least 5 ps, no slew, capacitance or fanout violation is left
and every load of ``scan_mode`` lies within 50 um of its port buffer, the
database passes unchanged. Otherwise the filler cells are removed, each
far load of ``scan_mode`` gets a buffer halfway to it, the violations are
repaired by sizing and threshold swaps, and only new, resized and moved
cells are legalized while every other cell is held in place. A port
register of ``clk`` whose clock arrives more than 20 ps after the mean
arrival of the port registers at SS, through one of the clock repair's
split buffers, gets that buffer moved halfway towards the driver of its
feed. With the pins at release 1.0's positions the receive pipe's valid
flops in the north-east and south-east corners were fed over wires of
about 150 um, and the last one lay 45 ps after the mean (route-11). The setup margin of
25 ps covers the port budgets: the constraints written after the clock
tree keep the reference register that was nearest the mean clock arrival
then, and sign-off picks its own on the final layout, which read the
input paths of route-8 9.7 ps later. ``scan_mode`` runs from its port to
the scan_out gates on every edge, and its routed wire broke the slew limit
at SS in route-8, where the repair's placement estimate saw no violation. The
nets whose pins changed or moved lose their wires and are routed again,
globally and then in detail, and the rows are filled again. The result is
the fill stage of its own flow variant (``base_eco`` after ``base``), from
which the stock final report and GDS merge write ``6_final.odb``, ``.gds``,
``.v`` and ``.spef``.

The leakage stage (``flow/leakage.tcl``) follows the ECO stage in
``make signoff``. It reads the ECO's database and the SPEF that the ECO's
final report extracted, reads the constraints again, and swaps SLVT cells to
LVT and LVT cells to RVT, in groups of 128, most slack first, wherever every
affected path keeps 11 ps of setup slack and hold falls only where 3 ps
remain. Clock tree cells, dont_touch cells, the synchronizers and the
reference registers of the port budgets keep their cells. The stage does
not extract parasitics itself, because ``extract_parasitics`` rewrites the
database's wires without the router's patches.

The hand-off views are written into ``build/views`` from the leakage
stage's database where it exists, else from the ECO's, else from the routed
one: the GDS, the netlist, an
abstract LEF, the SPEF extracted with the platform's rules, both mode
constraints and a Liberty view for each of SS, TT and FF. Each Liberty view
is written in a session that holds only its own corner, from a copy of the
functional constraints without ``set_driving_cell``, because the clock
port's driving cell would otherwise be counted into every arc.

.. list-table::
   :header-rows: 1

   * - target (``make -f flow/flow.mk``)
     - result
   * - ``all``
     - synthesis to GDS, the routed picture and the run time of every step
   * - ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``finish``
     - one stage, restarted from the last saved database
   * - ``eco``
     - the ECO stage and its GDS
   * - ``leakage``
     - threshold swaps on the ECO's database where slack allows
       (``flow/leakage.tcl``), as the variant ``base_eco_leak``
   * - ``pin-positions``
     - ``flow/pin_positions.tcl`` from release 1.0's commit
   * - ``views``
     - the hand-off views
   * - ``check-floorplan``, ``clock-report``
     - the project's own checks of the placed design and of the tree

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a later change to
the function needs new metal only. They are placed into release 1.2's
routed database by the flow and are not written in the RTL. The cells come
in groups of the same mix, placed on a grid over the standard-cell area.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - threshold
   * - scan flop, ``SDFHx1``
     - 2
     - RVT
   * - NAND2
     - 2
     - RVT
   * - NOR2
     - 2
     - RVT
   * - inverter
     - 2
     - RVT
   * - XOR2
     - 1
     - RVT
   * - AOI22
     - 1
     - RVT
   * - OAI22
     - 1
     - RVT
   * - buffer
     - 1
     - RVT
   * - TIELO, TIEHI
     - 1 each
     - RVT

The flops are the design's own flop master, so a spare flop that a change
takes into use is scanned and timed like any other register. The gates
build small control changes (an enable, a two-input select, a compare) and
repair a long wire. Every data input is held by the group's tie cells, and
every output is left open. The cells are in the regular threshold, because
they do nothing until used and leak least there.

Grid
~~~~

No standard-cell site may lie farther than 15 um from the nearest group. A
square grid of pitch p leaves no point farther than p/sqrt(2) from a grid
point, so p must be at most 21.2 um. The core of 119.232 x 155.25 um then
needs at least 6 columns and 8 rows: a pitch of 19.87 um across and 19.41 um
up, with the farthest point 13.9 um from a grid point on the plain grid.

A group takes free sites near its grid point: the free site nearest the
point, and round it the nearest free site of each cell within 3 um up or
down (6 or 12 um where the rows there are full), two sites clear of any
other cell. Fill cells are removed where a cell goes and put back in the
gaps after, and every other cell is held in place. Existing wires on M1 and
M2 over a spare cell would short its pins and the flop's and XOR2's M2
shapes, so those nets are routed again with the tie nets and the new clock
and scan links. A grid point on a macro or its halo moves to the free site
nearest it, which draws its group off the plain grid.

Placed so on release 1.2's database, with nothing connected (the grid
trial, ``make -f eco/spare.mk spare-grid-trial``, measured by the spare cell
check), 6 columns and 8 rows left the south-east corner site 15.73 um from
the nearest group, over the limit, and 7 columns and 8 rows left the
farthest site 13.92 um away. The block therefore has 7 columns and 8 rows:
56 groups of 14 cells, 784 cells, against the 48 of the smallest grid. The
pitch is 17.03 um across and 19.41 um up.

Clocks and scan
~~~~~~~~~~~~~~~

Every spare flop is clocked from a nearby leaf below a clock gate that is
closed in idle, and is stitched into a scan chain of that clock. A flop with
a tied clock would count as ungated in the gated-flop check, would be
missing from the chains that scan shift and the floorplan check trace, and
would leave an unclocked register pin. The gate must be one that stops in
idle, so the idle figure does not change. Flops that the transmit gate
alone gates do not qualify, because the gated-flop check counts them as
ungated, and neither do the receive pipe's leaves, whose valid flops are
ungated and whose data gates open one cycle in seven in idle. A spare flop
clocked on ``pclk`` joins chain 7. The others are shared among chains 0 to
6 by count, so that the ``clk`` chains stay within 3 flops of each other,
and a later change may take one flop out of a ``clk`` chain and still pass
the floorplan check's limit of 4.

With 56 groups the 112 spare flops raise the gated share from 99.3914%
(7,839 of 7,887) to 99.3999% (7,951 of 7,999), within the 0.05 points that
release 1.3 allows. The metal-only ECO of release 1.3 (metal-18) puts four of them on
ungated clocks, the lost flag on ``clk`` and LOST and the two stages of the
``clk`` reset's synchronizer on ``pclk``, which must see every edge, and
the two reset copies below gates that pass every change of their reset
(specification, Clocked reset of the enables). That brings the share to
99.3499% (7,947 of 7,999), 0.0415 points below release 1.2's.

Count and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - spare database (run spare-4)
   * - grid
     - 7 columns, 8 rows, pitch 17.03 x 19.41 um (after the grid trial)
     - 7 x 8, each group round the free site nearest its grid point
   * - groups
     - 56
     - 56
   * - cells by master
     - 112 flops, NAND2, NOR2 and inverters each, 56 of each other cell
     - 112 SDFHx1, NAND2x1, NOR2x1 and INVx1 each; 56 XOR2x1, AOI22x1,
       OAI22x1, BUFx2, TIELOx1 and TIEHIx1 each; 784 in all, all RVT
   * - area of a group
     - about 1.8 um2 (6.6 um of row at the smallest drive that the flow
       allows)
     - 1.79 um2 (6.64 um of row)
   * - area of all groups
     - about 100 um2, 0.54% of the core
     - 100.4 um2, 0.54% of the core; standard-cell area 6,636.5 um2
       against release 1.2's 6,536.1
   * - farthest standard-cell site from a group
     - at most 15 um
     - 13.98 um, at 120.28, 156.19 um
   * - spare flops on ``clk`` and on ``pclk``
     - 112 in all
     - 106 on ``clk`` (15 14 17 17 14 14 15 on chains 0 to 6) and 6 on
       ``pclk`` (chain 7)

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database, the floorplan
database beside it and ``flow/config.mk``, prints one line for each check and
exits with 1 if any fails. ``scripts/clock_report.tcl`` reads a database
after the tree, with its extracted parasitics where they exist, at one
corner a session (``make -f flow/flow.mk clock-report`` runs SS and FF). It
measures the clock arrival at every port register, that is every register
that a port reaches or that reaches a port, leaving out clocks, resets and
the scan controls. The arrival of a register is taken midway between its
early and late arrival.

.. list-table::
   :header-rows: 1

   * - check
     - bound
   * - utilization at the floorplan
     - 54% +- 2
   * - height to width of die and core
     - 1.3 +- 1%
   * - macros
     - inside the core, halo of 2.16 um free of standard cells, orientation
       as in the table of macros
   * - pins
     - every port on its edge, the receive bus in the east 20% of its edge,
       pins on M1 to M7, every pin's layer and centre as in
       ``flow/pin_positions.tcl``
   * - routing layers
     - signals on M1 to M7, ``MAX_ROUTING_LAYER`` = M7, supply straps on M8
       and M9, no signal wire above M7
   * - scan flops
     - every flop a scan flop except the four reset synchronizer flops
   * - port register skew
     - every port register within 5% of its clock's period (44.6 ps for
       ``clk``) or 30 ps, whichever is larger, of the mean of its clock, at
       each corner
   * - insertion delay
     - at most 700 ps at any port register, at each corner
   * - scan chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
       ``clk`` and chain 7 on ``pclk`` alone, the ``clk`` chains within 4
       flops of each other, every scan flop on a chain, no chain ending on a
       synchronizer's first stage, and a first stage followed only by its
       own second stage
