Integration notes
=================

``fse_top`` is a hard block of 440.42 by 425.79 um on ASAP7. It holds twelve
placements of the ring tile ``fse_tile``, eight ``fakeram7_64x256`` SRAMs and
its own logic, routes signals on M1 to M7 and carries its power grid on M8
and M9. These notes are for the chip team that instances it. Ports and
registers are specified in :doc:`interface`, the function in :doc:`plan`.

Unless stated otherwise, figures come from ``make signoff`` on commit
5f546e2: the routed tile of run tile-19 and the routed top of run top-29,
which is built on tile-19's views. Both levels end SIGNOFF PASS there.
The project's own flat timing of the whole block passes (setup +26.5 ps at
SS, hold +3.1 ps at FF).

Views
-----

``make views`` builds the hand-off views of both levels into
``build/views/fse_tile`` and ``build/views/fse_top``. It depends on the final
stages of both flows (``tile-views`` and ``top-gds``), so from a clean checkout
it builds both levels first. A stage whose inputs have not changed is kept,
and on finished databases the target takes about 4 minutes on two threads.
The views are built files and are not committed. Each folder holds a README,
generated with the views, that names the database, run and commit they come
from and lists every figure that is an estimate.

===========================  ====================================  ====================================
view                         ``fse_tile``                          ``fse_top``
===========================  ====================================  ====================================
layout                       ``fse_tile.gds``                      ``fse_top.gds``, with the tile's cells
abstract                     ``fse_tile.lef``                      ``fse_top.lef``
timing model, SS, TT, FF     ``fse_tile_{SS,TT,FF}.lib``           ``fse_top_{SS,TT,FF}.lib``
netlist                      ``fse_tile.v``                        ``fse_top.v``
parasitics, SS and FF        ``fse_tile_{SS,FF}.spef``             ``fse_top_{SS,FF}.spef``
constraints by mode          ``fse_tile_{func,shift}.sdc``         ``fse_top_{func,shift}.sdc``
===========================  ====================================  ====================================

Notes on the views:

* Every timing model is written by ``write_timing_model`` in an OpenROAD
  session that loads one corner only. With several corners loaded the fast
  model took the slow delays and hid hold misses.
* The timing models describe the functional mode. The shift mode is timed
  from the netlist, the parasitics and ``*_shift.sdc``.
* The top's models are written with no load on the output ports, because
  ``write_timing_model`` adds its own load axis to the arrival. Its FF model
  gives each clock-to-output arc the earliest arrival, which the chip's hold
  check needs (up to 71.5 ps earlier than the latest, at ``cur_ready``). The
  SS and TT models keep the latest.
* The constraints are written by ``write_sdc`` from the routed database, so
  the reference register of the port budgets is named in them.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the
  same extraction.
* The tile's views are the tile flow's own, on which the top was built and
  signed off.
* The SRAM has no layout in the kit. It is an empty cell in the top's GDS and
  a black box in its netlist, and its timing is a typical model that the
  constraints derate by 10% either way at SS and FF. No port arc of the top
  passes through an SRAM.
* The arcs of ``scan_in[7:0]`` and ``scan_out[7:0]`` pass through the tiles
  and rest on the tile's timing model, so they are estimates.

The sessions that wrote the top's models read, with the clock pins
undriven, setup +26.5 ps and hold +12.9 ps at SS, setup +149.1 ps and hold
+13.4 ps at TT, and setup +204.6 ps and hold +8.0 ps at FF (top-29). At SS
and FF these equal the top's sign-off, with the clock pins driven. The read-back of
the written views in a fresh session was made on top-16 (setup +11.3 ps,
hold +11.8 ps at SS, equal to its sign-off) and was not repeated since.

Floorplan and pins
------------------

The tiles stand in two columns of six, rotor rings 0 to 5 on the west and
stator rings 6 to 11 on the east, around a central spine 170 um wide. The
stator column is the same tile mirrored about its y axis, so every tile's
pins face the spine. The gap rings 5 and 6 sit in the south row. The eight
SRAMs stand in two blocks of four on the spine's axis. Each bank's two SRAMs
are stacked a small gap apart, so that the upper SRAM's first read-data pin
keeps the M4 spacing to the lower SRAM's obstruction. A spine of 120 um left
channels of about 25 um beside the SRAM blocks, where the router could not
finish, which is why the spine is 170 um wide.

