Fifth clean run
===============

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``c99b6b0``, with an empty build folder, started at 18:34. It had not ended when this record was written.

This is the run that release 1.0 names. Its commit adds to the `fourth clean
run <fourth-clean-run.rst>`_'s only the sign-off configuration's VSS feed
point of ``u_pad_north_vss1``, on the pad's remaining finger, and documents.
No flow input changed, so every stage of both levels is built from the same
inputs as in the fourth clean run.

