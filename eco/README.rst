==================================
Rochlitz-NCM late change
==================================

The late change makes the beam energy sums saturate at 2^32 - 1 and gives the sticky bits and the record's SAT flag their meaning (Rochlitz-NCM specification, section 11). The frozen RTL, testbench, model and cases stay as they are, so that ``make`` still rebuilds the frozen database. This folder holds the change as patches, which ``eco.mk`` applies to a copy of the design in ``build/eco/tree``.

1 Files
=======

The files of this folder are listed below.

=====================  =================================================================
File                   Content
=====================  =================================================================
``rtl.patch``          Saturating sums and sticky bits in ``rtl/ncm_energy.sv``
``model.patch``        The same rule in the reference model, and its tests
``bench.patch``        The saturation case, the testbench's support for it, the run list
``eco.mk``             Make targets of the change, included by the top-level make file
``VERIFICATION.rst``   Verification of the change
=====================  =================================================================

The RTL patch changes only the update step of the accumulator's read-modify-write. It adds no register, port or pipeline stage, and every register keeps its name.

2 Targets
=========

The targets below run the project's own stages on the patched tree. The tools behind each stage are given in the tools README.

===============  ==========================================================  ===========================
Target           Action                                                      Results
===============  ==========================================================  ===========================
``eco-tree``     Copy ``rtl``, ``tb``, ``model``, ``macros``, ``tests`` and   ``build/eco/tree``
                 the design description, apply the patches, write the cases
``eco-synth``    Synthesis of the patched RTL by the ``synth`` target         ``build/eco/synth``
``eco-equiv``    That netlist against the patched RTL by the ``equiv``        ``build/eco/equiv``
                 target
``eco-sim``      Every bench run of the patched description by the ``sim``    ``build/eco/sim/runs``
                 target, or one with ``RUN=name``
===============  ==========================================================  ===========================

The tree is made again only when the content of a copied file, a patch or ``eco.mk`` changes, and each later stage keeps its own sums of its inputs, as in the frozen flow.

3 Tree
======

The patches are applied in the order ``rtl``, ``model``, ``bench``, with one level of path stripped and no fuzz. A patch that is missing is reported and left out. One that does not apply stops make with ``eco: eco/NAME.patch does not apply`` after the patch program's own output. When a patch changes the model or the case generator, the patched generator writes the cases of the tree again.

Two design descriptions are written. ``build/eco/tree/design.json`` names every copied file by its path from the project root (``build/eco/tree/rtl/...``), and synthesis and the equivalence check run on it from the project root. The testbench opens its case file by a path relative to the working folder, so the bench runs from inside the tree, on ``build/eco/sim/design.json``, whose paths are relative to the tree.

4 Failures seen
===============

Each check was run once on a bad input and failed, as listed below.

=============  ==========================================  ==============================================
Check          Bad input                                   Result
=============  ==========================================  ==============================================
``eco-equiv``  Netlist of the frozen RTL                   ``NOT PROVED``, the equivalence checker gave
                                                           no proof (exit 2), and make stopped
``eco-equiv``  Patched netlist with the data input of      ``NOT PROVED``, exit 2 as above, and make
               ``u_energy.sss_word[63]`` tied to its own   stopped
               inverted output
``eco-tree``   ``bench.patch`` with one context line       The patch program's ``Hunk #1 FAILED``, then
               changed, in a copy of the repository        the message that the patch does not apply,
                                                           and make stopped
``eco-sim``    Frozen ``ncm_energy.sv`` put into the tree  ``BENCH FAIL``, 10 checks of the saturation
               of a copy of the repository, with           case failed, and make stopped
               ``RUN=period_saturation``
=============  ==========================================  ==============================================

The two equivalence runs used the commands below, each with its own job folder so that the proof of the patched netlist is kept. The second netlist was the patched one with that single pin moved.

::

    make eco-equiv ECO_EQUIV_NETLIST=build/synth/rochlitz_ncm.v ECO_EQUIV_DIR=build/eco/equiv-frozen
    make eco-equiv ECO_EQUIV_NETLIST=build/eco/mutant/rochlitz_ncm.v ECO_EQUIV_DIR=build/eco/equiv-mutant