All signal pins lie on the south half of the block, at a pitch of 0.48 um on
the south edge and 1.28 um on the west edge:

==========  =====  ==============================================  ======================
edge        layer  pins, in order                                  span (um)
==========  =====  ==============================================  ======================
south       M5     ``cur_valid``, ``cur_ready``, ``cur_data``,      x = 166.7 to 273.7
                   ``scan_in``, ``scan_en``, ``test_mode``,
                   ``rst_n``, ``clk``, ``scan_out``,
                   ``res_valid``, ``res_ready``, ``res_data``
west        M6     ``hclk``, ``hresetn``, ``hsel``, ``hready``,     y = 10.1 to 135.6
                   ``hwrite``, ``htrans``, ``hsize``, ``hburst``,
                   ``hprot``, ``haddr``, ``hwdata``,
                   ``hreadyout``, ``hresp``, ``hrdata``
==========  =====  ==============================================  ======================

The AHB-Lite wires cross the rotor tiles on M6 to the spine, because the
block closes M2 to M5 west of the spine. VDD and VSS are pins on M9: straps
1.6 um wide, running north to south over the whole die, 43 of each rail on
a 10 um pitch.

Keep-out
~~~~~~~~

A 30 um square centred on the north edge over the spine (x = 205.2 to
235.2 um, y = 395.8 to 425.8 um) is kept for the chip's process and thermal
monitor. The block has no cell in it and no shape on M1 to M5. The top
abstract leaves the square open on M1 to M5, so the chip can place the
monitor there and route to it on those layers from the north edge.

Above M5 the block's power grid crosses the square: 18 M6 straps, 12 M7
straps and 6 M8 straps, with their vias, and 6 M9 straps that are supply pins.
The abstract obstructs M6 to M8 inside the square by those shapes alone, so
the chip may route M6 and M7 between the straps. ``make views`` checks the
written abstract against the rule and fails if the block has a cell or a
shape on M1 to M5 inside the square, or if the abstract obstructs those
layers there. The check failed as it should on a square moved over the rotor
column.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
In scan shift both run at 200 MHz. Every path between the two domains runs
through two-flop synchronizers or through data held stable across them.

The port budgets of the specification count from the mean clock arrival at
the block's registers, not from the clock pin:

============================  =========  =========  ===================================
ports                         input      output     clock
============================  =========  =========  ===================================
``cur_*``, ``res_*``          450 ps     400 ps     ``clk``
AHB-Lite                      1.2 ns     1.2 ns     ``hclk``
``scan_in``, ``scan_out``     1.0 ns     1.0 ns     ``clk`` (``hclk`` for chain 11), shift
============================  =========  =========  ===================================

Minimum input and output delays are 0. The constraints take as reference the
register nearest the mean arrival. The timing models carry that mean as the
insertion delay of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path`` both), so a chip tree that balances on them clocks
its own launching and capturing registers at the block's mean. The figures
below are measured from an undriven clock pin, as the models are written.
Sign-off drives the clock pins with ``BUFx4_ASAP7_75t_L`` and reads each
arrival later by that buffer's delay (mean at SS: clk 586.8 ps, hclk
293.9 ps, top-29 sign-off).

=======  ===========  ==============================  ===========  ==============================
corner   clk mean     clk port registers,             hclk mean    hclk port registers,
                      mean, earliest to latest                     mean, earliest to latest
=======  ===========  ==============================  ===========  ==============================
SS       574.4 ps     574.1, 543.6 to 617.1 ps        264.7 ps     266.8, 248.5 to 270.6 ps
TT       435.2 ps     431.5, 408.6 to 475.0 ps        211.8 ps     213.3, 200.3 to 216.2 ps
FF       356.3 ps     350.9, 332.6 to 394.6 ps        182.8 ps     184.0, 173.9 to 186.5 ps
=======  ===========  ==============================  ===========  ==============================

