Integration notes
=================

These notes are for the chip team that instances ``fse_top``. Ports and
registers are in :doc:`interface`, the block's function in :doc:`plan`.

Views
-----

``make tile-views`` builds the tile from a clean checkout through its GDS
and its three timing views, and ``make top-gds`` then builds the top on
them. Both levels end with SLVT swaps on the routed database (the tile's
``5_4_eco`` and the top's ``5_3_swap`` stages): LVT cells on paths short of
a setup target become their SLVT twins, which have the same outline and
pins, where every hold path through them keeps the flow's hold margin, so
the routed wires stay. An ECO round that edits and reroutes the routed
top, ``make top-eco TOP_ECO_FROM=<first build> TOP_BUILD=<second build>``
and then ``make -o top-route top-gds TOP_BUILD=<second build>``, stays in
the flow from top-12 but was not used for the current hand-off database.
The hand-off views lie under ``build/``:

================================  ============================================
view                              files
================================  ============================================
layout                            ``build/top/6_final.gds``, ``build/tile/6_final.gds``
abstract                          ``build/tile/fse_tile.lef``; the top has no
                                  abstract of its own yet
timing models                     ``build/tile/fse_tile_{slow,typ,fast}.lib``
netlists                          ``build/top/6_final.v``, ``build/tile/6_final.v``
parasitics                        ``build/top/6_final.spef``, ``build/tile/6_final.spef``
constraints                       ``constraints/fse_top.sdc``, ``constraints/fse_tile.sdc``
================================  ============================================

The top's GDS holds the tile's cells as instances. The SRAMs are the kit's
``fakeram7_64x256`` abstracts and carry no drawn memory array, so their
timing and power figures are estimates.

Floorplan and pins
------------------

The block is 440.42 um wide and 425.79 um tall. The tiles stand in two
columns of six around a central spine 170 um wide, and the stator column is
the same tile mirrored about its y axis. The eight SRAMs stand in two
blocks of four on the spine's axis, about 66 um wide, which leaves
channels of about 50 um on either side for the top's logic and its wiring
to the tiles. A spine of 120 um left channels of 25 um, and the router
could not finish there (top-11, top-12). A 30 um square centred on the north edge
over the spine is kept free of cells and of routing on M1 to M5 for the
chip's process and thermal monitor. The chip may route M6 and above over it.

The current and result streams, ``clk``, ``rst_n`` and the scan pins are on
the south edge beside the spine. The AHB-Lite pins, ``hclk`` and
``hresetn`` are on the south half of the west edge, on M6 and M7. Their
wires cross the rotor tiles on M6, since the block closes M2 to M5 west of
the spine. The block
routes signals on M1 to M7, and M8 and M9 carry its power grid.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. In scan shift both run at 200 MHz. The port budgets of the
requirements (450 ps input and 400 ps output delay on the streams, 1.2 ns
each way on AHB-Lite) count from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's clock tree must therefore
deliver its own launching and capturing registers at that mean arrival,
which the block's Liberty and its sign-off report give per corner. Sign-off
holds the block's port registers within 50 ps of that mean at 1 GHz; the
current build misses this (``signoff/pending``).

Resets
------

``rst_n`` and ``hresetn`` are asynchronous and active low, each with its own
two-flop synchronizer inside. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles, with both
clocks running. The AHB-Lite port leaves reset only after the ``clk`` domain
has seen ``hresetn``, so ``clk`` must run while ``hresetn`` is released.

Power
-----

VDD and VSS are fed from bumps on the M9 grid at a 40 um pitch. The static
IR-drop limit of 2% per rail is shared as 0.5% inside a tile and 1.5% in the
top, since the two drops add. Each SRAM is taken at 2.5 mW.

Scan
----

Twelve chains, ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain.
Chains 0 to 3 run through the rotor tiles, 4 to 7 through the stator tiles,
8 to 10 through the top's ``clk`` flops and 11 through its ``hclk`` flops.
``scan_en`` selects shift and ``test_mode`` opens every clock gate. Both are
held at 0 in functional operation. The ASAP7 scan flop has only an inverting
output, so data inverts at every flop along a chain.

Bring-up sequence
-----------------

1. Release both resets.
2. Write each tile's ring constants, flags, masks and area weight, and the
   B-H table once for all tiles through BCAST.
3. Write the winding table, SLOT_RINGS, PSI_SHIFT, TORQUE_SHIFT and SUBSTEPS.
4. Write CTRL.INIT and wait for STATUS.IDLE. Adjust single cells through the
   mesh window if needed.
5. Set CTRL.RUN. Each current word then starts one step.

To change the configuration while running, set CTRL.HOLD, wait for
STATUS.HOLD_ACTIVE, write the new values and clear HOLD.
