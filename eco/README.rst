Release 1.2 change
==================

Release 1.2 is release 1.1's top with two changes of function (interface
specification, section "Lock qualification", and the ``ID`` register).
``release_1_2.patch`` holds the change to the RTL, testbench and model. The
current sources carry it since release 2.0. The ECO itself is built from
release 1.2's commit in its worktree (``make release-1-2``, or ``make eco``),
whose sources are release 1.1's, so this file and the rules below describe
that commit. There ``make eco-src`` applies the patch to a copy in
``build/eco/src`` and writes ``build/eco/design.json``, whose paths lead into
the copy and whose bench runs read their vectors there (``+cases``).

The patch changes:

==================================  ==========================================
File                                Change
==================================  ==========================================
``rtl/top/code_dll.sv``             ``lock_prev`` holds the comparison of the
                                    run's last update, and ``rng_lock`` needs
                                    both
``rtl/top/potoo_regs_pkg.sv``       ``ID_VERSION`` 2
``model/potoo_model.py``,           the same lock rule, and its self-test
``model/stimulus.py``
``tests/cases/*/track.hex``         vectors of the patched model, in which
                                    only the first update of each tracking run
                                    changes its lock
``tb/potoo_tb.sv``,                 the new tests, ``ID`` version 2 and
``tb/README.rst``                   ``+cases``
==================================  ==========================================

The vector hunks are generated. ``make eco-model`` runs the patched model's
self-test and compares its vectors with those of the copy.

Layout
------

``flow/eco.tcl`` makes the change on the top's routed and filled database of
release 1.1 (``6_1_fill.odb``) as its own stage, ``make eco``. It rewires
spare cells that are already placed, takes the wires and the metal fill off
around the nets that it touched, routes them again and fills those areas
again with the rules of Metal2 to Metal5. The flow's final report and GDS
follow as for any other layout, in ``build/eco``.

=====================  ==============================================================
Spare cell             Use
=====================  ==============================================================
``spare_g27_sdff_0``   ``lock_prev``, on the scan chain just ahead of ``rng_lock``
``spare_g27_invx4_0``  a leaf inverter of ``code_dll``'s gated clock for ``lock_prev``
``spare_g27_inv_0``    the comparison, from the comparator's inverted output
``spare_g27_nand2_0``  comparison and ``lock_prev``, into ``rng_lock``'s own cone
``spare_g27_aoi21_0``  ``lock_prev`` held while no update and no clear comes
``spare_g27_mux2_0``   the update's select between the comparison and the held value
``spare_g27_xor2_0``   an inverter, with one input tied high
``spare_g19_aoi21_0``  the ``ID`` term joins read data bit 9
=====================  ==============================================================

The ``ID`` term leaves read data bit 8 through a tie to low of group 19.
Every leaf of the gated clock already drives eight registers, the library's
fanout limit, so ``lock_prev`` gets a leaf of its own from a spare inverter.
