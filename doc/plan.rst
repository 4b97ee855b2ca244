Humidity-FSE field-solver engine: specification
===============================================

The field-solver engine (FSE) computes the magnetic vector potential of one
electric machine's cross-section in real time, for inverter hardware-in-the-loop
test. The chip carries four engines, one per machine. Each engine advances a
polar mesh of RINGS rings by 128 sectors with an explicit staggered update:
field from potential, then potential from field through each cell's
reluctivity. Six substeps fit in each 1 us emulation step at the 1.0 GHz
compute clock.

The block is built with 12 rings (RINGS = 12, chosen below under "Size and
ring count") and hardened as twelve placements of one logic-only ring tile
(``fse_tile``) under a top (``fse_top``) that holds eight SRAMs, the sequencer,
the air-gap interpolator, the flux-linkage and torque sums and a 32-bit
AHB-Lite register port. Ports, registers and stream formats are in
:doc:`interface`. The review findings and their tests are in
:doc:`design_review`.

Mesh and number formats
-----------------------

Rings 0 to RINGS/2-1 are the rotor, counted outward from the shaft, and rings
RINGS/2 to RINGS-1 the stator. The air gap lies between ring RINGS/2-1 (the
rotor gap ring) and ring RINGS/2 (the stator gap ring). Sectors are numbered 0
to 127 in each frame, and sector arithmetic is modulo 128.

==========================  ====================================================
quantity                    format
==========================  ====================================================
potential A                 signed, 24 bits, 20 fraction bits
reluctivity nu              unsigned Q1.15, relative to free space (1.0 = 0x8000)
field Br, Bt                signed, 12 bits, 9 fraction bits
phase currents ia, ib, ic   signed, 16 bits, 15 fraction bits
rotor angle                 unsigned 16 bits per turn: k = angle[15:9] whole
                            sectors, w = angle[8:0] weight in 1/512 of a sector
flux linkages, torque       signed, 32 bits, scaled by PSI_SHIFT and TORQUE_SHIFT
==========================  ====================================================

A cell is one 64-bit word: A in bits 23:0, nu in 39:24, Br in 51:40 and Bt in
63:52.

Arithmetic rule
~~~~~~~~~~~~~~~

Every stored or transmitted result (A, the next nu, Br, Bt, the interpolated gap
potential and the four output sums) is formed from its exact value by one
round-half-to-even to the result's LSB, followed by saturation to the result's
range. Products, shifts and sums before that point are exact. In the equations
below ``rne(x, n)`` is x divided by 2^n and rounded half to even, and
``sat(x, w)`` clamps x to a signed w-bit range; ``satu16`` clamps to 0..65535.

The time step is 2^-k_dt and is applied as a shift. The ring's geometric
coefficients are two-term shift-add constants, as in the optimised arithmetic
unit of the Falcon emulated-digital CNN-UM tactile-sensor solver (reference
document, section on the tactile sensor, Figure 4.19), where a multiplication
by 20 is formed from shifts by four and two and the time step is a power of
two. The 24-bit potential and the single rounding follow the width study of the
same section (Figures 4.24 and 4.25). There, a fixed-point state needed at least
18 bits for 10% accuracy, and the error stopped falling beyond about 32 bits
because the derivative was formed at full width and rounded only once. We keep
24 bits for A, which leaves a margin of 6 bits over that floor, and round once.

A two-term constant is configured as two bytes. Each byte is a term:
bit 7 enables it, bit 6 negates it and bits 3:0 give a right shift sh. The
constant's value is the sum of its enabled terms, each +-2^-sh. In integers
we use ``cint = sum(+-2^(15-sh))``, the constant scaled by 2^15.

Cell update
~~~~~~~~~~~

Cell (r, s) is updated from the old values of its ring at sectors s-1, s and
s+1 and of its radial neighbours at sector s. All A, nu below are integers in
their stored formats.

Face fluxes, at scale 2^-35::

    Fe = nu[s]   * (A[s+1] - A[s])          east face
    Fw = nu[s-1] * (A[s-1] - A[s])          west face, equal to -Fe of cell s-1
    Fo = nuo     * (Ao - A[s])              outer face
    Fi = nui     * (Ai - A[s])              inner face

where nuo is 0x8000 if the ring's ``gap_outer`` flag is set and nu[s]
otherwise, and nui is 0x8000 if ``gap_inner`` is set and the delivered
inner-neighbour nu otherwise. Ao and Ai are the delivered outer and inner
neighbour potentials (see the sweep below). The tile reuses its previous beat's
east flux as the west flux.

Curl, at scale 2^-50::

    curl = cang * (Fe + Fw) + cout * Fo + cin * Fi + J
    J    = (wneg[s] ? -I : I) * 2^(35 - jsh)

I is the delivered phase current, jsh the ring's current shift and wneg the
ring's winding-sign mask.

New potential::

    Anew = sat(rne(A[s] * 2^(30 + k_dt) + curl, 30 + k_dt), 24)

Fields, from the old potentials, at scale 2^-35 before rounding::

    Br = sat(rne(cbr * (A[s+1] - A[s-1]), 26), 12)
    Bt = sat(rne(cbt * (Ao - Ai), 26), 12)

Saturation lookup. The squared field is formed from the rounded fields::

    b2 = Br*Br + Bt*Bt                        0 to 2^23
    if b2 >= 2^21: seg = 31, frac = 0xFFFF    clamp to the last segment
    else:          seg = b2[20:16], frac = b2[15:0]
    nunext = satu16(rne(base[seg] * 2^16 + slope[seg] * frac, 16))

base is unsigned Q1.15 and slope signed Q1.15 per whole segment. The stored nu
is nunext where the ring's iron mask bit for sector s is set, and nu[s]
unchanged otherwise.

Terms for the sums::

    flux   = (wneg[s] ? -1 : 1) * Anew * aw        47-bit signed
    torque = (Ao - A[s]) * (A[s+1] - A[s-1])       49-bit signed

aw is the ring's 23-bit unsigned area weight. The torque term is the Maxwell
stress at the outer face with nu = 1.0, from full-width differences, so iron
cells of the gap ring do not scale it (finding R4).

Radial boundaries
~~~~~~~~~~~~~~~~~

Ring 0 takes Ai = 0 and, as its inner nu, its own nu. Ring RINGS-1 takes
Ao = 0. The rotor gap ring takes as Ao the stator gap ring's potential
interpolated to its cell, and the stator gap ring takes as Ai the rotor gap
ring's potential interpolated to its cell, with inner nu 0x8000. Software sets
``gap_outer`` on the rotor gap ring and ``gap_inner`` on the stator gap ring.
The sector direction is periodic.

Air-gap interpolation
~~~~~~~~~~~~~~~~~~~~~

With k and w latched from the step's rotor angle, S the stator gap ring and R
the rotor gap ring, both old values::

    rotor cell s:   Ao = sat(rne(S[s+k] * 512 + w * (S[s+k+1] - S[s+k]), 9), 24)
    stator cell x:  Ai = sat(rne(R[x-k] * 512 + w * (R[x-k-1] - R[x-k]), 9), 24)

Rotor cell s lies at stator position s+k+w/512, and stator cell x at rotor
position x-k-w/512, so the two directions use mirrored sample pairs.

Sums and results
~~~~~~~~~~~~~~~~

The sums are taken over the last substep of a step only::

    psi[p] = sum of flux(r, s) over rings r in SLOT_RINGS and sectors s with winding[s] = p
    tsum   = sum of torque(RINGS/2-1, s) over the 128 rotor gap cells
    res    = {sat(rne(tsum, TS), 32), sat(rne(psi[c], PS), 32), sat(rne(psi[b], PS), 32), sat(rne(psi[a], PS), 32)}

with PS = PSI_SHIFT and TS = TORQUE_SHIFT. For a stator ring s is the stator
sector, for a rotor ring the rotor sector. The phase current delivered to cell
(r, s) is the current of phase winding[s] when r is in SLOT_RINGS, and 0
otherwise (winding code 0 also gives 0). The top passes it unchanged, and the
tile applies sign and shift at full width (finding R6).

Size and ring count
-------------------

The requirements estimate 26,000 cells per tile and 16,000 for the top's own
logic, 432,000 placed cells in all at 16 rings, and let the ring count lie
between 12 and 16 with the substep time unchanged. We set it from the first
synthesis of each level.

======================  ==========  =========  ===========================
level                   cells       flops      run
======================  ==========  =========  ===========================
tile                    35,219      3,949      tile-01, synthesis
top's own logic         42,745      7,116      top-01, synthesis, 16 rings
======================  ==========  =========  ===========================

The tile is 35% over its estimate. Its multipliers (three 16 by 25 face
fluxes, the lookup's 16 by 16, the 24 by 23 flux-linkage term, the 25 by 25
torque term and the two field squares) come to about 2,900 full adders, and
every tile carries all of them, because one hardened tile serves every ring.
The top's own logic is held mostly in the banks' pipeline registers and the
sums. With about 37,000 placed cells per tile, 12 rings give about 480,000
cells in all, 14 rings about 555,000 and 16 rings about 630,000. We therefore
build RINGS = 12, the count nearest 432,000, and the total stays about 11%
over the estimate. No function was cut or padded to reach a size.

With 12 rings the floorplan has two columns of six tiles. Rings 0 to 5 are
the rotor, ring 5 the rotor gap ring, ring 6 the stator gap ring and ring 11
the outermost. The outer banks use two of their four slots.

Memory
------

The mesh is held in eight ``fakeram7_64x256`` SRAMs (64 words of 256 bits,
single port, one cycle read), each behind the wrapper ``fse_sram``. One word
holds four cells of one sector, one from each ring of a four-ring group: slot
i in bits 64i+63 to 64i. Banks 0 and 1 hold the rotor's inner and outer
groups, counted from ring 0, and banks 2 and 3 the stator's, counted from ring
RINGS/2. With 12 rings, bank 0 holds rings 0 to 3, bank 1 rings 4 and 5,
bank 2 rings 6 to 9 and bank 3 rings 10 and 11, and the outer banks leave
slots 2 and 3 unused. Each bank has an even-sector and an odd-sector SRAM, and
the address is the sector divided by two.

Substep sweep
-------------

All tiles take one sector per cycle, and the rotor and stator sides run in step.
The rotor sweep starts at sector 0 and the stator sweep at sector k. Each side
reads 129 words: the prime, sector start-1, then sectors start to start+127.
The reads are cycles 0 to 128 of the substep. The word read in cycle c is
written back in cycle c+L with the updated cells, for c = 1 to 128. The prime
is not written.

Tile beats
~~~~~~~~~~

A sweep reaches a tile as 130 beats, j = 0 to 129, one per cycle, with
``tin_valid`` set. Beat 0 carries ``tin_first`` and beat 129 ``tin_last``.
Beat j carries:

* the tile's own A and nu of sector start-1+j (beats 0 to 128; don't care in
  beat 129);
