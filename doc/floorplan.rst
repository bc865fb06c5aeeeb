Oxalis-PCU floorplan, clocking and power
========================================

The block is a 5:1 rectangle between the particle cache to the north and the
integration unit to the south. Both neighbors abut, so the position port
enters on the north edge, the force port leaves on the south edge, and the
register port, clocks, resets and test pins enter at the west end. Signals
use M1 to M7, and M8 and M9 carry power alone.

Outline
-------

The outline is sized from the synthesized netlist at 54% utilization, counting
standard cells and macros over the core area. The core keeps four rows (1.08 um)
of margin inside the die on every side.

=========================  ==============  =====================================
item                       value           source
=========================  ==============  =====================================
standard cell area         8,655 um2       synthesis with scan flops, run r05
macro area                 3,230 um2       eight macros
core                       336.64 x 65.61  53.8%, 5:1 die
die                        338.85 x 67.77  core plus margins
rows                       243             0.27 um each
=========================  ==============  =====================================

The outline script (``flow/outline.tcl``) solves for the die height from the
target area and the aspect ratio, then rounds the core to whole rows and sites.
The outline is fixed when the RTL is frozen.

Macros
------

The four north macros stand in two pairs, table A and the home buffer east of
pipe A's strip, the neighbor buffer and table B west of pipe B's strip. Each
table's pins face its pipe, and the buffers' pins face the center, where the
position pins, the loader and the stream are. The four banks stand on the
south edge between the north pairs, banks 0 and 1 facing east and banks 2 and
3 facing west, toward the scatter and the drain. A 42 um buffer and a 33.6 um
bank do not fit one above the other in a 65 um core, so they never share an x
range.

Every pin edge faces a channel of 8.64 um of rows for the unit's port
registers and hold buffers. A table and its buffer nearly abut (0.43 um),
since no pins face each other there. Macro origins lie on the site grid in x
and on the 48 nm M4 pin grid in y.

The first arrangement put all four north macros together at the center
(run r04). The block's widest cut then had only M6 free over 42 um of its
65 um height, and global routing overflowed on about 700 edges there, most of
them over the home buffer and table A. Moving the pairs out beside the pipes
leaves the center cut open on every layer.

Placement fences
----------------

Each unit is fenced in one rectangle whose rows hold its cells at a density
of 0.55. The strips run across the full core height, growing from the ends.
Global placement aims at a density of 0.60: at 0.66 the compactor's cells
packed the south of its fence, and after the tree and its repair the fence's
east end held cells on 0.99 of its area in 5 um bins (run Q1), against 0.84
at 0.60 (run Q2).

============  .. list-table::
   :header-rows: 1

   * - pins, in order of rising x or y
     - edge, layer
     - first (um)
     - pitch (um)
     - last (um)
   * - ``pos_data[0:63]``, ``pos_valid``, ``pos_ready``
     - north, M5
     - x 119.532
     - 0.288 (6 tracks)
     - x 138.252
   * - ``force_data[0:71]``, ``force_valid``, ``force_ready``
     - south, M5
     - x 158.748
     - 0.336 (7 tracks)
     - x 183.276
   * - ``scan_out[0:23]``, ``scan_in[0:23]``, ``scan_en``, ``test_mode``,
       ``rst_core_n``, ``clk_core``, ``clk_reg``, ``rst_reg_n``, ``reg_req``,
       ``reg_write``, ``reg_ack``, ``reg_addr[0:11]``, ``reg_wdata[0:31]``,
       ``reg_rdata[0:31]``
     - west, M4
     - y 14.316
     - 0.384 (8 tracks)
     - y 65.004

We chose the spans from the data flow:

