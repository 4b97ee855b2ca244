top-15: the top on the signed-off tile, with SLVT swaps after routing
=====================================================================

Build folder ``build/top``, RTL of commit 3090cdc, flow of commit
c0d010c, on the views of tile-12 (``build/tile``). Placement, clock tree
and global routing ran on six threads (``make top-global-route``),
detailed routing alone on twelve (``make -o top-global-route top-gds
top-route-image``).

top-14: a first pass to global routing, withdrawn
-------------------------------------------------

The machine was replaced between sessions and ``build/`` began empty, so
the top ran again from synthesis on the same flow as top-13, this time on
the routed tile's views of tile-10 from the start. It reached global
routing without overflow at setup -53.4 ps (TNS -542.7 ps), hold +10.1 ps
at SS and +9.8 ps at FF. Of the 55 endpoints below 10 ps, 25 were
``u_regs.read_tile_q`` into ``u_regs.resp_rdata`` through the twelve-way
AND-OR select of the tiles' read data, the path that top-13 also missed
at global routing (-21.6 ps). The clock paths, from the global-route
parasitics at SS::

    launch  u_regs.read_tile_q[1]   behind u_regs.u_gate_request   758.1 ps, 70 ps clock slew
    capture u_regs.resp_rdata[18]   behind u_regs.u_gate_answer    593.0 ps

The tree builder had put eleven balancing buffers ahead of the request
gate and twelve ahead of the answer gate, and still left the answer branch
165 ps ahead of the request branch. The clock-tree stage's own estimate
had the answer gate's registers only 21 ps ahead of the mean of all
registers, under the 25 ps at which the stage delays a gate. The worst
path out of ``resp_rdata`` kept 761 ps. The run was stopped after global
routing, and two changes went into top-15:

- The clock-tree stage takes a list of named gate delays
  (``TOP_GATE_DELAYS``); the answer gate gets three BUFx4 at its clock pin.
- The tile's SLVT swaps (tile-12) changed the tile's input timing, so the
  top was built again on the new views, from the floorplan on.

Figures
-------

=====================  ==========  ==========  ==========
figure                 place       clock tree  global rt.
=====================  ==========  ==========  ==========
cells                  48,027      54,124      54,913
setup WNS, SS          +0.1 ps     -73.5 ps    -11.8 ps
setup TNS, SS          0           -306.8 ps   -11.8 ps
hold WNS, SS / FF      -15.1 ps    +11.1/+9.9  +10.3/+9.6
cell area              7,073.9     7,758.1     7,827.4 um2
=====================  ==========  ==========  ==========

Global routing ended without overflow (M3 the fullest layer at 30.9%).
The answer gate's registers moved from 21.0 ps ahead of the mean to
48.0 ps after it in the clock-tree stage's estimate, and the read path
left the violators. The one endpoint left at global routing was the
configuration broadcast, ``u_regs.cfg_wdata[28]`` into ring 11's tile
(-11.8 ps). After the clock tree the worst path was again ``cur_valid``
into ``u_sequencer.word_q[57]`` (-73.5 ps), which repair at global routing
cleared, as in top-13.

Detailed routing
----------------

Detailed routing ran alone on twelve threads and took 82.6 min on this
machine, at a peak of 40.4 GB; the router stopped after 24 iterations::

    iteration   0       1      2      3   4   5   6 ... 23
    markers     15,416  2,070  1,463  40  13  13  4     4

The four markers left are the ones that top-13 left, and their cause is
now read from the router's report. Each is M4 metal spacing between an
odd SRAM (its obstruction) and the net on the first read-data pin,
``rd_out[0]``, of the even SRAM stacked directly on it::

    srcs: inst:g_bank[1].u_bank.u_ram_odd.u_ram net:g_bank[1].u_bank.ram_even_rdata[0]
    bbox = (186.948, 141.840) - (186.984, 141.888) on Layer M4

``rd_out[0]`` lies 48 nm above the SRAM's lower edge, and the floorplan
abuts the even SRAM on the odd one, whose M4 obstruction covers it whole
up to that edge. The technology's spacing table asks 72 nm between wide
and minimum-width M4, so the pin itself stands 24 nm too close to the
neighbour's obstruction, wherever its wire comes from. No router setting
can clear it; the next floorplan must leave a gap between the stacked
SRAMs (one row, 0.27 um, is enough).

SLVT swaps and the final database
---------------------------------

