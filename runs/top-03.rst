top-03: a slew limit for the wires into the tiles
================================================

top-02 left a 78 fF wire of 400 um unbuffered into ``g_ring[0].u_tile``,
with a 1.28 ns slew at the tile pin, because the tile's timing model has no
transition limit and repair only fixes what a limit flags. The SDC now sets
the kit's 320 ps on the whole design. Everything else is as in top-02: the
same RTL, the same tile views written from the tile flow's placed database,
and four threads.

The scan input path is now buffered and meets timing. Repair added 181
cells, and the register read lost a few picoseconds to placement noise::

    u_ahb_port.req_addr[9]   -> u_ahb_port.response_rdata_q[14]   -27.2 ps
    u_ahb_port.req_addr[12]  -> g_bank[0].u_bank.pad_q[39]         -7.0 ps

Both remaining misses are RTL depth in one cycle across the die, and the
flow does not close them:

* Register read. ``fse_regs`` forms ``resp_rdata`` combinationally from the
  captured address ``req_addr`` of the AHB-Lite port: the tile
  configuration read mux over the twelve tiles' ``cfg_rdata`` (select
  ``req_addr[12:9]``), the 128-entry winding table (``req_addr[8:2]``), the
  base registers and the mesh word. The result goes back to
  ``response_rdata_q`` in the port. After the flop the path runs through
  ten buffers and six gates, from the south-west corner to the tiles and
  back. A register
  on ``resp_rdata`` in ``fse_regs`` (or on the decoded selects) fixes it at
  the cost of one clk cycle per read, which the crossing's wait states
  absorb.
* Mesh write merge. The bank merges the written field into the 256-bit word
  (``mesh_slot``, ``mesh_field`` and ``mesh_hit``, decoded in ``fse_regs``
  from ``req_addr``) on the way into ``pad_q``. For the north bank that is
  eighteen cells after the flop, eleven of them buffers. Registering the
  decoded mesh command in each bank removes it, again at one cycle per
  mesh access, which runs only while the engine is idle.

=================================  ==========  ==========
figure                             top-02      top-03
=================================  ==========  ==========
cells after placement              42,190      42,371
cell area after placement (um2)    6,178       6,254
SLVT after placement               1.2%        1.1%
setup WNS at placement             -22.6 ps    -27.2 ps
setup TNS at placement             -109 ps     -95.5 ps
failing endpoints                  23          21
hold WNS at placement (FF)         -14.5 ps    -14.5 ps
=================================  ==========  ==========

The floorplan check passes all 25 items on this database, and the early
signoff run passes. Run times: synthesis 1.9 min, floorplan 0.3 min, power
grid 2.7 min, placement 5.4 min, 10.4 min in all. The hold misses at the
SRAM pins are left to the clock-tree stage. Not run: clock tree, routing,
IR drop, and timing with the tile's own clock tree.
