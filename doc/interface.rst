Interface
=========

This note gives everything that is seen at the ports of ``fse_top`` and
``fse_tile``, the register map and the order of competing requests. Number
formats and the arithmetic are in :doc:`plan`.

Top ports
---------

=================  =====  ===  ===========================================================
port               width  dir  use
=================  =====  ===  ===========================================================
``clk``            1      in   compute clock, 1.0 GHz
``rst_n``          1      in   ``clk``-domain reset, asynchronous, active low
``hclk``           1      in   AHB-Lite clock, 400 MHz, asynchronous to ``clk``
``hresetn``        1      in   ``hclk``-domain reset, asynchronous, active low
``hsel``           1      in   AHB-Lite slave select
``haddr``          16     in   byte address
``htrans``         2      in   transfer type
``hwrite``         1      in   write
``hsize``          3      in   transfer size, only 3'b010 (word) is accepted
``hburst``         3      in   ignored
``hprot``          4      in   ignored
``hwdata``         32     in   write data
``hready``         1      in   previous transfer done, from the interconnect
``hreadyout``      1      out  transfer done
``hrdata``         32     out  read data
``hresp``          1      out  ERROR when set
``cur_valid``      1      in   current word valid
``cur_ready``      1      out  current word taken
``cur_data``       64     in   {angle, ic, ib, ia}, 16 bits each, ia in bits 15:0
``res_valid``      1      out  result valid
``res_ready``      1      in   result taken
``res_data``       128    out  {T, psi_c, psi_b, psi_a}, 32 bits each, psi_a in bits 31:0
``scan_en``        1      in   scan shift enable
``test_mode``      1      in   clock-gate test enable
``scan_in``        12     in   scan chain inputs
``scan_out``       12     out  scan chain outputs
=================  =====  ===  ===========================================================

The streams and the AHB-Lite port are timed against their own clocks (``clk``
and ``hclk``). ``scan_en`` and ``test_mode`` are held at 0 in functional
operation.

Streams
-------

A transfer takes place in a cycle in which valid and ready are both high.

Each current word starts one step. The engine latches the angle, the three
currents and the substep count SUBSTEPS from the word and its registers in the
cycle of the transfer. ``cur_valid`` may fall and ``cur_data`` may change
before the transfer. It then runs SUBSTEPS substeps, takes the sums over the
last one and presents the result on ``res_data`` with ``res_valid``. The result
is held until ``res_ready`` takes it.

``cur_ready`` is high exactly when all of these hold: ``rst_n`` has been
released and synchronized, CTRL.RUN is set, CTRL.HOLD is clear, no step or INIT
is in flight, no result is waiting (``res_valid`` is low), no held register
write or mesh-window access has reached the engine and is still pending, and
no mesh-window access that the engine has started is still running (also after
``hresetn`` has dropped its request). A current word that arrives while a
result waits is therefore taken only after the result has been taken, in a
later cycle. A step takes at most 8 cycles more than
SUBSTEPS x 147 from the transfer of its current word to ``res_valid``.

The engine sees ``rst_n`` through a two-flop synchronizer, so the reset takes
effect two ``clk`` cycles after ``rst_n`` falls. From then until the
synchronizer has released it, ``cur_ready`` and ``res_valid`` are low and no
transfer takes place. A current word taken in the first two cycles starts a
step that the reset then abandons. A result that was waiting when the reset took
effect is lost.

AHB-Lite port
-------------