- The loader's input register takes all 64 bits of ``pos_data`` and writes
  both buffers, whose pins face the channel between them (the home buffer's
  at x = 116.8 um, the neighbor buffer's at 225.3 um). The compactor's fence
  holds the middle 60 um of that channel at the north edge (141.0 to
  201.0 um), and the loader settles in the 24 um between the home buffer and
  the fence. The position bus is centered in that gap, which leaves about
  2.7 um clear at either end. The pin placer of earlier runs chose the same
  stretch for 60 of the 64 bits, out of order (117.8 to 140.8 um in run V1).
- The drain reads all four banks, whose pins face the 40.5 um channel
  between banks 1 and 2 (150.8 to 191.3 um), so the force bus is centered
  on that channel. The drain itself settles east of bank 3 (median
  x = 238 um in run X1), where the south band still has room once the banks'
  logic and the scatter fill the channel. Its 73 output registers spread
  from 173.9 to 253.1 um, up to 70 um from their pins.

  We keep the force bus on the channel. ``force_valid`` is gated by the
  core's synchronized reset, whose register stands at the center of the
  core, and in sign-off X1C that path has the least output slack of the
  block, +15.0 ps at SS. The farthest data bit keeps +75.4 ps
  (``force_data[32]``), so the spread registers cost the data no budget.
  Moving the bus 60 um east would take the reset path further from its
  source for no gain on the data. The drain's long nets to its output
  registers are held below the capacitance limit by the post-route stage.
- ``clk_core`` enters at the height of the trunk, the middle of the core
  (y = 33.9 um), so the feed runs straight east. In run V1 the pin placer
  put it at y = 66.3 um, above the trunk. The scan ports take the edge below
  it, since their chains start and end all along the block and their
  wires are timed only in shift mode at 10 ns. The register port, its clock
  and its reset take the edge above it, beside the configuration strip.

The pitches are whole numbers of tracks, so every pin center lies on a track
of its layer. Six M5 tracks between position pins leave five free tracks for
the wires that leave each pin downward. Eight M4 tracks on the west edge
spread the 133 pins over 51 um of the 65.6 um core height.

Clocking
--------

``clk_core`` enters at the west end and feeds a trunk of our own, placed by
``flow/clock_trunk.tcl`` before the tree builder runs. The trunk runs along
the middle of the core height to the center of the block and splits three
times along the length, so that each of eight slices is fed through the
same length of trunk. A repeater every 42 um on the feed and between the
center and each half keeps each trunk wire short; in run N, without them,
the routed feed reached the center at 204 ps of slew and the west half 27 ps
after the east half. A split point that would stand on a macro moves
sideways to the nearest free row, and the trunk cells are legalized once
and then held in place. Each slice has two taps
at the mean height of its sinks, one for the clock gates and one for the free
registers. The free registers' tap is followed by a delay cell and a buffer,
which stand for the clock gate and the first tree level of a gated register.
The tree builder then builds the tree below every tap and every clock gate.
The trunk nets carry a double width and spacing rule, and the nets below the
taps take the default rule.

The tree builder moves each clock gate to the root of the tree that it builds
below it, among the gate's registers, after the trunk has given the gate the
tap of the slice where placement left it. In run P2 two scatter gates 211 um
apart so shared one 56 fF net from a tap at x = 89 um, and the gate a12 came
150 ps late. ``flow/cts_pre.tcl`` therefore puts every gate among its
registers before the trunk is built, and copies a gate whose registers span
more than 60 um along the block: its registers are cut into runs of at most
60 um, each with a copy of the gate (ten gates in run Q1, among them the
scatter's b11, b12 and east gates and the drain's entry gates). In run Q1,
before repair, 434 endpoints missed setup after the tree, against 663 in run
P2, and hold repair after the tree took 1,831 buffers, against 2,822.

The tree builder places each leaf buffer at a branch point of its own tree,
not among the registers that it drives: in run Q3H 147 leaf buffers stood more
than 5 um from the middle of their registers, up to 36 um, and two leaves of
the scatter's gate b13 each stood beside the other's registers, which gave 93
ps of clock slew at TT against 60 ps. ``flow/clock_leaves.tcl`` moves each
leaf buffer that stands more than 8 um from the middle of its registers to
that point, before the branches are balanced (62 leaves in run R1). The
move mended the 93 ps leaves, but a leaf moved away from its branch point
takes a longer input wire, and the balance evens only whole branches: in run
R1 the register clock arrivals spread over 128.6 ps against 66.0 ps in run
Q3H, and 28 of 151 port registers left their window (sign-off R1G).
The post-route stage's clock repair (``flow/clock_repair.tcl``) mends this on
the extracted routed database: it splits clock nets whose loads see long
wires among copies of their driver, makes the delay cell of a late free tap
smaller, and keeps useful skew off the port registers. In run T1 the port
registers came within 22.2 ps of the mean and all registers within 78.1 ps
of each other (``make clock-report``).

The tree builder balances the registers below one gate or tap, but not the
gates and taps against each other: in run P1 their mean arrivals spread over
163 ps at SS after the tree. ``flow/clock_balance.tcl`` therefore treats each
clock gate and each free tap as a branch, measures it at its registers, and
adds BUFx2 buffers at its root, one a round, until it reaches the latest
branch's mean at both corners. Buffers scale from FF to SS as the tree's own
buffers do, while delay cells take about 2.5 times as long at SS as at FF:
balanced with HB cells at SS, branches stayed up to 58 ps apart at FF.

The scan chains are stitched by placement before the tree exists. After the
tree, ``flow/scan_order.tcl`` makes the ``clk_core`` chains again from whole
clock leaves, taken from west to east, and keeps each leaf's registers
together, so that most scan links join registers with a common clock path.
In run P1 this cut the links between leaves from 5,932 to 900 and the hold
misses on scan inputs at FF from -20.4 ns to -2.8 ns of total slack, before
repair. The scan ports are buffered beside their pins in the same step. These
steps and the repair after the tree run in a session of their own
(``flow/tree_post.tcl``) on the written tree database.

The SRAM clock pins are taken off the clock net before the tree is built and
joined afterwards, each through a buffer of its own beside the pin, to the
net that feeds the nearest ungated register leaf, so that the macros are
clocked with the registers that talk to them. Runs P1, P2, Q1 and Q2 hung
the pins on the leaf itself, and the pins' wires loaded the leaves: on run
Q1's tree two of them gave their registers 107 and 80 ps of clock slew at SS. A table's address comes from
gated pipeline registers that are clocked about 100 ps later than that leaf,
while its read data has several hundred ps to spare, so buffers are put in
front of a table's clock pin, one at a time, while its inputs miss and its
outputs keep at least 150 ps more slack than its inputs. ``clk_reg`` gets a small tree of
its own. After the tree, the SDC is read again, so that the port delays count
from the mean clock arrival at the port registers.

Timing budget
-------------

At SS, 0.63 V and 100 C a ``clk_core`` cycle of 888.9 ps loses 27 ps of
setup uncertainty and 5% of derate, which leaves about 720 ps for
clock-to-output, logic, wire and setup. Placed timing must lie within 5% of the
period (44 ps) before routing starts. Hold is met at FF with 8 ps of
uncertainty, and the flow repairs it with a 10 ps margin. The macros have a
typical view only, so their delays are derated by 10% either way.

Routing and closing
-------------------

Global routing reduces M2, M3 and M4 by 30%, 20% and 15% and the layers above
by 5% (``flow/grt_pre.tcl``), and then repairs slew, setup and hold on the
global routes' parasitics, with incremental routes after each repair. At a
flat 5%, M2 to M4 carried 30 to 38% of their tracks and M7 3%, and detailed
routing of run P1 needed about three hours, its last iterations on a few
tiles at the compactor's east end; with the reductions run Q1 routed to no
violations in eight iterations and 30 minutes. After the step's own repair,
``flow/grt_hold.tcl`` takes out each hold cell that sits on a failing setup
path and repairs hold again on pins whose setup slack can carry a delay cell
(run Q3H: setup -72.6 to -41.5 ps at global routing, hold at its margin). Without that repair, run I missed by
280 ps at global routing on the reset tree, whose long wires placement had
estimated met.

Hold repair after the tree and after routing stops on a few endpoints
(RSZ-0064): a scan input whose driver also feeds a setup-critical path, and a
table address whose short path joins the adder path two gates before the pin.
``flow/hold_fix.tcl`` walks each such hold path back from its endpoint and puts
a delay cell in front of the first input pin whose setup slack can carry it.

``make eco`` (``flow/eco.tcl``) is the post-route stage, run in four rounds
and followed by a flavour pass.
Each round extracts the routed database in a session of its own, reads the
constraints again on the extracted clock arrivals (the port budgets count
from the register nearest the mean arrival, which the written SDC of the
route stage had frozen), and reads setup, hold, slew and capacitance at both
corners. Repairs keep the routed wires wherever they can:

- The clock comes first (``flow/clock_repair.tcl``). Port registers that an
  earlier round delayed for useful skew take their clock from the buffer's
  input again. A clock net whose loads see more than 100 ps of slew at SS
  (buffer inputs) or 55 ps (register clock pins) is halved across the longer
  side of its loads' box, and each half gets a copy of the driver at its
  middle, fed from the driver's own input, so no level is added. A free tap
  whose registers come more than 10 ps after the mean of all ``clk_core``
  registers gets the next smaller delay cell behind it. The SDC is then read
  again, so that the port budgets count from the new mean.
- Slew is repaired by sizing the driver of each net over 256 ps, the flow's
  80% aim below the 320 ps limit, to the next size up of the same function
  and flavour, which leaves the net's extracted wire as it is
  (``flow/slew_fix.tcl``). A net still over the 320 ps limit at the largest
  size, such as the compactor's 100 um home-record nets on OA21x2 cells or
  the test_mode pin's 166 um net, gets a buffer halfway along it, if its
  driver has 100 ps of setup slack, or 40 ps where the net has one or two
  loads. A round also runs when the only miss is a pin over the aim.
- Capacitance is held 10% below each driver's Liberty limit in the same way,
  by sizing, and by a buffer halfway along the net where the driver is at its
  largest size. The limits are read from the Liberty files. The timer's own
  count of capacitance misses compares within about a femtofarad, and it
  passed run X1's ``u_drain/_1947_/Y`` (an AOI21x1 driving 66 um of wire to
  ``force_data[28]``'s register) at 23.13 fF against 23.04 fF, which
  sign-off X1C failed. The rounds and the recovery count misses against the
  Liberty limits instead.
- A clock gate whose enable keeps less than 20 ps takes its clock through a
  buffer first, on the extracted wires, when every register below it
  launches with slack to spare and none of them is a port register. Such an
  enable path starts at a register below another gate and ends at the root
  of its own gate's tree (on the scatter's b13 gate in run X1 it started
  192 ps late against its end). Each gate takes one buffer a round, since a
  second one in the same session stopped the hold repair (EST-0104).
