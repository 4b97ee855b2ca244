top-01: first placement of the top
==================================

The top flow ran through placement on a working copy of the top RTL,
before it was committed, with a stand-in tile abstract of the planned
outline (118.8 x 59.4 um, pins on the east edge, an ideal-clock timing
model). The run was meant to shake out the flow, and it found four faults
in it.

Synthesis
---------

The netlist did not load into OpenROAD::

    [ERROR STA-0171] 1_synth.v line 260500, syntax error
      fse_tile #( .stage(32'b00000000000000000000000000001001) ) \g_ring[0].u_tile ( ...

The SystemVerilog reader keeps the generate variable of the black-boxed
tile as an instance parameter. A canonicalization hook now drops every
parameter of the ``fse_tile`` instances, since the tile has none.

The top's own logic came to 42,745 cells with 7,116 flops and 181 clock
gates, 134% of the planned 32,000 cells. The banks hold 5,162 of the flops.
The signoff size bar (1.5 times the plan) still holds.

Placement
---------

After global placement the worst slack was -65.5 ns, and repair left
-885 ps::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_bank[3].u_bank.write_q[235]$_DFF_P_/SE
    ... 38 buffers in a chain (wire*, load_slew*) ...
                            -885.0   slack (VIOLATED)

In the flow the SDC leaves scan_en free, so that the shift paths get hold
repair, but it timed scan_en itself at the 1 GHz functional clock. Its
7,000 loads then came out as a chain of repeaters 3.3 ns long. scan_en and
test_mode change only between shift cycles, so the flow now times them with
a multicycle path of five clk cycles (the 5 ns shift period), and repair
uses gain-based buffering for wide nets.

The crossing bounds matched scan_en too, because they started from the
clock hclk rather than from the toggle registers. They now name their
source registers. The reset inputs had no input delay, so check_setup
reported them and their synchronizer inputs as unconstrained. They now have
a zero input delay under their set_max_delay.

==========================  ==========  ===========
figure                      top-01      after fixes
==========================  ==========  ===========
own cells after synthesis   42,745      see top-02
setup WNS at placement      -885 ps     see top-02
setup TNS at placement      -4,721 ns   see top-02
hold WNS at placement       -5.7 ps     see top-02
==========================  ==========  ===========

The remaining setup misses were in the RTL and are reported against the
committed RTL in top-02. Run times on four threads: synthesis 2.7 min,
floorplan 0.5 min, power grid 4.5 min, placement 8.8 min. The stand-in tile
has no clock latency, so no boundary path was judged.
