.. ==========================================================================
.. 42_rebuild_1_0_to_2_0.rst  Releases 1.0 to 1.2 and 2.0 rebuilt beside
..                            release 1.3
.. ==========================================================================

===============================================================================
Run 42: Releases 1.0, 1.1, 1.2 and 2.0 rebuilt from a clean clone, DEFs unchanged
===============================================================================

1 Run
=====

A clean clone of commit 5a7c27f (release 1.3's RTL, constraints, flow and
sign-off targets in place), with an empty build folder of its own and an
environment holding only PATH, HOME, FLOW_HOME, PDK_ROOT, PYTHON_EXE and
TMPDIR, ran ``make -j4 gds eco-1.1 eco-1.2 final-1200mhz`` on 2026-12-22
from 23:39:27, in 272 s: release 1.0's whole flow from synthesis, release
1.1's ECO on its final database, release 1.2's metal-only stages on 1.1's
and release 2.0's whole flow, each with its GDS. It ran beside run 38. No
input of a stage of 1.0 to 1.2 or 2.0 changed in this job: the layout
hooks of ``tools/`` were changed by commits 13740d8 and 67305d2 and set back
byte for byte by commit f102054, before this clone, and the later commits
change release 1.3's files, the power scripts, documents and records only.

2 Results
=========

.. code-block:: text

   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  build/flow/final.def                as run 09
   86c3fa53c507d1d15a7b99269c7ac7e880109cc7e3dfeebadbd49fd49ddf9d46  build/release_1_1/flow/final.def    as run 13
   a36e691234dd8ef4c3099110feca7c5afc3ee37a3722e826024a42f8d30e74ea  build/release_1_2/flow/final.def    as run 18
   13087285d7425b03470693d801bdc1315f56d14a2b1ecdfce4bcc9e418cdd0a1  build/grade_1200mhz/flow/final.def  as run 24
   33d6d51649f5e00224963d96e94eb71e2c61dae9d5981de1e3467d072b8fddde  build/flow/final.gds                as run 09
   a714c63a5eb135ce1433afb3355e2bb336d91d7df312eb7923208139f350f162  build/release_1_1/flow/final.gds    as run 13
   4c29b725ed4990eb12f021306631ae321c7605aaab457307a88528c920ee4084  build/release_1_2/flow/final.gds    as run 18
   e3980114536b5ecccbafdf5f68e5f91c9496ed6671e1df4d4b131f1053b9659e  build/grade_1200mhz/flow/final.gds  as run 24

Every final DEF and GDS of releases 1.0 to 1.2 and 2.0 is byte for byte
that of the run that signed it off. Their sign-offs were not run again in
this run; the layouts they judge are these.
