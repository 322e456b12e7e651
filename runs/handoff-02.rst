handoff-02: hand-off views of the clean build
=============================================

Inputs
------

1. The layouts of the clean build top-pr-05 (partition DEF sha256 ec5c60af3aa3, top DEF sha256
   6dc22cc1ab05) and its whole sign-off runs signoff-sc-03 and signoff-top-03.
2. Commands, at commit 3d802c8 in the same build folder: ``make handoff`` (the top's views, each
   corner in a session of its own, the crossing report, the collection and its read-back), then
   ``make handoff-timing``. The flow, constraints and tools equal those of handoff-01; its record
   gives the method.

Results
-------

1. ``make handoff``: 27 files and ``MANIFEST.txt`` in ``build/handoff/``; the read-back passed
   (each file present, non-empty and as the manifest lists it; GDS, SPEF, the 12 constraint
   files, LEF and Liberty read with each level's netlist; 12 of 12 on the top).
2. ``make handoff-timing``: each level timed in one session from the hand-off files alone, against
   its sign-off run, mode func, slack in ps:

   =============  ==========  ==========  ==========
   check          hand-off    sign-off    difference
   =============  ==========  ==========  ==========
   top setup SS   255.4       270.0       -14.6
   top hold FF    8.1         5.1         +3.0
   sc setup SS    250.9       261.7       -10.8
   sc hold FF     5.4         5.2         +0.2
   =============  ==========  ==========  ==========

   The hand-off reads less setup slack, from the flow's extraction (handoff-01, H2), and its
   output budgets count as the router's timer does (top output setup at SS 276.9 against 321.8).
   Port by port, the generated constraints and the committed ones agree within 0.002 ps of slack
   less the common-path credit in every mode and corner (ports_compare, both levels).

Files
-----

Name, bytes and sha256, as ``MANIFEST.txt`` lists them (the views are not committed)::

   tceq_sc.gds                  32,978,202 411ee9758f8ac957cd4e0a2f965d5f9ba6452b68b357d57a0f7450449e524a26
   tceq_sc.lef                      46,777 b8a3ed258a140c2d8840a66cb30245b0349b97192ca5b6fbd4142e204d0e9784
   tceq_sc_ss.lib                  773,523 272cb8b138a70ef92017b9c20e714d3254363303c2a42d78f7b7db40002ab181
   tceq_sc_tt.lib                  750,651 6257a403bbf8b7edf854c0b16e3ec8046bb9d45e3c048f5d829ce89f4f14dcd3
   tceq_sc_ff.lib                  762,546 641e92cb35b33dc4877ce1db06ee1db4b55cd79ad5579e6b1a0f442a512af3d4
   tceq_sc.v                     4,101,030 fa189583e69f420a6eacfa17096ba442ae797c38db1213d4d6f5382fa8442840
   tceq_sc.spef                 25,357,092 ff05ad3d25d8a3fa05cb4f476f92fa7394940d7dc3198494e2ef306aa4b8384d
   tceq_sc.func.ss.sdc               5,242 66901ce2bd1e658ad280ac38e8936d880001f24633683d937b07b08773d58432
   tceq_sc.func.tt.sdc               5,240 1c3570be524ae0feb09e39e370faaa5de9784f8c8fe8a6c04a865e2b3a047d71
   tceq_sc.func.ff.sdc               5,183 fbe15932f9dadc6055ba511bb098191e27a30940e7f6ee0e39417899e6fa2f2b
   tceq_sc.shift.ss.sdc              3,204 e647155eec0623e61cfa90c457dd96547a993776228edf380fe2c009620fb1e1
   tceq_sc.shift.tt.sdc              3,230 be64b15c09a8e7beaba9eac0f43f95cf1ea85043fb99c28e7a581f532746bd96
   tceq_sc.shift.ff.sdc              3,196 e71748826dc4fe83a73ef47a08a3167ae4942240459f7fbbd6edfdc3658c28a0
   tceq_top.gds                 74,604,568 4a452257c7f2d2a6f9390da42353f1a5a70c4a0723268641311aa9390f23de04
   tceq_top.lef                    123,880 9d241c13b709c5bc70b22aec7e37fce4025ea5461caec98b3bdeba30a80cc4d9
   tceq_top_ss.lib               2,074,926 6fcb7239f2b754d67b6efd7551ac6f2033616bd91e72aa5f0dd7416113e0fb69
   tceq_top_tt.lib               2,047,633 6716330428af84db4d704813e48bfa5b9194995457faeb6f3adee26da37db4ea
   tceq_top_ff.lib               2,029,118 30df5e15726fb966c13d9c66dd4a0a9d55818e329769c0647e76b453401a3398
   tceq_top.v                    3,570,109 93d0e9ccb7ef6340bc71488a2f32af304ea1a1d9abe503f854b9eb4225b58b61
   tceq_top.spef                38,630,340 82afc05ef3f75fcb221aa7c83eb999d952fa4d56b79bdeff5a227c252e20917d
   tceq_top.func.ss.sdc              8,374 cbc0faedad0bf95546de540df16d9c0b01fa41df1106f045ab02dae4d0423ad5
   tceq_top.func.tt.sdc              8,364 53d1906049f3f00ca71b5a92d5b27f7ff1d31edad9f3b79957f656a25556147d
   tceq_top.func.ff.sdc              8,366 b8ea8f75cf758246d1347eb00779b8035e4f74bc507f2669c82dbe3e4e598cf4
   tceq_top.shift.ss.sdc             5,644 41d50737e1a0de862893fdec90bbb6dc83cc82824fc6e8dd40da914425377322
   tceq_top.shift.tt.sdc             5,639 7be253ec0bec085e4c945f88785c810606835a34c1bf3445b3d57a7e5029d55d
   tceq_top.shift.ff.sdc             5,640 239b5907584e57c66e4ff8778426702f7c16acc5a7dc6f2c005356165adc23fd
   crossings.txt                     1,805 4da2679c08e87cca5a587958fe8181b19037af2bf4ed2a73d3a9a6a82c2eb780
   MANIFEST.txt                      3,872 1527df48584520f8747fced27f576039eedc6e7ed1966b2cc64767929f7bc6b5
