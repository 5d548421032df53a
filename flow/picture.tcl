# Picture of a saved layout: reads the DEF named by LAYOUT_DEF and writes LAYOUT_IMAGE

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF) {
  read_lef $lef
}
foreach lef [concat $env(MACRO_LEFS) [expr {[info exists env(BLOCK_LEFS)] ? $env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $env(LAYOUT_DEF)
save_image -resolution 0.1 $env(LAYOUT_IMAGE)
