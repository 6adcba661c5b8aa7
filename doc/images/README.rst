Layout pictures
===============

The pictures in this folder are generated files. ``scripts/layout_images.tcl``
draws each one from its level's finished DEF (``build/LEVEL/finish.def``),
showing the macros, the partitions, the pins, the clock wires and the
placement density of the standard cells. They are drawn again from the
repository root with::

    LEVEL=fec_slice QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_images.tcl

and likewise for ``fec_staging`` and ``gavial_fec``. The pictures show the
routed layouts of the RTL of d1b3a45: the slice of run 12, which run 13 kept
unchanged, and the staging and the top of run 13. Revision B changes five
cells of the slice and no place, so its picture would not differ.
