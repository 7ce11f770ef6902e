Partition setup: placement density of the record splitter
==========================================================

The rebuilt partition (`partition rebuild <partition-rebuild.rst>`_) missed
setup by 0.262 ns at sign-off's slow corner, on 36 record splitter
``buffer`` registers. All 36 worst paths start at one rx FIFO read pointer
register (``u_rx_port/u_even.read_binary[0]``) and pass about 45 cells of
the splitter's parsing logic. These runs looked for the cause, on the
databases of commits ``b3ed301`` and ``7d4c3ea``, and the last one found a
fix.

Where the slack is lost
-----------------------

The flow's figures for the worst endpoints, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - Endpoints under the 0.35 ns margin
   * - After the tree stage's repair, placement estimate
     - +0.180
     - 55
   * - After repair at global routing, global-route estimate
     - -0.125
     - 120
   * - Routed, project extraction
     - -0.256
     - 73
   * - Sign-off
     - -0.262
     - 36 failing

Global routing took 0.3 ns, and its repair (300 cells resized, 193
buffers) stopped at -0.125 ns. The path's cells are mostly ``nand3_1`` and
``o21ai_1``, which have no larger size in the library, so the repair can
only buffer them.

The estimates are not the cause. On the final database, routed globally
again, the flow's global-route estimate with the platform's layer RC read
-0.235 ns, against -0.252 ns on the extraction that the ECO read. A layer
RC fitted to sign-off's extraction of the same database (nominal
capacitance per um of 1.36, 1.69, 1.21 and 1.70 e-4 pF on Metal2 to
Metal5, against the platform's 1.69, 1.83, 1.66 and 0.86, and sign-off's
corner factor of 1.12) read -0.507 ns, worse than the extraction, and on
the placement estimate +0.067 ns against the platform's +0.049 ns. The
flow's estimate is kept.

Synthesis is not the cause either. With ABC's delay target set to 6.0 ns
and to 7.5 ns in the area script's mapping (``map -D``), the splitter's cell
area stayed 74,156.7 um², the same netlist as without a target.

The path's geometry is. At the flow's placement density of 0.60 the
splitter's 8,758 cells spread over 907 x 393 um of the core, and the worst
path's 50 cells lie 1.8 mm apart in Manhattan steps, with single hops of
113 to 235 um between buffers.

Denser placement
----------------

The partition was placed again at a density of 0.70 on 3 threads, the rest
unchanged, and judged at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.70
   * - Setup after the tree stage's repair
     - +0.180 ns, 55 endpoints under the margin
     - +0.306 ns, 3 endpoints under the margin
   * - Cells the tree stage's repair resized and buffered
     - 143 and 127
     - 44 and 12
   * - Setup after repair at global routing
     - -0.125 ns, 120 endpoints under the margin
     - +0.263 ns, 8 endpoints under the margin
   * - Cells the global-route repair resized and buffered
     - 300 and 193
     - 137 and 58
   * - Hold after repair at global routing
     - +0.051 ns
     - +0.039 ns

Global routing needed extra iterations to remove overflow and ended
without it. The density went into ``flow/hist_partition/config.mk`` (commit
``9a9a43a``), and the trial was stopped at global routing. The routed
partition of the clean run (`clean run <clean-run.rst>`_) gives the
figures after routing and sign-off.

Not checked
-----------

The fitted layer RC was judged on the worst path's slack only, and on one
database. The trial at 0.70 did not route, so its detailed routing time
and DRC count come from the clean run alone.