(top-29, sessions of ``make views`` in ``make signoff`` on commit 5f546e2.)
Seen from the clock pin at SS, a current word must therefore reach its pins
574.4 + 450 = 1024.4 ps after its launching edge reaches the clock pin, and
a result is valid at its pins 574.4 + 600 = 1174.4 ps after its launching
edge. The port registers of ``clk`` lie within 50 ps of the mean at every
corner: at top-29's sign-off the farthest is ``g_bank[2].u_bank.delay_a[27]``,
42.7, 39.8 and 38.4 ps after it at SS, TT and FF. Those of ``hclk`` lie
within 16.1 ps.

Inside the block, each tile's port budgets count from the mean clock
arrival at its own registers and assume the top's registers within the
windows of the tile's SDC: the tile's mean -15 to +15 ps from the top's at
SS and -10 to +30 ps at FF. The flow sets the twelve offsets on the
extraction of its last route, and ``scripts/tile_window.sh`` checks them
on the sign-off runs' netlists and parasitics in ``make signoff``:
the tiles stand at -2.9 to +11.0 ps at SS and -2.4 to +13.2 ps at FF (top-29). The chip's clock does not enter these
figures, since the tiles and the top's registers hang on the same ``clk``
pin.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous and active low, each with its own
two-flop synchronizers inside. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, with both
clocks running, so that each reset is also seen in the other domain.

* ``rst_n`` alone resets the engine. The streams accept nothing while it is
  asserted and for the synchronizer's cycles after it rises. A current word in
  the first cycle after it rises is not taken, and an AHB-Lite access whose
  address phase is sampled at the first ``hclk`` edge after ``rst_n`` rises is
  answered with ERROR unless it is an ID read. The mesh is undefined afterwards, and software runs
  INIT.
* ``hresetn`` alone resets the AHB-Lite port and both ends of the register
  crossing. The engine and the streams run on. A transfer in the first cycle
  after ``hresetn`` rises is captured, held with ``hreadyout`` low until the
  port's synchronized reset ends, and then performed.
* Every ``clk``-domain access is answered with ERROR until the ``hclk`` end
  sees the ``clk`` end out of reset, so ``clk`` must run while either reset
  is released. The ID register answers in one cycle throughout, except a
  transfer held after ``hresetn`` rises.

Reads of a tile's configuration (TILE) take one ``clk`` cycle more than reads
of other ``clk``-domain registers, because each tile column's read data is
registered beside its tiles. :doc:`interface` gives the outcome of every
request that meets a reset or another request.

Scan
----

There are twelve chains, ``scan_in[i]`` to ``scan_out[i]``, each in one clock
domain. Chains 0 to 3 run through the rotor tiles from ring 0 to ring 5, and
chains 4 to 7 through the stator tiles from ring 11 down to ring 6, so that
both leave their column at its south tile next to the ``scan_out`` pins.
Chains 8 to 10 take the top's ``clk`` flops and chain 11 its ``hclk`` flops.

=======  ======  =================================  ======  ==================
chains   clock   contents                           flops   output
=======  ======  =================================  ======  ==================
0 to 3   clk     rotor tiles, four chains a tile    5,922   not inverted
                                                    or
                                                    5,928
4 to 7   clk     stator tiles, four chains a tile   5,922   not inverted
                                                    or
                                                    5,928
8, 9     clk     top flops                          2,082   not inverted
10       clk     top flops                          2,083   inverted
11       hclk    AHB-Lite port flops                108     not inverted
=======  ======  =================================  ======  ==================

(Lengths from the scan shift simulation of top-29 in ``make signoff``.) The ASAP7 scan flop has only an
inverting output, so data inverts at every flop, and the last column gives
the sense of a whole chain.

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
200 MHz or slower. ``test_mode`` opens every clock gate. The scan ports are
timed with 1.0 ns budgets in the shift mode. The scan shift simulation of
the routed top passes a random pattern through all twelve chains at their
full length. In functional operation both test inputs are held low. After
``test_mode`` has been high, software asserts ``rst_n``, runs INIT and writes
the whole configuration again.

Power
-----