The new swap stage (``5_3_swap``) read the routed top on its own
extraction::

    vt_swap: before, setup -47.5 ps, hold -13.2 ps
    vt_swap: 10 endpoints below a setup slack of 10 ps
    vt_swap: u_regs.resp_rdata[14]$_SDFF_PP0_/D stays at -4.6 ps
    vt_swap: u_regs.resp_rdata[4]$_SDFF_PP0_/D stays at 4.0 ps
    vt_swap: 21 cells swapped to SLVT, 0 swaps undone for hold, 2 endpoints below the target
    vt_swap: after, setup -4.7 ps, hold -13.2 ps

=====================  ==========  ==========
figure                 global rt.  final
=====================  ==========  ==========
cells                  54,913      54,913
setup WNS, SS          -11.8 ps    -4.7 ps
setup TNS, SS          -11.8 ps    -4.7 ps
hold WNS, SS / FF      +10.3/+9.6  +7.1/-13.2
hold TNS, FF           0           -115.4 ps
cell area              7,827.4     7,827.4 um2
SLVT cells             1,558       1,579
=====================  ==========  ==========

The setup miss left is the read path again, ``u_regs.read_tile_q[1]``
into ``u_regs.resp_rdata[14]``, whose cells were SLVT already. The hold
misses at FF are input paths whose capture registers are clocked late
against the port budgets' reference register::

    scan_in[8] -> g_bank[1].u_bank.radial_nu[4]/SI   -13.2 ps (clock 408.3 against 327.6 ps)
    cur_data[54] -> u_sequencer.word_q[54]/D         -11.2 ps

Both met hold by 9.6 ps or more at global routing, so the routed clock
wires moved these registers about 23 ps later against the reference
register than the global-route estimate did. Their paths hold only LVT
buffers; a slower twin of the same outline (RVT) exists in the kit, but
sign-off reads no LEF for the RVT cells, so a swap cannot mend hold here
without new buffers and a new route.

Sign-off
--------

The first whole run, ``signoff run signoff/fse_top.toml --record -j 12``,
ended SIGNOFF FAIL with 22 checks passed, and DRC, LVS and levels failed
only on the pending list's stale rows, whose items now passed: LVS traced
no short (top-12: 755), DRC passed on the 387 of 1,935 windows that the
run drew, and levels passed once the tile had signed off. Open, with
their figures now in ``signoff/pending``::

    slack       setup/func/SS  -4.7 ps, u_regs.read_tile_q[1] to u_regs.resp_rdata[14], 1 of 16,856 endpoints
                hold/func/FF   -6.5 ps, u_sums.torque_sum_q[6] to u_sums.low_q[6]/SI, 25 of 16,812 endpoints
    electrical  slew/SS        25 pins over 320 ps, worst hrdata[14] 390.6 ps
    clocks      port_skew/SS   75.6 ps (limit 50), u_sums.g_result[1].word_q[28] at 681.4 ps, mean 605.8 ps
                slew/TT        152.8 ps (limit 60) at u_regs.cfg_we[5]/CLK, 28 of 6,286 pins
    routing     Metal_Spacing/M4, the four SRAM-pin markers

IR drop 1.38% (VDD) and 0.80% (VSS) at the 55 and 110 feed points,
power 84.8 mW at TT, gate-level simulation 24 of 24, mutants 30 of 30 and
19 of 20 (control survivor 104). The rows were rewritten and the whole
run repeated (below).

The project's own checks on this database: scan shift of the twelve
chains passed (5,922 to 5,928 flops on chains 0 to 7, 2,059 to 2,062 on 8
to 10, 106 on 11), the floorplan check passed (25 items), and the SLVT
share is 2.9% (1,579 of 54,913 cells). Flat timing across the hierarchy
(``scripts/flat_timing.sh``) failed: setup -30.3 ps at SS from ring 11's
``u_window.in_nu_inner_q[10]`` through the top's wire buffers to
``scan_out[4]``, and hold -11.5 ps at FF from ring 7's
``u_update.a_out[7]`` into ``g_bank[2].u_bank.write_q[71]``.

The repeated whole run, with the pending list rewritten (``signoff run
signoff/fse_top.toml --record -j 14``, 33 min)::

    SIGNOFF OPEN fse_top (not signed off): 25 passed; open: routing, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, and every open item stands in
``signoff/pending`` with its figure.