* the radial neighbours (Ao, Ai, inner nu) and the phase current of sector
  start-2+j (beats 2 to 129; don't care in beats 0 and 1).

``tin_start`` carries the start sector with ``tin_first``. In beat j (2 to 129)
the tile updates cell start-2+j, whose east neighbour has just arrived. In beat
129 the east neighbour is the start sector, which was rewritten long before, so
the tile keeps the old A of the start sector from beat 1 and uses it then. The
gap interpolator keeps the old gap-ring A of each side's start sector for the
same reason (finding R2).

The tile's result for the update in beat j leaves on ``tout_data`` with
``tout_valid`` exactly 10 cycles after the beat was on ``tin_data``. A tile
therefore gives 128 results per sweep, one per cycle.

Latency budget
~~~~~~~~~~~~~~

The read-to-write latency L, counted in cycles from the SRAM read to the SRAM
write of the same word, is fixed, odd and equal in every bank, because a word
holds four rings and the SRAM has no write mask. With L odd, the write in any
cycle goes to the other parity SRAM than the read, so no SRAM is read and
written in one cycle. L is 17, against a limit of 20.

=========================================================  ======
step                                                       cycles
=========================================================  ======
SRAM read, address to ``rd_out``                           1
bank read register, parity select                          1
two delay stages, so the gap interpolator has 3 cycles     2
tile input register (own word of sector s)                 1
wait for the east neighbour and radial data of s           1
tile datapath: difference, 2 multiplies, sum, curl, round  6
flux-linkage term (two multiply stages on Anew)            2
tile output register                                       1
bank write register                                        1
pad stage to make L odd                                    1
total L                                                    17
=========================================================  ======

The radial data of sector s reach the tile one beat after its own word of s.
For the rotor gap ring the outer neighbour of cell s needs stator sector
s+k+1, which reaches the stator read register in the same cycle as rotor word
s+1. The two delay stages on the own words give the interpolator two register
stages and a third cycle for the wire to the tile (review case: gap
interpolation timing).

A substep takes 1 (prime) + 128 + L + 1 (turnaround) = 147 cycles. The next
substep starts only after the last write of both sides. A step of N substeps
takes N x 147 cycles plus a few cycles to start and to round the sums, 882 plus
at most 8 for the default of six.

The sequencer asserts in simulation that L is odd and equal in every bank and
that no SRAM is read and written in one cycle (finding R3).

Tile (``fse_tile``)
-------------------

The tile owns one ring and updates one cell per cycle. Its input and output
ports are registered right behind their pins. Its units are:

``fse_window``
    Keeps the ring's own A for sectors s-1, s and s+1 and its nu for s, the
    radial data of s, and the saved A of the start sector. The west flux is
    the previous beat's east flux, so no older nu is needed.

``fse_field``
    Forms Br from the angular difference and Bt from the radial difference,
    scaled by the ring's constants and rounded to 12 bits.

``fse_lookup``
    The 32-segment B-H table in flops (base and slope, 1024 flops) and the
    lookup from the rounded fields, in two stages around the segment select and
    the multiply-add.

``fse_flux``
    The four face fluxes (16 by 25 bit products, split over two stages), the
    constant scaling, the injected current and the curl, at full width.

``fse_update``
    Adds the curl shifted by k_dt to A and rounds once, then forms the
    flux-linkage and torque terms.

``fse_tile_config``
    The ring's configuration registers (see :doc:`interface`).

The flux, curl and update registers are placed by the slice script in bit
slices, in port bit order.

Top (``fse_top``)
-----------------

``fse_ahb_port``
    AHB-Lite slave on ``hclk``. It decodes the register map and carries each
    access to the ``clk`` domain over a toggle request and acknowledge through
    two-flop synchronizers (``fse_sync``). Address, write data and control are
    held stable in the ``hclk`` domain and captured on the synchronized toggle.

``fse_sequencer``
    Accepts a current word, latches angle, currents and the substep count, runs
    the sweeps, counts substeps, runs INIT and measures its own substep and step
    time into status registers.

``fse_bank``
    Two ``fse_sram``, the parity select and read register, the delay stages, the
    write register and the pad stage. Four instances. Each bank keeps its own
    registered copy of a mesh-window command and its write data, so that the
    field merge does not cross the die in one cycle.

``fse_gap_interpolator``
    Both gap interpolations, three cycles, with the saved start-sector samples.

``fse_sums``
    Accumulates the flux-linkage terms of the slot rings by phase and the torque
    terms of the rotor gap tile from the tiles' output registers, and rounds the
    four results once.

Stream behaviour, register behaviour and the order of competing requests are
specified in :doc:`interface`.

Clocks, resets and test
-----------------------

``clk`` (1.0 GHz) clocks the engine and ``hclk`` (400 MHz) the AHB-Lite port.
They are asynchronous to each other. In the ``shift`` mode both run at 200 MHz.
``hclk`` may stop while no AHB-Lite transfer is in progress, and ``clk`` while
no step, INIT or ``clk``-domain access is in progress.

Each reset input passes through its own two-flop synchronizer and is then used
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
minimum reset width is 8 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``hclk`` for ``hresetn``, so that each reset is seen by the synchronizer in the
other domain too.

``rst_n`` alone resets the engine. It reaches the engine through a two-flop
synchronizer, so ``cur_ready`` and ``res_valid`` fall two ``clk`` cycles after
``rst_n`` falls and stay low while it is asserted. A word offered in those two
cycles can still be taken, and is then lost. Every ``clk``-domain register
takes its reset value. The mesh contents are then undefined and
software runs INIT. The ``clk`` end of the register crossing is reset, and the
``hclk`` end sees it through a synchronizer. Until the ``hclk`` end sees the
``clk`` end out of reset, every ``clk``-domain access is answered with ERROR.

``hresetn`` alone resets the AHB port and both ends of the register crossing,
each through a synchronizer, so that neither end can see a stale toggle. The
engine runs on and the streams continue. While ``hresetn`` is asserted the port
holds ``hreadyout`` high. An access that had been captured but not yet
performed in the ``clk`` domain is dropped.

A transfer whose address phase falls while the port's synchronized reset is
still asserted, such as one in the first cycle after ``hresetn`` rises, is
captured. Its data phase is held with ``hreadyout`` low until the synchronized
reset ends, and it is then performed normally.

Clock gates are ``ICGx1`` cells behind the wrapper ``fse_clock_gate``. A gate
is enabled by its enable, while its domain's synchronized reset is asserted
(so that gated registers take their reset values, finding R8), and by
``test_mode`` or ``scan_en``.

Every flop is on a scan chain. A chain holds one clock domain. The top's
chains 0 to 3 run through the rotor tiles' chains 0 to 3, chains 4 to 7
through the stator tiles', chains 8 to 10 take the top's ``clk`` flops and
chain 11 the ``hclk`` flops. No chain ends on a synchronizer's first stage.

RTL freeze
----------

The RTL was first frozen at commit dd8c62d and reopened twice, for the
tile's reset register and for the top's tile read and stator scan order
(below), and frozen again at commit e0a068f. It is open again for the top's
register crossing's resets and the mesh start (commits 48f4526, 04ca4cd and
7fb5506). The tile's RTL is unchanged since 3090cdc. Its last changes each
answer a report of a layout or sign-off run:

