tile-12: SLVT swaps on the routed tile
======================================

Build folder ``build/tile``, RTL of commit 3090cdc, flow of commit
c0d010c. The machine was replaced between sessions and ``build/`` began
empty, so the tile ran again from synthesis on eight threads (``make
tile-views tile-route-image``). It repeated tile-10 to the picosecond:
34,394 placed cells, 11,860 route markers after the first iteration and
none after the last, and setup -20.3 ps at SS in the final stage. Detailed
routing took 36.0 min on this machine against 22.4 min for tile-10.

The ECO stage
-------------

The new stage ``5_4_eco`` (``flow/tile/eco.tcl``, with the procedures in
``flow/common/vt_swap.tcl``) runs between the router's repair stage and
the final database. It extracts the routed tile, reads the SPEF at both
corners, and swaps the LVT cells on each path below 12 ps of setup slack
for their SLVT twins, the hold buffers first, one at a time. A swap stands
only if every hold path through the cell keeps 15 ps of slack at every
corner. The twins differ from the LVT cells only in the threshold implant
layers, so the wires stay as routed::

    vt_swap: before, setup -20.3 ps, hold 2.1 ps
    vt_swap: 64 endpoints below a setup slack of 12 ps
    vt_swap: 207 cells swapped to SLVT, 0 swaps undone for hold, 0 endpoints below the target
    vt_swap: after, setup 12.1 ps, hold 2.1 ps

All 207 swapped cells are ``BUFx2`` hold buffers on the sweep inputs. The
first swap on the worst path shows the trade (``reports/5_4_eco_swaps.txt``)::

    endpoint                          cell      setup before  after   hold after
    u_window.in_nu_own_q[6]/D         hold4090  -20.3         -15.9   51.5
    u_window.in_nu_own_q[6]/D         hold3325  -15.9         -6.5    49.2
    u_window.in_nu_own_q[6]/D         hold3326  -6.5          +3.2    46.6
    u_window.in_nu_own_q[6]/D         hold3327  +3.2          +11.8   44.3

Two tries came first and were dropped:

- Removing the surplus hold buffers and routing their nets again. The
  resizer's ``remove_buffers`` refuses a buffer on a port's net (RSZ-0097),
  so the script moved the loads itself; the router, started on the routed
  tile with 53 nets unrouted, counted 990,910 violations in its first
  iteration at 15 GB and was stopped.
- Writing the swapped database from the session that had extracted it.
  Extraction drops the router's patches from the database in memory: the
  DEF written from it had none of the 59,737 patch shapes of the routed
  tile. The swaps are now applied to a fresh copy of the routed database,
  and the final DEF has all 59,737.

=====================  ==========  ===========
figure                 tile-10     tile-12
=====================  ==========  ===========
setup WNS, SS, final   -20.3 ps    +12.1 ps
setup TNS, SS, final   -375.8 ps   0
hold WNS, SS / FF      +17.1/+2.1  +17.1/+2.1
cells                  37,484      37,484
SLVT cells             1,826       2,033
cell area              5,095.8     5,095.8 um2
=====================  ==========  ===========

Sign-off
--------

``signoff run signoff/fse_tile.toml --record -j 6`` on this database::

    SIGNOFF PASS fse_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Setup at SS is +7.4 ps (``tin_start[6]`` into ``u_window.beat_start_q[6]``),
hold at FF +2.1 ps, power 2.7153 mW at TT on the workload test. Gate-level
simulation passed 24 of 24 cases. A first run on the same database failed
only the slack check's pending item: the pending list still held the
tile's setup row, which the run asked to remove; the row was removed and
the run repeated.

The project's own checks on this database all passed: scan shift (SCAN
PASS), the slice check (369 registers in 9 buses), the tile's floorplan
check, and the SLVT share (2,033 of 37,484 cells, 5.4%).
