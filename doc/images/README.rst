Layout pictures
===============

The pictures in this folder are generated files. ``scripts/layout_images.tcl``
draws each one from its level's finished DEF (``build/LEVEL/finish.def``),
showing the macros, the partitions, the pins, the clock wires and the
placement density of the standard cells. They are drawn again from the
repository root with::

    LEVEL=fec_slice QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_images.tcl

and likewise for ``fec_staging`` and ``gavial_fec``. They show the routed
layouts of run 23, the RTL of ed34e34 with the flow of 4f7b41d. The slice's
picture came out the same as run 22's.
Revision B changes a few cells of the slice and no place, so its picture
would not differ.
