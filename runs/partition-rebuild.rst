Partition rebuild with the fixed outline and the one-entry bank stage
====================================================================

The partition was rebuilt from synthesis with two changes: the outline is
fixed in ``flow/hist_partition/config.mk`` (die 1581.60 x 1115.10 um, core
1571.04 x 1099.98 um, derived in the specification, section "Floorplan"),
and each counter bank's four-entry queue is one entry register (design
review DR-17). The top's floorplan is built around the outline, which no
longer follows the synthesized area. Run on 8 threads; the stages up to the
route were built at commit ``b3ed301`` and the ECO and final stages at
``7d4c3ea``, whose changes touch only the ECO.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (`partition ECO and sign-off <partition-eco.rst>`_)
     - This build
   * - Synthesized cells, with the 4 SRAMs
     - 20,635
     - 19,995
   * - Cell area at synthesis
     - 
     - 279,153 um² (utilization 51.0% in the fixed core)
   * - Placed standard cells (final, without fill)
     - 27,245
     - 26,392
   * - Setup after the tree stage's repair, flow estimate
     - 
     - +0.18 ns
   * - Setup after routing, project extraction, slow corner
     - 
     - -0.256 ns, 73 endpoints, all in the record splitter
   * - Hold after routing, project extraction
     - 
     - +0.00 ns

The fixed outline held the netlist without change of the top's floorplan,
and the smaller banks show as utilization only.

Setup after routing
-------------------

Routing left the record splitter's ``buffer`` registers short of setup on
the extraction, although the route stage's repair at global routing
(setup margin 0.35 ns) had ended near its estimate. The worst path::

    u_rx_port/u_even.g_write_pointer_sync[0].u_sync.q$_DFF_PN0_/CLK   2.352   (free branch, 12 delay buffers)
    u_record_splitter/buffer[108]$_DFFE_PN0P_/D                      10.407   data arrival
    u_record_splitter/buffer[108]$_DFFE_PN0P_/CLK                    10.730   (gated branch, splitter clock gate)
                                                                     -0.256   slack (VIOLATED)

The launching synchronizer is on the region gate's free branch, which the
tree builder delayed with 12 buffers to balance it against the gated
branch, and it is clocked 0.32 ns after the capturing register behind the
splitter's clock gate. Paths that launch and capture inside that clock
gate's 148 registers miss by up to 0.15 ns as well, so moving that gate's
clock alone would not close them.

ECO attempts
------------

The partition's ECO (``flow/hist_partition/eco.tcl``) repaired hold only. A
setup repair on the same extraction was added, and each form of it met a
tool fault:

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Result
   * - Inside incremental global routing, every move
     - stopped with RSZ-0074 (no route tree for a new buffer's net)
   * - In a session without global routing (the flow's or a plain one)
     - crashed (signal 11 in the global router's net callback, from
       SwapPinsMove, BufferMove, UnbufferMove and at last from swapMaster)
   * - Inside incremental global routing, sizing only
     - ran; -0.256 to -0.25 ns
   * - Trial after a full global routing, with buffering
     - ran; -0.256 to -0.18 ns after 96 iterations, stopped there

The stage keeps the sizing-only repair before its hold repair.

Sign-off
--------

A whole ``signoff`` run on the filled GDS (``make signoff-hist_partition``)
gave ``SIGNOFF FAIL``: 28 checks passed, and slack and record failed::

    FAIL  slack        41 of 42 items passed, 137 s
            fail setup/func/slow_1p08V_125C: -0.26155 ns (at least 0), u_rx_port/u_even.read_binary[0]$_DFFE_PN0P_/Q to u_record_splitter/buffer[75]$_DFFE_PN0P_/D; 36 of 4604 endpoints miss, by 2.693 ns in all
    FAIL  record       14 of 20 items passed, 0 s
    figures: ... synth_cells=19991 die_area_um2=1.7636e+06 core_area_um2=1.7281e+06 cell_area_um2=3.782e+05 ... power_mw=10.961 period_ns=8.695 setup_slack_ns=-0.26155 hold_slack_ns=0.010733 ...
    SIGNOFF FAIL hist_partition (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

The record check failed because the rebuild moved the figures of
``runs/signoff.csv`` (cell area 378,200 um² for 395,200, 19,991 synthesized
cells for 20,635). They were recorded again with ``--record``. The die area
of 1,763,600 um² meets the locked goal of at most 1,764,000 um². The setup
miss stands in ``signoff/pending`` with its cause. Closing it needs the tree's
balance of the free branch against the splitter's clock gate, or more
setup margin before routing, and a new route of the partition.