The slave accepts 32-bit transfers (``hsize`` = 3'b010) of type NONSEQ or SEQ.
Other sizes and unmapped addresses are answered with the two-cycle ERROR
response. IDLE and BUSY transfers get a zero-wait OKAY. Writes to read-only
registers are ignored and answered OKAY. The ID register lives in the ``hclk``
domain and answers in one cycle, except a transfer held after ``hresetn``
rises. Every other register lives in the ``clk`` domain and is reached over
the register crossing, with wait states.

Every ``clk``-domain access is answered with ERROR while the ``hclk`` end of the
crossing sees the ``clk`` end in reset, which includes the first cycles after
``rst_n`` rises, until the release has passed the synchronizers.

The port performs one access at a time, in bus order. A read right behind a
write to the same register returns the written value, and an access behind a
held write waits with it. As AHB-Lite requires, masters drive IDLE while
``hresetn`` is asserted, and the port holds ``hreadyout`` high. A transfer that
is presented during the reset has no defined outcome.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Reset values are those after either reset of
the register's domain, except where a register is said to have none.

===============  ===============  ====  ========  ==========================================
address          name             kind  reset     contents
===============  ===============  ====  ========  ==========================================
0x0000           ID               RO    46534501  identification, ``hclk`` domain
0x0004           STATUS           RO    00000001  bit 0 IDLE, 1 INIT_BUSY, 2 HOLD_ACTIVE,
                                                  3 RESULT_WAITING, 4 STEP_ACTIVE
0x0008           CTRL             RW    0         bit 0 RUN, bit 1 HOLD, bit 2 INIT
0x000C           SUBSTEPS         RW    6         bits 2:0, substeps per step, 1 to 6
0x0010           SUBSTEP_CYCLES   RO    0         cycles of the last complete substep
0x0014           STEP_CYCLES      RO    0         cycles of the last step, transfer to result
0x0018           NU_INIT          RW    8000      bits 15:0, nu written by INIT
0x001C           SLOT_RINGS       RW    0         bit r set: ring r is a slot ring
0x0020           PSI_SHIFT        RW    0         bits 5:0, flux-linkage result shift
0x0024           TORQUE_SHIFT     RW    0         bits 5:0, torque result shift
0x0028           STEP_COUNT       RO    0         steps whose result has been presented,
                                                  wraps at 2^32
0x0400-0x05FC    WINDING[s]       RW    0         bits 1:0, phase of sector s: 0 none, 1 a,
                                                  2 b, 3 c; s = (address - 0x400) / 4
0x2000-0x3FFC    TILE[r][a]       RW    see       tile r, configuration word a:
                                        below     address 0x2000 + 0x200 r + 4 a,
                                                  r < RINGS; a larger r is answered with
                                                  ERROR
0x4000-0x41FC    BCAST[a]         WO    \-        configuration word a of every tile;
                                                  a read is answered with ERROR
0x8000-0xFFFC    MESH[r][s][f]    RW    none      cell (r, s), field f:
                                                  address 0x8000 + 16 (128 r + s) + 4 f
===============  ===============  ====  ========  ==========================================

Unused bits of every register read 0 and are ignored on writes, except in
SUBSTEPS.

STATUS.IDLE is set when no step or INIT is in flight. HOLD_ACTIVE is set when
CTRL.HOLD is set and no step is in flight. RESULT_WAITING is set while
``res_valid`` is high. STEP_ACTIVE is set while a step is in flight.

CTRL.RUN lets the engine take current words. CTRL.HOLD stops it from taking the
next one: the step in flight finishes and its result is presented, and no step
starts until software clears HOLD. Software sets HOLD, waits for HOLD_ACTIVE,
writes a whole configuration (such as a B-H table in 32 writes) and clears
HOLD, so that no step runs on a partly written configuration. Writing 1 to
CTRL.INIT starts INIT, which writes A = 0, Br = Bt = 0 and nu = NU_INIT into
every cell of every ring in 128 cycles. CTRL.INIT reads 1 while INIT runs.

SUBSTEPS takes values 1 to 6. A write of any other 32-bit value is answered
with ERROR and leaves the register unchanged.

SUBSTEP_CYCLES counts from the first read of a substep to the cycle after its
last write, 147 for every substep. STEP_CYCLES counts from the cycle after the
transfer of a current word to the cycle in which ``res_valid`` rises.

Mesh window fields: f = 0 is A (reads sign-extended from bit 23, writes take
bits 23:0), f = 1 is nu (bits 15:0), f = 2 is the field, Br in bits 11:0 and Bt
in bits 27:16 (reads sign-extend each to 16 bits, writes take those bits), and
f = 3 reads 0 and ignores writes. A ring number of RINGS or more is answered
with ERROR. A mesh write changes only the addressed field of the 256-bit word.

Held writes and competing requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests can meet on one register,
the mesh or the step sequencer. The last column names the run of the top-level
testbench that shows it. A held write is a write to TILE, BCAST, WINDING,
SUBSTEPS, NU_INIT, SLOT_RINGS, PSI_SHIFT, TORQUE_SHIFT, or to CTRL with INIT
set.

===============================  ===========================================  ==============
request                          outcome                                      bench run
===============================  ===========================================  ==============
held write while a step or INIT  held in wait states and performed in the     ``config_hold``,
is in flight                     cycle in which the step's result is          ``stress``
                                 presented, or once INIT has ended. The step
                                 in flight runs on the old values.
held write while no step or      performed at once, also with CTRL.HOLD set   ``config_hold``,
INIT is in flight                or a result waiting                          ``registers``
CTRL write without INIT during   performed at once. The step finishes and     ``config_hold``,
a step                           presents its result. With HOLD set or RUN    ``registers``,
                                 clear no further word is taken.              ``stress``
CTRL write with INIT during a    held. The step presents its result, then     ``registers``
step                             INIT starts and the write completes.
read of any ``clk``-domain       performed at once. A counter read as a step  ``registers``,
register during a step or INIT   ends gives the old or the new value (order   ``workload``
                                 free).
MESH access while a step or      answered with ERROR, mesh unchanged          ``registers``
INIT is in flight
MESH access while idle, also     performed                                    ``registers``
with a result waiting
current word while a MESH        ``cur_ready`` stays low until the access is  ``registers``,
access or held write is pending  done, and the word is taken after it. A      ``backpressure``
in the engine                    word taken before the engine captured the
                                 request goes first, and the request then
                                 meets a step (rows above).
current word during INIT         taken after INIT has ended                   ``registers``
current word while a result      taken after the result has been taken, in a  ``backpressure``,
waits                            later cycle                                  ``registers``
current word with CTRL.HOLD set  not taken until HOLD is cleared or RUN set   ``config_hold``,
or CTRL.RUN clear                                                             ``registers``
``clk``-domain access while the  ERROR, also for an access in its wait        ``resets``
``clk`` end is in reset          states and a held write waiting for a step
                                 when ``rst_n`` is asserted
ID read                          answered in one cycle, also while the        ``resets``
                                 ``clk`` end is in reset
``rst_n`` during a step          the step is abandoned and its result lost.   ``resets``
                                 The mesh is undefined until INIT.
``rst_n`` during INIT            INIT is abandoned. The mesh is undefined     ``resets``
                                 until INIT is run again.
``rst_n`` with a result waiting  the result is lost                           ``resets``
current word in the first cycle  the word is not taken (RUN is clear after    ``resets``
after ``rst_n`` rises, or an     the reset), and the access is answered
AHB-Lite access whose address    with ERROR unless it is an ID read
phase is sampled at the first
``hclk`` edge after ``rst_n``
rises
``hresetn`` during a step or     the engine runs on, and the streams go on    ``resets``
INIT
``hresetn`` during a held write  dropped if the engine has not performed it   ``resets``
or an access in its wait states  yet. ``hreadyout`` is high while
                                 ``hresetn`` is asserted.
transfer in the first cycle      captured, held with ``hreadyout`` low until  ``resets``
after ``hresetn`` rises          the port's synchronized reset ends, at most
                                 16 ``hclk`` cycles after ``hresetn`` rises
                                 (an ID read too), then performed
``rst_n`` and ``hresetn``        both ends are reset, as at power-on          every run
together
``test_mode`` high while         every clock gate is open, so every register  ``registers``
operating                        loads its input in each cycle. All
                                 configuration words of a tile end with one
                                 value, and the other ``clk``-domain
                                 registers lose theirs.
===============================  ===========================================  ==============

A write of CTRL with INIT set takes effect when the engine is between steps,
and the write completes when INIT starts. ``test_mode`` and ``scan_en`` are
held low in functional operation. After ``test_mode`` has been high, software
asserts ``rst_n``, runs INIT and writes the whole configuration again.

Tile ports
----------

===================  =====  ===  =====================================================
port                 width  dir  use
===================  =====  ===  =====================================================
``clk``              1      in   compute clock
``rst_n``            1      in   synchronous reset from the top, active low
``tin_valid``        1      in   a beat is on ``tin_data``
``tin_first``        1      in   beat 0 of a sweep
``tin_last``         1      in   beat 129 of a sweep
``tin_start``        7      in   start sector of the sweep, valid with ``tin_first``
``tin_data``         120    in   {I 16, nu inner 16, nu own 16, A outer 24, A own 24,
                                 A inner 24}, A inner in bits 23:0
``tout_valid``       1      out  a cell result is on ``tout_data``
``tout_data``        160    out  {torque 49, flux 47, cell word 64}, cell word in 63:0
``cfg_we``           1      in   configuration write
``cfg_addr``         7      in   configuration word address
``cfg_wdata``        32     in   configuration write data
``cfg_rdata``        32     out  configuration read data
``scan_en``          1      in   scan shift enable
``test_mode``        1      in   clock-gate test enable
``scan_in``          4      in   scan chain inputs
``scan_out``         4      out  scan chain outputs
===================  =====  ===  =====================================================

Beats, their contents and the tile's latency of 10 cycles are in :doc:`plan`.
All inputs are registered right behind their pins and all outputs come from
registers. A configuration write presented in cycle c takes effect at the end
of cycle c+1. ``cfg_rdata`` in cycle c+2 is the word at the ``cfg_addr``
presented in cycle c. The top writes configuration only between steps.

Tile configuration words
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ========  =================================================
cfg_addr   name          reset     contents
=========  ============  ========  =================================================
0x00-0x1F  TABLE[i]      none      segment i: base in bits 15:0 (unsigned Q1.15),
                                   slope in bits 31:16 (signed Q1.15)
0x20-0x23  IRON[i]       none      iron mask, sector 32 i + b in bit b
0x24-0x27  WNEG[i]       none      winding-sign mask, sector 32 i + b in bit b
0x28       CANG          0         angular face constant: term 1 in bits 7:0,
                                   term 2 in bits 15:8
0x29       COUT          0         outer face constant, as CANG
0x2A       CIN           0         inner face constant, as CANG
0x2B       CBR           0         Br constant, as CANG
0x2C       CBT           0         Bt constant, as CANG
0x2D       JSHIFT        0         bits 3:0, current shift jsh
0x2E       KDT           0         bits 3:0, time-step shift k_dt
0x2F       AREA          0         bits 22:0, area weight aw
0x30       FLAGS         0         bit 0 gap_outer, bit 1 gap_inner
0x31-0x7F  \-            \-        read 0, writes ignored
=========  ============  ========  =================================================

A constant's term byte has bit 7 enable, bit 6 negate and bits 3:0 the right
shift. Bits 5:4 are ignored and read back as written. Unused upper bits of any
word read 0.