VDD and VSS come from bumps on an 11 by 10 grid at a 40 um pitch, VDD and
VSS alternating in a checkerboard. Each bump feeds the M9 straps of its rail
under its 16 um pad. The static IR-drop limit of 2% per rail is shared as
0.5% inside a tile and 1.5% in the top, since the two drops add.

==========================  ===========  =================================  =========
figure                      limit        measured                           run
==========================  ===========  =================================  =========
IR drop in a tile           0.5%         0.080% VDD, 0.089% VSS             tile-19
IR drop in the top          1.5%         1.371% VDD, 0.784% VSS             top-29
power at TT, workload test               83.57 mW in all                    top-29
tile power at TT                         2.731 mW each                      tile-19
==========================  ===========  =================================  =========

The power is the top-29 sign-off's analysis of the routed netlist with its
extracted parasitics, at TT in the functional mode, on the activity of the
bench's sustained workload test with ``clk`` at 1.0 GHz. The analysis takes
each cell's power from its Liberty and adds to every macro instance a stated
figure from the top's sign-off configuration: 2.8 mW a tile, which lies
above the tile's own sign-off figure (2.731 mW in tile-19), and the
specification's 2.5 mW an SRAM.

==================================  ============  ================================  ===============
part                                TT power      source                            kind
==================================  ============  ================================  ===============
twelve tiles, stated                33.60 mW      12 x 2.8 mW                       stated estimate
eight SRAMs, stated                 20.00 mW      8 x 2.5 mW, the specification's   stated estimate
tiles and SRAMs, from their models  22.60 mW      top-29 sign-off, not split        estimate
tiles and SRAMs in all              76.20 mW      top-29 sign-off                   estimate
top's own clock                     3.18 mW       top-29 sign-off                   measured
top's own registers                 1.51 mW       top-29 sign-off                   measured
top's own logic                     2.67 mW       top-29 sign-off                   measured
top's own logic in all              7.36 mW       top-29 sign-off                   measured
pads                                not recorded  the top holds no pad cell
total                               83.57 mW      top-29 sign-off (83.5666 mW)      estimate
==================================  ============  ================================  ===============

The parts are rounded to 0.01 mW and add up to 83.56 mW. The total rests on
the stated figures and on the SRAM's typical-only model, so it is an
estimate, and so are the IR-drop figures of the top.

No committed record holds the power of each instance, so the 22.60 mW that
the analysis finds in the tiles and SRAMs beyond their stated figures is not
split between them. The tile's Liberty is a timing model written by
``write_timing_model`` and holds no power tables. The SRAM's Liberty
(``fakeram7_64x256`` of the ASAP7 platform) gives its clock pin 1.345 pJ an
edge and the cell 128.9 uW of leakage. The banks do not gate the SRAM clock,
so at 1.0 GHz an SRAM draws 2.69 mW of clock and 0.129 mW of leakage,
2.819 mW in all, and the eight draw 22.55 mW. That is within 0.05 mW of the
whole 22.60 mW. If the remainder is indeed the SRAMs', each SRAM counts
about 5.32 mW (42.55 mW for the eight), its model's power and the
specification's 2.5 mW together, and the top's power and IR drop are
pessimistic by about 22.55 mW of SRAM power. This split is worked out from
the Liberty and is not a report figure. The power of each instance from a
sign-off run of the top would settle it.

Performance
-----------

The bench's workload test measures a substep of 147 cycles (limit 150) and a
step of six substeps of 888 cycles (limit 1000) at the ports
(``FIGURE substep_cycles`` and ``step_cycles``), in the top-26 sign-off run
of ``make signoff`` on commit 6a028f1; the RTL is that of every run since commit 7fb5506.

Slice placement script
----------------------

The flux, curl and update registers of the tile are placed in bit slices by
``slice_place`` in ``flow/common/slices.tcl``. It runs in the tile's global
placement stage, after a first wirelength-driven global placement has given
each bus its place and before the timing-driven one places the logic around
the buses.

Its input is ``TILE_SLICES`` in ``flow/tile.mk``, one brace group per bus:

* a Tcl glob that matches the bus's registers, whose bit index is the last
  ``[n]`` of the name (synthesis names a register that drives a module output
  after that output, such as ``u_flux.curl`` and ``u_update.a_out``);
