.. ======================================================================
.. README.rst
.. Release 1.1 change as a patch on release 1.0
.. ======================================================================

==================
Release 1.1 Change
==================

Release 1.1 adds the MUTE control register and sets the IDCODE version to 2
(specification, sections 4.3 and 11). It was made as a metal change on
release 1.0's final database, and the scripts and patch of that change are
kept here. They run at commit e988f78, where the Makefile includes eco.mk
and the RTL is release 1.0's. On later commits the RTL already holds the
change and release 2.0 is laid out afresh, so the Makefile does not include
eco.mk, and neither the build nor CI uses these files. vectors/ now names
the bench vectors of the current RTL (tests/cases/vectors).

The files are listed below.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
release_1_1.patch      RTL, model and testbench change against release 1.0
                       (patch -p1)
design.json            design description of release 1.1, on the patched copy
eco.mk                 make targets of release 1.1
cone.py                gates of the changed registers' cones in the patched
                       netlist, as lists for the edit
edit.tcl               netlist edit, clock leaves, scan chain and placement on
                       release 1.0's final database
route.rst and the      route of the listed nets with every other net held
scripts it names       (method and trials in route.rst)
finish.tcl             the routed database from the spliced DEF
=====================  ==========================================================

The make targets of commit e988f78 are listed below. Each one remakes the
patched copy in build/eco1/src first.

===================  ============================================================
Target               Action
===================  ============================================================
eco-source           copies rtl/, model/ and tb/ to build/eco1/src and applies
                     the patch
eco-model-test       model tests of release 1.1
eco-vectors-check    the committed vectors equal what the patched generator
                     writes
eco-bench            sign-off lock, design and bench checks of release 1.1
eco-mutants          the same with coverage and mutants
eco-synth            the frozen synthesis on the patched RTL, the reference
                     netlist of the ECO
eco-edit             netlist edit and placement on build/flow/6_final.odb,
                     which make builds with the frozen flow
eco-route            route of the listed nets, comparison with release 1.0's
                     final DEF
eco-final            the frozen final stage and GDS step on the ECO's folder
                     (build/eco1/flow)
eco-clock-modes      clock targets of the ECO's database in every mode
===================  ============================================================
