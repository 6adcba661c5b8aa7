Layout pictures
===============

The pictures in this folder are generated files. ``scripts/layout_images.tcl``
draws each one from its level's finished DEF (``build/LEVEL/finish.def``),
showing the macros, the partitions, the pins, the clock wires and the
placement density of the standard cells. They are drawn again from the
repository root with::

    LEVEL=fec_slice QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_images.tcl

and likewise for ``fec_staging`` and ``gavial_fec``. The slice's and the
top's pictures show the routed layouts of run 20, the RTL of f52f856 with the
flow of 3294d55. The staging's shows its layout of run 19, which run 20
kept, since its RTL did not change.
Revision B changes a few cells of the slice and no place, so its picture
would not differ.