* for a bus that drives output pins, the port bus and the port bit of the
  register's bit 0 (``tout_data 0``, ``tout_data 64``, ``tout_data 111``).

Each bus becomes one column of flops at the median x of its registers from
the first placement. The buses without a port share bit slices: bit k of every
such bus stands in the same band of rows, bit 0 to the south, and the widest
bus spans the core. A bus with a port stands each bit in the row nearest its
pin. The flops are placed FIRM, so that timing repair and legalization leave
them in place, and each keeps its site as the properties ``fse_slice_x`` and
``fse_slice_y``.

The rule is that every slice register lies within 1 um of its site after
routing, in port bit order. ``scripts/check_slices.py`` checks it on the routed
tile (``--odb``, by default ``build/tile/6_final.odb``) and fails on a register
more than 1 um off its site or a bus out of order. With ``--self-test`` it
moves one register 1.2 um and must fail. On tile-19 it passes with 369
registers in 9 buses, every one on its site (0.000 um).

Bring-up sequence
-----------------

1. Start ``clk`` and ``hclk``, hold ``scan_en`` and ``test_mode`` low, and
   assert both resets for at least their minimum widths.
2. Release both resets and wait until ID and a ``clk``-domain register read
   without ERROR.
3. Write each tile's ring constants, flags, masks and area weight, and the
   B-H table once for all tiles through BCAST.
4. Write the winding table, SLOT_RINGS, PSI_SHIFT, TORQUE_SHIFT and SUBSTEPS.
5. Write CTRL.INIT and wait for STATUS.IDLE. Adjust single cells through the
   mesh window if needed.
6. Set CTRL.RUN. Each current word then starts one step.

To change the configuration while running, set CTRL.HOLD, wait for
STATUS.HOLD_ACTIVE, write the new values and clear HOLD.

What was run
------------

* ``make signoff`` on commit 708f8a1 in a copy of top-29's build folder,
  with the faster tile trim, which wrote the same database: every flow
  stage kept its output, and the sign-off runs and own checks gave the
  figures of the run below.
* ``make signoff`` on commit 5f546e2 (runs tile-19 and top-29), in a copy
  of top-28's build folder: the stages of the tile and of the top through
  the third ECO's route were kept by their content stamps, and the tile
  trim and the later stages were laid out. ``signoff run`` ended SIGNOFF
  PASS on both levels, ``make views`` built every view of both levels, and
  every own check passed except the boundary comparison, which stands in
  the pending list.
* ``make signoff`` from an empty build folder on commit 3bcd2b8 (runs
  tile-19 and top-28): both levels were built from the RTL to GDS, and
  ``make signoff`` on commit b12294f in the same folder ended SIGNOFF PASS
  on both levels (``runs/top-28.rst``).
* ``SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of commit dfe2b13
  with an empty build folder (release 1.1): both levels were rebuilt from
  the RTL with the netlists and extractions of tile-12 and top-19,
  ``signoff run --release`` ended SIGNOFF PASS on both levels, ``make
  views`` built every view of both levels, and every own check passed.
* ``make signoff`` on commit 46297fc with the views naming run top-19,
  with the build folder of tile-12 and top-19: every flow stage kept its
  output, ``signoff run`` ended SIGNOFF PASS on both levels, ``make views``
  built every view of both levels, and every own check passed, flat timing
  among them.
* ``SIGNOFF_RELEASE=1 make signoff`` in a clean working tree of commit
  b3dcbaf (release 1.0), with the build folder of tile-12 and top-18: every
  flow stage kept its output, ``signoff run --release`` ended SIGNOFF PASS
  on both levels, ``make views`` built every view of both levels, and every
  own check passed except flat timing, which top-19 mends.
* The keep-out check with its failing case, and the slice check on
  tile-12, again on the routed tile.
* The read-back of the views described above, on top-16.

What was not run:

* No chip-level tool has placed ``fse_top`` from these views, and the top's
  timing models were not compared with flat timing of the whole block.
* The hand-off GDS was not checked beyond the top's sign-off run, whose DRC
  covered 387 of the die's 1,935 windows. The SRAM cells in it are empty.