* The sequencer's word and step clock gates open on ``cur_ready``, which
  comes from registers only, and their registers take ``cur_valid`` as a
  data enable. ``cur_valid`` had reached a gate enable from its port and
  missed setup by 96.9 ps after the top's first clock tree (run top-08).
* The bank registers the interpolator's start-word select one stage early
  (``delay_end``), and an assertion holds it equal to the condition that it
  replaces. The select had missed setup by 54.7 ps through four gates into
  a 25-bit subtraction (run top-10).

* The tile registers its reset input behind the pin (``reset_n_q``, no
  reset of its own) before it reaches the clock-gate enables, the
  configuration, the window and the lookup. In the tile's sign-off run on
  tile-09 the only miss was setup, -25.2 ps from ``rst_n`` to a stage gate's
  enable: a clock gate is clocked well ahead of its registers, and the reset
  came straight from the port with the port's input budget. The tile's
  reset now takes effect one cycle after the port's, which the top's
  synchronized reset, held for many cycles, does not see; the tile and top
  benches with coverage pass on the changed RTL, and the layout and
  sign-off of both levels were run again on it: the tile's reset paths
  left its misses (tile-10), and the tile signed off after SLVT swaps on
  its routed database (tile-12); the top's run on it is top-15.

* Each tile column's read word is registered beside its tiles
  (``column_rdata_q``), and a TILE read waits one cycle more for it. The
  twelve-way select ran across the die into the answer register in one
  cycle and missed setup by 4.7 ps at sign-off with every cell already SLVT
  (run top-15).
* The stator scan chains run from ring 11 down to ring 6, so that both
  columns' chains leave at their south tile, next to the ``scan_out`` pins.
  Ring 11's chains had run 400 um back to the pins and missed the output
  budget by 30.3 ps in flat timing (run top-15).

The third miss of top-08, the scan inputs into ring 0's tile (-137.2 ps
under the functional budget), is answered in the flow SDC instead, which
bounds the scan ports as in shift, since they carry data only with
``scan_en`` high.

A later commit changed the checks only: the assertions of the sequencer
and the banks start once their synchronized reset has been seen low,
since from random register contents (the gate-level runs of the tile's
sign-off) that reset is unknown for the synchronizer's first cycles and
the assertions fired at 1 ns. The synthesized logic is unchanged.

Any later RTL change reopens every level: synthesis, layout, the bench with
its mutants and coverage, and the sign-off runs.
