par-top-route-3
===============

The parity derivative's route and finish stages run again after commit 00bd310, which changed how the route
stage's enable-tree step picks a driver's next size: a size outside the step's ladder (``BUFx4f``, ``BUFx12``,
``BUFx24``) used to give the ladder's first size, ``BUFx2``, and now ``BUFx4f`` goes to ``BUFx5``, ``BUFx12`` to
``BUFx12f`` and ``BUFx24`` stays. The parity derivative's top is the only level that runs the step.

The run used a clone of commit 00bd310's tree over the build of the release run signoff-10 (commit 3c7b208), with
``make VARIANT=par build/par/jinghu_dsp/backend/finish.sha256`` (45 s). The placement of both levels ran again,
for the place check's change (26fad2a), and the route stage of both levels, for ``flow/route.tcl``. The
placements came out as before, so the tree stages did not run; the routed databases came out as before, so the
finish stages did not run either and the final DEF, netlist and GDS are those of signoff-10. The top's route
log reports the same step as before::

    enable tree: 459 buffers and inverters, 1 steps of upsizing

The top's routed database, rewritten by this run, is byte for byte the release run's (SHA-256, first 16
digits), as are the final files that follow from it::

    4f02cfb3ebb7fd22  build/par/jinghu_dsp/backend/5_route.odb
    957a0814e1322fcd  build/par/jinghu_dsp/backend/6_final.def
    44ffe0c56f664201  build/par/jinghu_dsp/backend/6_final.v

The one driver that was upsized was therefore on the ladder, and the released layout and its sign-off
(signoff-10) stand. The sign-off and the own checks were not run again.
