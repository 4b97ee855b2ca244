Top-19: a third ECO at the tile pins, after release 1.0
=======================================================

Build folder ``build/top``; every stage up to the hold ECO's route is
top-18's (inputs unchanged). Top-18's final files are kept outside the
repository, and release 1.0 stays on them. The new stages come from commit
3740173 (``make -o top-synth top-final`` on six threads, twelve for the
route).

Why
---

Release 1.0's flat timing missed at the tile pins (design review F18 to
F20): setup -27.5 ps into rings 3 and 2 through configuration inputs with
up to 237 ps of slew, which the tile's view, with single input
constraints, does not see; and hold -1.1 and -0.6 ps inside rings 11 and
2, with 81 to 86 ps of clock slew at SS at their clk pins, where the tile's
own sign-off has a BUFx4. The first ECO's halfway buffers had left rings 0,
5 and 6 at 58 to 71 ps.

The tile pin ECO (``flow/top/eco_tile.tcl``, on the extraction of the hold
ECO's route)
--------------------------------------------------------------------------

::

    eco_tile: extracted, slow: setup 13.7 ps, hold 12.8 ps / fast: hold 8.4 ps
    eco_tile: 10 tile clock pins given a driver beside them (7 new BUFx8, 3 of the first ECO's moved)
    eco_tile: 159 cells swapped to SLVT for tile inputs (drivers of 52 tile inputs over 200 ps at SS)
    eco_tile: after the tile pin edits, slow: setup 7.2 ps, hold 4.9 ps / fast: hold 4.2 ps
    eco_tile: 19 hold buffers added, 0 endpoints left
    eco_tile: 29 cells new or moved, 57 nets to route again
    eco_tile: before the route, slow: setup 7.2 ps, hold 15.9 ps / typ: hold 13.7 ps / fast: hold 8.5 ps

The new clock buffers read 27.6 to 27.8 ps at their tile pins on the
session's estimate (their short nets have no parasitics yet); the moved
ones keep their old wires until the route, so their figures are not new.
Setup fell from 13.7 to 7.2 ps at SS when ring 3's clock pin took its new
buffer, still over the ECO's 5 ps setup margin. The SLVT swaps keep the
cells' outlines and pins, so their wires stay.