- Setup is repaired to 10 ps by sizing, flavour and pin swaps alone. A
  register that keeps less than 20 ps, and whose own outputs have slack to
  spare, takes its clock through one or two buffers in front of its clock pin
  (``flow/useful_skew.tcl``). Port registers are left out, since their
  clocks must stay near the mean.
- Hold is repaired to 2 ps. Scan enable is held in each sign-off mode, so
  its paths get no hold repair.
- The last round repairs hold to 4 ps, above the recovery's goal of
  3.0 ps (run V1's closed figure), because the recovery keeps the closed
  database's worst slack and no more. A last round that sized for 20 or
  30 ps of setup came out at +12.00 and +8.41 ps after the reroute, against
  +12.27 ps before it, and was rejected (trials Z1E5 and Z1E6).
- A buffer that splits a port's net leaves the port on its output net, so the
  two nets swap names and the port's net keeps the port's name; otherwise the
  written netlist closes a loop through the buffer (run R1G).

Only new and changed cells are legalized, only the nets whose pins were
added, removed or moved lose their wires, and those are routed again globally
and in detail. A flavour swap keeps the cell's footprint and pins, so it
costs no net its wires.

The main route cuts wires at the edges of its first-pass workers and stores
each cut as a wire end without extension. Where such an end lies on a pin,
incremental routing makes the pin a terminal of the worker that holds the
end, and a worker whose box misses the pin's access points stops the router
(DRT-1231, on compactor scan-enable pins in runs R1, S2, R2, T2 and U1). The
nets with such an end on one of their own pins therefore lose their wires
before each detailed route. Should the router still stop, the wires of every
net on the stopped cell and on the cells beside it are removed and routing
starts again, and after four stops every signal wire is removed and the block
is routed again in detail along the kept global routes.

The router holds the clock nets to their non-default rule's double spacing,
while sign-off holds them to the LEF's, so its own report lists markers that
sign-off's routing check does not find: 71 on run R1G, and 164 on run S2 (99
of them between a clock net and its neighbor), both passed by sign-off's
routing check. Routing the marked nets again, or the whole block along the
same global routes, gave run S2 the same 164 markers and took setup from
+6.1 to -37.6 ps. The router's count is therefore logged and left to
sign-off. A round replaces the routed database only when setup and hold end
no worse and no slew or capacitance miss is added. The routed original stays
beside it as ``5_route_pre_eco.odb``.

