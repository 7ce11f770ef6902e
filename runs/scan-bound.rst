Scan outputs and loads
======================

Sign-off's timing check failed the second clean run's chip, after the ECO of
``9fd073a`` (its own checks passing; `second clean run
<second-clean-run.rst>`_), on two items. This record gives their causes, the
fixes of ``93bab53`` and the trial of those fixes on the same routed top.

Causes
------

``scan_out[1]`` missed its functional-mode bound of one core period
(``set_max_delay 8.695``) by 0.087 ns at the slow corner: 8.782 ns through
P1's abstract, against 6.628 ns (slack +2.067 ns) from the launching register
in the project's flat timing of the same chip. The abstract's
clock-to-output arc holds the partition's own clock insertion, about 2.2 ns,
and ``-ignore_clock_latency`` removes only the top's latency up to the
partition's clock pin, so with abstracts the bound measured more than its
written reason. The ECO's repeater at the middle of P1's output net (DR-28)
left 280 fF on the partition's output driver; the path was no longer bound
by its wire but by the arc.

The register that drives ``ro_req_word[25]`` loaded 305.6 fF against its
300 fF limit on the extraction. The ECO's ``repair_design`` reads the same
extraction, reported the violation (RSZ-0036) in each of three rounds and
made no edit.

Fixes
-----

- ``93bab53`` bounded the scan outputs in functional mode to one scan shift
  period (``set_max_delay 40.0 -ignore_clock_latency``). That broke the
  specification's limit on the longest ``set_max_delay``, one core period,
  which sign-off's sdc check holds; the early sign-off of the top in CI
  showed it::

      FAIL  sdc          25 of 26 items passed, 3 s
              fail limits/func: set_max_delay: 40 (at most 8.695)

  The functional SDC now declares the scan outputs' paths false. In
  functional mode they carry no data and no one reads them; in shift mode
  they keep the tester's budget. The reason is written beside the
  constraint and in the specification's section on the ECO; no proof or
  assertion stands behind it. The same early sign-off then passed its sdc,
  constrained and exceptions checks.
- ``93bab53`` also made the ECO's first run of each round
  (``flow/banister_hist/eco_clock.tcl``) read
  ``report_check_types -max_capacitance`` and put a ``sg13g2_buf_4`` beside
  every standard-cell output that reaches 90% of its load limit, taking all
  its loads but the antenna diodes. It stops with an error when the report
  cannot be parsed.

Trial on the same routed top
----------------------------

The ECO with the new step, run on the second clean run's routed top in a
scratch clone, settled in four rounds with 67, 37, 2 and 0 edits, of which
8, 1, 1 and 0 were load buffers; ``ro_req_word[25]``'s register was buffered
in the third round, once an earlier round's edit had brought its load over
the 90% line. That trial was not signed off; the fixes were judged on the
`third clean run <third-clean-run.rst>`_.

The signoff rows ``banister_hist:slack:output_setup/*`` and
``banister_hist:electrical:capacitance/*`` were taken out of the pending file
with these fixes.
