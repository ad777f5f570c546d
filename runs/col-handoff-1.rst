col-handoff-1
=============

The column derivative's hand-off set, ``make VARIANT=col handoff HANDOFF_RUN_dsp_cluster=col-cluster-route-1
HANDOFF_RUN_jinghu_dsp=col-top-route-1`` in the working tree at commit 176475c, from the layouts signed off in
col-signoff-3 (cluster of col-cluster-route-3, tile of col-top-route-4), into ``build/col/handoff``: for each
level the GDS, abstract, timing models at SS, TT and FF, final netlist, SPEF of each corner, stand-alone SDC of
each mode at each corner, and the manifest; for the tile also the flat timing logs of both modes at SS and FF.

* Read-back: both levels' abstracts and models read back and time their ports at each corner
  (``HANDOFF READ BACK PASS`` for both).
* SDC comparison: each level timed with its source and its written SDC in both modes at SS, TT and FF gives the
  same slacks (12 passes, 42 comparisons a level).
* Flat timing: the four logs of col-signoff-3's own checks, taken only after their sha256 of the netlists and
  SPEF matched the set's.
* Abutment in a column (``scripts/abutment.mk``): two tiles stacked north to south at zero gap from the hand-off
  abstract and models. Every west pin of both tiles (register port, clock, reset and scan) is routed from the
  west and the stream hop joins the north tile's ``s_out`` to the south tile's ``s_in``: 242 nets, 838.656 um of
  wire, 34 nets joined pin to pin at the seam, detailed route 0 violations and the router's DRC check 0
  violations. The M9 straps cross the seam: 17 of VDD and 18 of VSS. The hop at 1,111 ps: setup +219.1 ps at SS
  (``u_south/s_in_ready`` to ``u_north/s_out_ready``, over the 34 hop nets), hold +86.5 ps at FF
  (``u_north/s_out_data[21]`` to ``u_south/s_in_data[21]``).
* Seam check of two routed tiles stacked north to south: 210 straps at the edges, 346 shapes that meet across
  the seam, nothing of the tile's own wiring at the north and south edges but the stream pins and the straps;
  pass.
* Bad cases: the read-back fails the broken views, the SDC comparison the SDC without clock uncertainty, the
  flat timing log check the changed and the missing sha256, the abutment check a register pin moved onto the
  south edge, and the seam check the wire at the north edge and the lone strap and scan pin at the south edge,
  each as expected.

The manifests name the runs given above (``col-cluster-route-1`` and ``col-top-route-1``, the records of all
three and four runs) and commit 176475c.