A round that repairs the clock may give setup or hold back for the next
round to repair, but only before the last round. Such a round leaves a note,
which a later round clears when its own result passes the check or the
database meets setup, hold, slew and capacitance. The last round judges
every change it makes, and the stage stops with FLW-0934 rather than end on
a noted round whose database misses.

The flavour pass (``flow/eco_flavour.tcl``) follows the last round. The
rounds judge their sizing on placement estimates of the changed nets, and
the reroute can then move a path by 20 ps (run Y1, round 3). A flavour swap
keeps the cell's footprint and every wire, so the pass works on extracted
parasitics throughout. Cells on the setup paths below 20 ps at SS go one
flavour faster (RVT to LVT, LVT to SLVT), a batch at a time, for as long as
setup WNS rises. Cells on the hold paths below 4 ps at FF then go one
flavour slower where every setup path that they touch keeps 35 ps. The aims
lie above the recovery's goals of 16.8 ps and 3.0 ps. Registers, clock gates and the clock network keep their
flavour, so no clock arrival moves. Cells on port paths may only go faster:
the flow's SDC leaves ``test_mode`` free, so the reset's bypass multiplexer
puts the whole reset tree on a port path from ``rst_core_n``, and on run
Z1's routed database the worst setup path ran through it. The database is
extracted again in a session of its own and replaces ``5_route.odb`` only
when no figure ends worse. On run Z1's routed database, before any round,
the pass alone took setup from -59.70 to -11.40 ps and hold from -5.06 to
+1.25 ps with 335 swaps in 276 s (trial Z1F). The path left at -11.40 ps
was SLVT throughout.

