# Pictures of a level for doc/images, drawn from the DEF of STAGE (finish by default).
# Run from the repository root: LEVEL=fec_slice openroad -no_splash -exit scripts/layout_images.tcl
# (QT_QPA_PLATFORM=offscreen where there is no display).

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
  read_lef $kit/lef/$macro.lef
}
foreach block {fec_staging fec_slice} {
  set lef [file dirname $build]/$block/abstract/$block.lef
  if {$level eq "gavial_fec"} {
    read_lef $lef
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "finish"}]
read_def $build/$stage.def

# DISPLAY
# At a readable size a standard cell is under a pixel and is not drawn, so the cells are
# shown by their placement density, over which macros, partitions and pins stand out.
# Routed signal wires are drawn too, without the supply grid that would cover them.
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Nets/Clock true}
  {{Heat Maps/Placement Density} true}
  {Misc/Instances/Names true}
  {{Misc/Scale bar} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width [dict get {fec_slice 500 fec_staging 2000 gavial_fec 1000} $level]
save_image -width $width {*}$arguments doc/images/$level.png
