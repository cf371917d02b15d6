.. ==========================================================================
.. 11_rebuild_1_0.rst  Release 1.0 rebuilt from a clean checkout
.. ==========================================================================

============================================================
Run 11: Release 1.0 rebuilt, final DEF equal to run 09's
============================================================

A clean clone of commit 4a6816a (release 1.0's records on top of the
design, flow and views of commit 1844754), with an empty build folder, ran
``make final gds``: synthesis, every stage of the layout flow and the GDS
merge. It took 7 min 47 s of wall time on this machine (19 min 55 s of
CPU time).

The final DEF, the GDS and the synthesized netlist are byte for byte those
of run 09:

.. code-block:: text

   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  run 09  build/flow/final.def
   cdde5028f9f67d6be960e6027ee0cbe13e4aa173335f0ad18fac650227d15b4f  run 11  build/flow/final.def
   33d6d51649f5e00224963d96e94eb71e2c61dae9d5981de1e3467d072b8fddde  run 09  build/flow/final.gds
   33d6d51649f5e00224963d96e94eb71e2c61dae9d5981de1e3467d072b8fddde  run 11  build/flow/final.gds
   c78b118bf6f78a3921f312eadbf97c15702b4ce181b54cc3fc64cf03967d56ce  run 09  build/flow/synth/masirah_bpd.v
   c78b118bf6f78a3921f312eadbf97c15702b4ce181b54cc3fc64cf03967d56ce  run 11  build/flow/synth/masirah_bpd.v

Release 1.1 keeps every input of 1.0's stages byte-identical (``rtl/``,
``flow/eco.tcl``, ``flow/setup.tcl``, ``flow/settings/``, the layout hooks
and the synthesis script), so release 1.0's final database, the start of
the ECO of release 1.1, is this one.