Earlier forms of the stage failed. Routing every signal net again moved
every path (run Q1: -96.3 to -146.7 ps). Repair with ``repair_design`` on
placement estimates put buffers beside the drivers of the scatter's long
lane-select nets, which came out slower once routed (trial E1 on run Q3H:
-54.6 to -203.2 ps). Estimating the changed nets from a new global route
stopped the resizer (RSZ-0074, a route that reached three of four pins,
trial E2).

``make final`` writes the closed database. ``make recover`` then swaps cells
with slack to spare to a slower flavour on a copy of it
(``flow/vt_recover.tcl``, in ``build/recovered``), and the final report
writes the recovered database's netlist, parasitics, IR report and GDS.
Registers, the clock network and the cells on port paths keep their
flavour, so the clock arrivals and the port budgets that count from them
stay as closed (run record r14, section Leakage recovery on run V1).
Setup and hold may end no worse than the closed database's worst figures,
each batch of swaps is judged on a full timing search, and slew and
capacitance may end no worse than they started. The flavours' LEF views
differ only in their threshold layers, yet on run Q3H the swapped database's
wires came out changed in the written DEF, and sign-off found 23,583 M2
minimum-area violations, 4,047 M3 corner-spacing violations and 7 wires
missing from the GDS. The cause was an extraction in the recovery's own
session before the database was written: OpenRCX re-encodes the wires that
it extracts. The recovery therefore reads parasitics extracted in a session
of its own.

Power grid
----------

==========  ============  ==========  =========================================
layer       width (um)    pitch (um)  role
==========  ============  ==========  =========================================
M1, M2      0.018         0.54        rails along the rows
M5          0.12          5.4         straps over the core
M5          0.12          2.16        straps over every macro
M6          0.288         5.4         straps
M7          0.544         10.8        straps
M8          1.6           6.4         mesh
M9          1.6           6.4         mesh and the block's supply pins
==========  ============  ==========  =========================================

The M5 straps cross every macro's M4 supply pins, and the macro's current
climbs through them to M6. At the core's pitch one VDD strap crossed each bank,
and sign-off Q3HV found 22.3 mV (3.18%) at bank 3, against 13.5 mV at the worst
standard cell. The macro grid therefore adds M5 straps at a 2.16 um pitch over
every macro, four of each net over a bank; run Q3H's database with this grid
dropped 16.1 mV (2.30%) on VDD. The vias between M6 and M7
and between M8 and M9 are given a cut pitch of their own (0.078 and 0.114 um),
since the default via arrays break the kit's spacing rules.

The static drop is analyzed with the chip's bump array as the source. The
micro-bumps have a 40 um pitch in a checkerboard of VDD and VSS, and two rows
cross the block at y = 13 and 53 um, so each rail has a bump every 80 um along
a row, the rows offset by 40 um. Each 16 um pad covers two or three M9 straps
of its net and feeds each at three points 6 um apart. M8 and M9 carry no
signals, so their straps cover half of each layer: at a 20 um pitch the two
layers spread each bump's current with about 2.7 ohm, and run N dropped 5.1%
on VDD and 8.5% on VSS. The macros are taken at 2.0 mW for each 256x64
buffer, 1.2 mW for each 256x32 table and 2.5 mW for each bank.

Integration
-----------

- The block is placed 64 times. Its north edge abuts the particle cache and
  its south edge the integration unit, so the position and force ports carry
  360 ps of budget on each side of the boundary.
- Every port is registered beside its pins. ``pos_ready``, ``force_valid`` and
  ``reg_ack`` come from flops and are gated by the synchronized reset of
  their domain.
- The static drop limit of 3% per rail is for this block alone. At the chip
  level the drops of the chip's grid and the block's grid add, so the chip's
  share must leave the block's figure free.
- The hand-off views are the GDS, the LEF abstract, Liberty views for each
  corner, the netlist, the SPEF and the SDC of each mode.
